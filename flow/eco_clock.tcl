# CORE CLOCK TREE EDITS
# Arrivals are read in the flow SDC on the extracted parasitics, where every
# core pin reads a fixed offset later than in the mode constraints that the
# clock check reads (61.5 ps on run final-6: 453.5 ps here against 392.0).
# Late or slow paths get a larger cell where their delay is, and early
# leaves then get a delay buffer in front of them.
set clock_late $::env(ECO_CLOCK_LATE)
set clock_skew $::env(ECO_CLOCK_SKEW)
set clock_slew $::env(ECO_CLOCK_SLEW)

set clock_ladders {
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f BUFx24}
}
set clock_flavours {SL L R}

proc clock_sinks {} {
  set pins {}
  foreach clock {core_full} {
    foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
      if {![string match u_clock* [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return [concat $pins [get_pins -quiet {*/clk */wclk}]]
}

proc clock_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}

# Leaf drivers with the earliest and latest arrival and worst slew of their pins
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      continue
    }
    set name [get_full_name $driver]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] early late worst
      dict set leaves $name [list [expr {min($early, $arrival)}] [expr {max($late, $arrival)}] [expr {max($worst, $slew)}]]
    } else {
      dict set leaves $name [list $arrival $arrival $slew]
    }
  }
  return $leaves
}

proc clock_spread {leaves} {
  set early 1e9
  set late -1e9
  dict for {name figures} $leaves {
    set early [expr {min($early, [lindex $figures 0])}]
    set late [expr {max($late, [lindex $figures 1])}]
  }
  return [list $early $late]
}

# The next master on a ladder, of the same flavour, or an empty string
proc clock_step {master direction} {
  global clock_ladders clock_flavours
  if {![regexp {^([A-Za-z]+x[0-9a-z]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    return ""
  }
  if {$direction eq "slower"} {
    set index [lsearch -exact $clock_flavours $flavour]
    if {$index < 0 || $index + 1 >= [llength $clock_flavours]} {
      return ""
    }
    return ${size}_ASAP7_75t_[lindex $clock_flavours [expr {$index + 1}]]
  }
  set offset [expr {$direction eq "smaller" ? -1 : 1}]
  foreach ladder $clock_ladders {
    set index [lsearch -exact $ladder $size]
    set next [expr {$index + $offset}]
    if {$index >= 0 && $next >= 0 && $next < [llength $ladder]} {
      return [lindex $ladder $next]_ASAP7_75t_$flavour
    }
  }
  return ""
}

proc clock_report {label} {
  set leaves [clock_leaves]
  lassign [clock_spread $leaves] early late
  set slow 0
  dict for {name figures} $leaves {
    if {[lindex $figures 2] > $::clock_slew} {
      incr slow
    }
  }
  puts [format "eco clock %s: %d leaves, arrival %.1f to %.1f ps, skew %.1f ps, %d leaves over %.0f ps of slew" \
          $label [dict size $leaves] $early $late [expr {$late - $early}] $slow $::clock_slew]
  return $leaves
}

# The clock cells from a sink's driver up to the core root
proc clock_path {pin} {
  set cells {}
  set driver [clock_driver $pin]
  while {$driver ne "" && ![string match u_clock* [get_full_name $driver]] && [llength $cells] < 16} {
    lappend cells $driver
    set input [get_pins -quiet [get_full_name $driver]/CLK]
    if {$input eq ""} {
      set input [get_pins -quiet [get_full_name $driver]/A]
    }
    if {$input eq ""} {
      break
    }
    set driver [clock_driver $input]
  }
  return $cells
}

# The worst slew at the loads of a cell's output
proc clock_load_slew {cell} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]] -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# LATE AND SLOW LEAVES
# A pin over the slew target gets a larger driver. A late pin gets a larger
# cell at the stage of its path with the slowest loads: on run final-7 the
# latest pins (416 ps) sat behind a tree buffer whose 83 um net reached its
# leaf buffers at 168 ps of slew and 85 ps after its output, so the leaf
# driver is not where the delay is.
set leaves [clock_report "before"]
for {set pass 1} {$pass <= 8} {incr pass} {
  set chosen [dict create]
  set seen [dict create]
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$arrival <= $clock_late && $slew <= $clock_slew} {
      continue
    }
    set path [clock_path $pin]
    if {$slew > $clock_slew} {
      set path [lrange $path 0 0]
    }
    set best ""
    set best_slew -1
    foreach cell $path {
      set name [get_full_name $cell]
      if {[dict exists $chosen $name]} {
        set best ""
        break
      }
      set master [clock_step [get_property $cell ref_name] larger]
      if {$master eq "" || [get_lib_cells -quiet */$master] eq ""} {
        continue
      }
      if {![dict exists $seen $name]} {
        dict set seen $name [clock_load_slew $cell]
      }
      if {[dict get $seen $name] > $best_slew} {
        set best $name
        set best_slew [dict get $seen $name]
        set best_master $master
      }
    }
    if {$best ne ""} {
      dict set chosen $best $best_master
    }
  }
  set before [dict create]
  dict for {name master} $chosen {
    puts [format "eco clock: %s %s -> %s, loads at %.1f ps of slew" $name [get_property [get_cells $name] ref_name] $master [dict get $seen $name]]
    dict set before $name [get_property [get_cells $name] ref_name]
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  if {[dict size $chosen] == 0} {
    break
  }
  set late_before [lindex [clock_spread $leaves] 1]
  set trial [clock_leaves]
  # A larger cell loads its own driver more, and on a net whose delay is in
  # the wire it can make the latest pin later: such a pass is undone.
  if {[lindex [clock_spread $trial] 1] > $late_before} {
    dict for {name master} $before {
      replace_cell [get_cells $name] [get_lib_cells */$master]
    }
    clock_report "pass $pass undone, the latest pin came later"
    break
  }
  set leaves [clock_report "pass $pass, [dict size $chosen] cells larger"]
}

