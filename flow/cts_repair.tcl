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
  # FIFO WRITE PORTS
  # The FIFO SRAMs' write pins read 24 ps less hold slack at FF on the routed
  # database of run final-2 (-23.8 ps on about 750 endpoints) than this step
  # left on placement parasitics (+0.5 ps), so their write clock pins carry
  # extra hold uncertainty in this session. The table SRAMs' write data miss
  # setup and get none. A pin's uncertainty replaces its clock's (8 ps).
  set fifo_clocks [get_pins -quiet {*.u_macro/wclk}]
  if {[llength $fifo_clocks] != 4} {
    error "expected the write clock pins of the 4 FIFO SRAMs, found [llength $fifo_clocks]"
  }
  set_clock_uncertainty -hold [expr {8 + $::env(RCA_FIFO_HOLD_EXTRA)}] $fifo_clocks

  # HOLD IN STEPS
  # The hold repair stalls on a few paths, where it adds a buffer each
  # iteration without moving their slack, and it does not honour an iteration
  # cap. It runs in steps of a small share of buffers, and stops once the
  # worst slack reaches the margin or a step moves neither the worst nor the
  # total hold slack.
  set worst [sta::worst_slack -min]
  set total [sta::total_negative_slack -min]
  for {set step 1} {$step <= $::env(RCA_HOLD_STEPS)} {incr step} {
    # The buffer cap ends a step with an error (RSZ-0060).
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
          -max_buffer_percent $::env(RCA_HOLD_STEP_PERCENT)} message]} {
      puts "hold step $step ended: $message"
    }
    set previous_worst $worst
    set previous_total $total
    set worst [sta::worst_slack -min]
    set total [sta::total_negative_slack -min]
    puts [format "hold step %d: worst hold slack %.1f ps, total %.1f ps" $step $worst $total]
    if {$worst >= $::env(HOLD_SLACK_MARGIN) || ($worst < $previous_worst + 0.1 && $total < $previous_total + 1.0)} {
      break
    }
  }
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
