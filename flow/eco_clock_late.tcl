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
set_dont_use $::env(DONT_USE_CELLS)
log_cmd read_spef -corner [lindex $::env(CORNERS) 0] $::env(ECO_SPEF)

# STATE BEFORE THE EDITS
set block [ord::get_db_block]
remove_fillers
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental

# STANDARD CLOCK STEP
# Larger cells on late and slow paths, a pass at a time, then delay buffers
# in front of early leaves, as in the first pass.
set ::clock_prefix [file tail [file dirname $::env(ECO_OUTPUT)]]_clock
source [file join $eco_dir eco_clock.tcl]

# LATEST PINS, ONE CELL AT A TIME
# The standard step sizes every cell that it picks in one pass and undoes the
# whole pass when the latest pin comes later, which can leave the tree as it
# was. Here each cell on the path of a latest pin is tried alone, one size up,
# and kept only when the tree comes closer to its goals. The extracted wires
# stay valid for a resized cell, so each trial is timed on them.
# The tree's delay buffers (BUFx4f) are on no ladder of the standard step.
lappend clock_ladders {BUFx4f BUFx6f}

proc clock_cost {leaves} {
  lassign [clock_spread $leaves] early late
  return [list [expr {max(0.0, $late - $::clock_late) + max(0.0, $late - $early - $::clock_skew)}] $early $late]
}

set tried [dict create]
set kept 0
lassign [clock_cost [clock_leaves]] cost early late
puts [format "eco clock late: start at %.1f to %.1f ps, cost %.1f ps" $early $late $cost]
for {set sweep 1} {$sweep <= 12 && $cost > 0} {incr sweep} {
  set candidates {}
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < $late - 1.0} {
      continue
    }
    foreach cell [clock_path $pin] {
      set name [get_full_name $cell]
      if {$name ni $candidates && ![dict exists $tried $name]} {
        lappend candidates $name
      }
    }
  }
  set improved 0
  foreach name $candidates {
    set old [get_property [get_cells $name] ref_name]
    set new [clock_step $old larger]
    dict set tried $name 1
    if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} {
      continue
    }
    replace_cell [get_cells $name] [get_lib_cells */$new]
    lassign [clock_cost [clock_leaves]] trial_cost trial_early trial_late
    if {$trial_cost < $cost - 0.2} {
      puts [format "eco clock late: %s %s -> %s, %.1f to %.1f ps, cost %.1f ps" $name $old $new \
              $trial_early $trial_late $trial_cost]
      lassign [list $trial_cost $trial_early $trial_late] cost early late
      dict unset tried $name
      incr kept
      set improved 1
      break
    }
    replace_cell [get_cells $name] [get_lib_cells */$old]
  }
  if {!$improved} {
    break
  }
}
puts [format "eco clock late: %d cells larger, %.1f to %.1f ps, cost %.1f ps" $kept $early $late $cost]
clock_report "after the clock round (new delay buffers' wires unread)"

# LEGALIZATION
# Only new and resized cells move, and unchanged cells within a window of
# them are freed when the window is too tight.
set grown {}
set grown_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] || [lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    lappend grown $inst
    dict set grown_names $name 1
  }
}
set legal 0
foreach window {0 3 8} {
  set reach [expr {round($window * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $grown {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                     [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $grown_names [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    if {$reach > 0} {
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco clock late: legalizing [llength $grown] new or resized cells within $window um"
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set legal 1
    break
  }
  puts "eco clock late: legalization within $window um failed: $message"
}
if {!$legal} {
  error "legalization failed in every window"
}
check_placement -verbose

# STALE WIRES
# Every net on a new, resized or moved cell is routed again in the pass that
# follows, from the guides of this incremental global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    set inst [$iterm getInst]
    if {![info exists placed($name)]
        || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
      break
    }
  }
}
puts "eco clock late: $rerouted nets to route again"
log_cmd global_route -end_incremental

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
