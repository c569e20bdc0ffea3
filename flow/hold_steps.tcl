# Hold repair of the tree stage and of the global route step, each in a
# session with the fast corner alone (cts_repair.tcl, grt_hold.tcl).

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
