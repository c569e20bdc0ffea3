set constraints [file dirname [info script]]
set core_clock pll_a
set trace_clock trc_clk
source [file join $constraints rca_clocks.tcl]

# MODE
# FULL: functional clocks, scan shift off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# FULL: the pll_b gate stays closed, so the core root carries pll_a alone.
set_case_analysis 0 [get_pins u_clock.u_gate_b.u_cell/ENA]

set desc_delay 384
set rec_delay 500
set bus_driver BUFx2_ASAP7_75t_R
source [file join $constraints rca_ports.tcl]
