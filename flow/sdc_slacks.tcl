source $::env(SCRIPTS_DIR)/load.tcl

# DESIGN AND CONSTRAINTS
# One corner, placement parasitics, and one SDC a session. Parasitics come
# before the SDC, since port delays after the tree take the mean clock arrival
# when they are read. RCA_FIRST_SDC is read ahead, as the tree's repair step
# reads the placement's written SDC ahead of the flow SDC.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built $::env(RCA_TREE_BUILT)
if {[info exists ::env(RCA_FIRST_SDC)] && $::env(RCA_FIRST_SDC) ne ""} {
  read_sdc $::env(RCA_FIRST_SDC)
}
read_sdc $::env(RCA_TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
report_worst_slack -max -digits 1
report_tns -digits 1
if {$::clock_tree_built} {
  report_worst_slack -min -digits 1
}

# ENDPOINTS
# Worst slack and required time of every constrained endpoint, over all its
# path groups: setup, and hold once the tree is built, since the flow times
# hold only from then on.
set checks {setup max}
if {$::clock_tree_built} {
  lappend checks hold min
}
set table [open $::env(RCA_SLACK_TABLE) w]
puts $table "endpoint\tcheck\tslack_ps\trequired_ps\tclock"
foreach {check side} $checks {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    puts $table [format "%s\t%s\t%.2f\t%.2f\t%s" [get_full_name [$end pin]] $check [sta::time_sta_ui [$end slack]] \
      [sta::time_sta_ui [$end data_required_time]] [expr {$clock eq "NULL" ? "" : [get_name $clock]}]]
  }
}
close $table
puts "endpoint slacks written to $::env(RCA_SLACK_TABLE)"
