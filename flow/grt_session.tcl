# Session of a step on the global route (grt_clock.tcl, grt_repair.tcl,
# grt_hold.tcl), with one corner loaded.

# The placement SDC, as in the tree's repair steps: the flow SDC below may
# replace no input delay that already has a reference pin (ORD-2018 in the
# timer with the global route's own SDC). With one corner loaded, the
# generated clocks at the core root take their latency from that corner only
# (the global route step itself loads both and skips its timing repair).
proc grt_load {} {
  load_design [file tail $::env(FLOW_ODB)] 3_place.sdc
  set ::clock_tree_built 1
  log_cmd read_sdc $::env(RCA_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "setup endpoints failing: [sta::endpoint_violation_count max]"
  set_dont_use $::env(DONT_USE_CELLS)
}

# New, moved and resized cells are legalized and their nets routed again,
# then the database and the guides are written.
proc grt_write {congestion} {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$congestion
  check_placement -verbose
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  puts "setup endpoints failing: [sta::endpoint_violation_count max]"
  puts "global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  write_guides $::env(RESULTS_DIR)/route.guide
  orfs_write_db $::env(FLOW_ODB)
}
