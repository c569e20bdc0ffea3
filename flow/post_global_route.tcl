# ELECTRICAL REPAIR ON THE GLOBAL ROUTE
# Placement estimates missed long nets: on the routed database of run final-1
# the scan enable reached 1.1 ns of slew at the split gates and 1,580 other
# pins were over the limit. Slew and capacitance are repaired again on the
# global route's parasitics. Timing is not repaired here, because this step
# loads both corners and the generated clocks at the core root mix them.
estimate_parasitics -global_routing
repair_design_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

# The step wrote the guides before this hook, so they are written again for
# the repaired nets.
estimate_parasitics -global_routing
puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left"
write_guides $::env(RESULTS_DIR)/route.guide
