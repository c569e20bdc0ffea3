source $::env(SCRIPTS_DIR)/load.tcl
# The placement SDC, so that the flow SDC below replaces no input delay that
# already has a reference pin.
load_design [file tail $::env(FLOW_ODB)] 3_place.sdc

# CONSTRAINTS AFTER THE TREE
# The flow SDC creates the generated clocks at the core root and takes port
# delays from the mean clock arrival once the tree exists.
set ::clock_tree_built 1
log_cmd read_sdc $::env(RCA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
# Setup runs with the slow corner loaded and hold with the fast one, each in
# a session of its own. Setup repair works on the worst endpoint only while
# the RTL misses the clock by hundreds of picoseconds.
if {$::env(SCAN_STEP) eq "setup"} {
  # The clock gate copies share their gate's enable net, which then drives up
  # to 68 enable pins from the synthesized driver (1.4 ns of slew at SS), so
  # slew and capacitance are repaired ahead of setup. Nets are also held to a
  # fanout: the scan enable nets of the split gates (71 loads) read 226 ps of
  # slew on placement parasitics and 458 ps in the sign-off run on the final
  # database of run final-2, twice the estimate, where nets of a few loads
  # read 1.2 to 1.5 times it.
  set_max_fanout $::env(RCA_MAX_FANOUT) [current_design]
  repair_design_helper
  repair_timing_helper -setup -repair_tns 0
} else {
  source [file join [file dirname [file normalize [info script]]] hold_steps.tcl]
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(FLOW_ODB)
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
