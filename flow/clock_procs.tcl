# Core clock tree queries shared by the ECO's clock step (eco_clock.tcl) and
# the global route step's (grt_clock.tcl).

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

