# THRESHOLD SWAP ON THE ROUTED DATABASE
# A cell swapped to a faster threshold voltage keeps its footprint and pins
# (the kit's R, L and SL cells differ only in their threshold layers), so the
# routed wires stay as they are and so does the extraction.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
log_cmd read_sdc $::env(RCA_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set corner [lindex $::env(CORNERS) 0]
log_cmd read_spef -corner $corner $::env(ECO_SPEF)
set block [ord::get_db_block]

proc vt_report {label} {
  puts "eco vt $label: setup [format %.1f [sta::worst_slack -max]] ps,\
    tns [format %.1f [sta::total_negative_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps, tns [format %.1f [sta::total_negative_slack -min]] ps"
}

# The database escapes the brackets of instance names, the timer does not.
proc db_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}
# Swaps go through the database, whose callbacks keep the timer's netlist and
# the nets' parasitics as they are.
proc swap {name master} {
  set inst [db_inst [ord::get_db_block] $name]
  if {![$inst swapMaster [[ord::get_db] findMaster $master]]} {
    error "swapping $name to $master failed"
  }
}

if {[env_var_exists_and_non_empty ECO_VT_CHECK] && $::env(ECO_VT_CHECK)} {
  # HOLD AT FF
  # A swapped cell goes back wherever its output has less hold slack than
  # ECO_VT_HOLD_MARGIN.
  set file [open $::env(ECO_INPUT).swaps]
  set swaps [read $file]
  close $file
  vt_report "after the swaps ($corner)"
  set undone 0
  foreach entry $swaps {
    lassign $entry name old new
    set inst [db_inst $block $name]
    set worst 1e9
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$iterm getName]] slack_min]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    if {$worst < $::env(ECO_VT_HOLD_MARGIN)} {
      swap $name $old
      incr undone
      puts [format "eco vt: %s back to %s, hold %.1f ps at %s" $name $old $worst $corner]
    }
  }
  puts "eco vt: $undone of [llength $swaps] swaps undone for hold"
  vt_report "after the hold check ($corner)"
  if {$undone > 0} {
    write_db $::env(ECO_INPUT)
  }
} else {
# SETUP AT SS
# On the worst path of each endpoint under the margin, the cell that gains the
# endpoint most goes to the next faster threshold (R to L to SL), one cell at
# a time, until the endpoint meets the margin or nothing on its path gains.
vt_report "before ($corner)"
set margin $::env(ECO_VT_MARGIN)
# The next faster threshold of a cell, if the kit has it and it may be used.
proc faster {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
    return ""
  }
  set next ${stem}[dict get {R L L SL} $vt]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $next]} {
      return ""
    }
  }
  if {[[ord::get_db] findMaster $next] eq "NULL" || [llength [get_lib_cells -quiet */$next]] == 0} {
    return ""
  }
  return $next
}
# The combinational cells of an endpoint's worst path, from the endpoint
# back to the register, macro or port that launches it.
proc path_cells {block end} {
  set path_end [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1 -endpoint_path_count 1] 0]
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      break
    }
    set inst [db_inst $block [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      break
    }
    if {[get_property $pin direction] eq "output" && [$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}
proc end_slack {end} {
  return [get_property $end slack_max]
}

# Endpoints are kept as the timer's pins: a register or macro pin, which no
# swap touches.
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
  if {[$path_end slack] * 1e12 < $margin} {
    lappend ends [$path_end pin]
  }
}
puts "eco vt: [llength $ends] endpoints under the margin of $margin ps"
set swaps {}
foreach end $ends {
  set name [get_full_name $end]
  set start [end_slack $end]
  while {[llength $swaps] < $::env(ECO_VT_SWAPS)} {
    set slack [end_slack $end]
    if {$slack >= $margin} {
      break
    }
    set best ""
    set best_slack $slack
    foreach cell [path_cells $block $end] {
      set old [[[db_inst $block $cell] getMaster] getName]
      set new [faster $old]
      if {$new eq ""} {
        continue
      }
      swap $cell $new
      set trial [end_slack $end]
      swap $cell $old
      if {$trial > $best_slack + 0.1} {
        set best [list $cell $old $new]
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      break
    }
    swap [lindex $best 0] [lindex $best 2]
    lappend swaps $best
  }
  puts [format "eco vt: %s from %.1f ps to %.1f ps" $name $start [end_slack $end]]
}
# One entry a cell: its name, its cell before and after.
set changed [dict create]
foreach entry $swaps {
  lassign $entry cell old new
  if {[dict exists $changed $cell]} {
    set old [lindex [dict get $changed $cell] 0]
  }
  dict set changed $cell [list $old $new]
}
set swaps {}
dict for {cell masters} $changed {
  lappend swaps [list $cell {*}$masters]
}
puts "eco vt: [llength $swaps] cells swapped"
foreach entry $swaps {
  puts "eco vt: [join $entry { }]"
}
vt_report "after the swaps ($corner)"
foreach end $ends {
  report_checks -path_delay max -to $end -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
write_db $::env(ECO_OUTPUT)
set file [open $::env(ECO_OUTPUT).swaps w]
puts $file $swaps
close $file
}
