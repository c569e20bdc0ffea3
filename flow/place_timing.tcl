source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOW_ODB)] 2_floorplan.sdc
estimate_parasitics -placement

# SLOW CORNER SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
puts "setup endpoints failing: [sta::endpoint_violation_count max]"

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
