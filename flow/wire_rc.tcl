source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# to M7 (pre_global_route.tcl), so the estimate takes M5's resistance and
# capacitance instead.
set_wire_rc -clock -layer M5

# POWER MESH
# The platform leaves M8 and M9 without resistance, which stops the grid's
# drop analysis (PSM-0021) now that the mesh runs on them. Values are the
# extraction rules' per-square resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
