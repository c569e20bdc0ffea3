set constraints [file dirname [info script]]
set core_clock pll_b
set trace_clock trc_clk
source [file join $constraints rca_clocks.tcl]

# MODE
# HALF: functional clocks, scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# HALF: the pll_a gate stays closed, so the core root carries pll_b alone.
set_case_analysis 0 [get_pins u_clock.u_gate_a.u_cell/ENA]

set desc_delay 576
set rec_delay 500
set bus_driver BUFx2_ASAP7_75t_R
source [file join $constraints rca_ports.tcl]