# EARLY LEAVES
# A leaf driver whose first pin is early gets delay buffers in front of its
# clock input, placed at that input, as many as bring its first pin inside
# the skew target while its last pin stays inside the latest arrival.
# Slower or smaller leaf drivers, tried on run final-7, raised the slew at
# 746 leaves and moved the earliest pin by 11 ps only. The count comes from
# the delay of one buffer and not from timing the result: the new pins read
# no extracted wire, so the timing after the edit shows each padded leaf
# earlier by the wire to its input (21 ps at the earliest leaf of run
# final-7), which the extraction after the route puts back.
set pad_delay $::env(ECO_CLOCK_PAD_DELAY)
set delay_cell [get_lib_cells */$::env(RCA_DELAY_CELL)]
set block [ord::get_db_block]
set padded 0
set padded_leaves 0
lassign [clock_spread $leaves] early late
set goal_early $late
dict for {name figures} $leaves {
  lassign $figures first last
  set count [expr {min(3, int(ceil(($late - $clock_skew - $first) / $pad_delay)), int(floor(($late - $last) / $pad_delay)))}]
  if {$count <= 0} {
    set goal_early [expr {min($goal_early, $first)}]
    continue
  }
  set goal_early [expr {min($goal_early, $first + $count * $pad_delay)}]
  set inst [$block findInst $name]
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  if {$iterm eq "NULL"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set pin [get_pins $name/[[$iterm getMTerm] getName]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_clock_pad_$padded -net_name eco_clock_pad_net_$padded
    incr padded
  }
  incr padded_leaves
}
puts [format "eco clock: %d delay buffers in front of %d leaves, earliest pin %.1f ps by their count at %.0f ps a buffer" \
        $padded $padded_leaves $goal_early $pad_delay]
set leaves [clock_report "after the delay buffers, their wires unread"]

dict for {name figures} $leaves {
  if {[lindex $figures 2] > $clock_slew} {
    puts [format "eco clock: %s %s drives %.1f ps of slew" $name [get_property [get_cells $name] ref_name] [lindex $figures 2]]
  }
}
