# LAYERS
# Clock nets route on M5 to M7. On run final-4 the late core tree branch came
# from a parent net that detoured round the north end of the bank 1 and 2 table
# SRAMs, whose obstructions cover M1 to M4; two global routes of its tree
# database read 937 core pins at 380 ps or later with clock layers M4 to M7
# and 126 with M5 to M7 (runs/final-4.rst).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.25
