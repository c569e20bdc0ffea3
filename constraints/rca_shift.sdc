set constraints [file dirname [info script]]

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# MODE
# SHIFT: every clock root selects scan_clk and every flop shifts.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# SHIFT: the PLL gates feed only the root's deselected inputs, so both PLL
# clocks are held to leave their gates untimed.
set_case_analysis 0 [get_ports {pll_a pll_b}]

# Every port is on scan_clk in shift, with 40% of its period outside.
set core_clock scan_clk
set trace_clock scan_clk
set desc_delay 4000
set rec_delay 4000
set bus_driver BUFx4_ASAP7_75t_R
source [file join $constraints rca_ports.tcl]
