set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
log_cmd read_sdc $::env(RCA_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
log_cmd read_spef -corner [lindex $::env(CORNERS) 0] $::env(ECO_SPEF)

set block [ord::get_db_block]
remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

source [file join $eco_dir clock_procs.tcl]
set ::clock_late $::env(ECO_CLOCK_LATE)
set ::clock_skew $::env(ECO_CLOCK_SKEW)
set ::clock_slew $::env(ECO_CLOCK_SLEW)

# DELAY STAGES ON THE LATEST PATH
# A delay stage is a clock buffer whose only load is the input of another
# clock buffer within 10 um, unlike a trunk buffer, which drives a long wire.
# The tree stage puts them at the head of the quarters that it finds early,
# and the clock step in front of early leaves. The routes can make such a
# quarter the latest, and its stage then only adds insertion.
# Taking a stage out moves every pin behind it earlier by the stage's own
# delay, which is the predicted change. The stage whose removal lowers the
# cost most goes, one at a time. Its load then hangs on the stage's driver,
# which gets slower for all of its loads, so the next round times the tree
# again.
set ::stage_reach [expr {10 * [$block getDbUnitsPerMicron]}]

proc delay_stage {cell} {
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1 || ![string match BUF* [get_property $cell ref_name]]} {
    return 0
  }
  set load_cell [get_cells -of_objects $loads]
  if {![string match BUF* [get_property $load_cell ref_name]]} {
    return 0
  }
  lassign [[sta::sta_to_db_inst $cell] getLocation] x0 y0
  lassign [[sta::sta_to_db_inst $load_cell] getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0) <= $::stage_reach}]
}

proc stage_delay {cell} {
  set input [get_pins -quiet [get_full_name $cell]/A]
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  return [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
}

proc balance_cost {early late} {
  return [expr {max(0.0, $late - $::clock_late) + max(0.0, $late - $early - $::clock_skew)}]
}

set removed 0
for {set round 1} {$round <= 3} {incr round} {
  set leaves [clock_leaves]
  lassign [clock_spread $leaves] early late
  set cost [balance_cost $early $late]
  puts [format "eco balance: tree at %.1f to %.1f ps, cost %.1f ps" $early $late $cost]
  if {$cost <= 0} {
    break
  }

  # Path of each leaf, from one of its pins
  set paths [dict create]
  foreach pin [clock_sinks] {
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      continue
    }
    set name [get_full_name $driver]
    if {[dict exists $leaves $name] && ![dict exists $paths $name]} {
      set cells {}
      foreach cell [clock_path $pin] {
        lappend cells [get_full_name $cell]
      }
      dict set paths $name $cells
    }
  }

  set candidates {}
  dict for {name figures} $leaves {
    if {[lindex $figures 1] < $late - 1.0} {
      continue
    }
    foreach cell [dict get $paths $name] {
      if {$cell ni $candidates && [delay_stage [get_cells $cell]]} {
        lappend candidates $cell
      }
    }
  }

  set best ""
  set best_cost $cost
  foreach cell $candidates {
    set delay [stage_delay [get_cells $cell]]
    set trial_early 1e9
    set trial_late -1e9
    dict for {name figures} $leaves {
      lassign $figures leaf_early leaf_late
      if {$cell in [dict get $paths $name]} {
        set leaf_early [expr {$leaf_early - $delay}]
        set leaf_late [expr {$leaf_late - $delay}]
      }
      set trial_early [expr {min($trial_early, $leaf_early)}]
      set trial_late [expr {max($trial_late, $leaf_late)}]
    }
    set trial_cost [balance_cost $trial_early $trial_late]
    puts [format "eco balance: without %s (%.1f ps), %.1f to %.1f ps, cost %.1f ps" $cell $delay \
            $trial_early $trial_late $trial_cost]
    if {$trial_cost < $best_cost - 1.0} {
      set best $cell
      set best_cost $trial_cost
    }
  }
  if {$best eq ""} {
    break
  }

  # The stage's load moves to the stage's input net, whose wire is routed
  # again with the pass.
  set inst [$block findInst $best]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
  puts "eco balance: $best removed, [$input_net getName] routed again"
  incr removed
}
puts "eco balance: $removed delay stages removed"
clock_report "after the removals (the changed nets' old wires read)"
log_cmd global_route -end_incremental

# GUIDES OF THE CHANGED NETS
# Clock nets above the leaves route on M5 to M7. The guides of each net
# routed again are listed by layer, to see that the incremental route kept
# them there.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] ne "NULL" || [$net isSpecial]} {
    continue
  }
  set layers [dict create]
  foreach guide [$net getGuides] {
    dict incr layers [[$guide getLayer] getName]
  }
  puts "eco balance: [$net getName] guides $layers"
}

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
