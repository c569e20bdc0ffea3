source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOW_ODB)] 2_floorplan.sdc

# PLACEMENT SETUP REPAIR
# Setup is repaired at SS on the detailed placement, with ideal clocks and
# placement parasitics, before the tree is built: sizing, Vt swaps and
# buffering on the worst paths, the optimization that a placement step does.
# The raw placement is timed before it, so that the record keeps the figure
# that the RTL alone gives.
estimate_parasitics -placement
puts "before placement repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup endpoints failing: [sta::endpoint_violation_count max]"

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -repair_tns $::env(RCA_PLACE_REPAIR_TNS)

# The repair places new buffers and larger cells over their neighbours.
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "after placement repair:"
report_worst_slack -max -digits 1
report_tns -digits 1
puts "setup endpoints failing: [sta::endpoint_violation_count max]"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
orfs_write_db $::env(FLOW_ODB)
