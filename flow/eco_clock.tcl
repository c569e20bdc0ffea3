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

# After each edit: nothing where the parasitics are read from a file (the
# ECO); the global route step defines its own, which legalizes the edit and
# routes its nets again, since parasitics estimated on the global route are
# not updated for an edited net until it is routed.
if {[info procs eco_clock_edited] eq ""} {
  proc eco_clock_edited {} {}
}

source [file join [file dirname [file normalize [info script]]] clock_procs.tcl]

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
  eco_clock_edited
  set late_before [lindex [clock_spread $leaves] 1]
  set trial [clock_leaves]
  # A larger cell loads its own driver more, and on a net whose delay is in
  # the wire it can make the latest pin later: such a pass is undone.
  if {[lindex [clock_spread $trial] 1] > $late_before} {
    dict for {name master} $before {
      replace_cell [get_cells $name] [get_lib_cells */$master]
    }
    eco_clock_edited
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
set delay_master [[ord::get_db] findMaster $::env(RCA_DELAY_CELL)]
# New cells are named after the step that makes them (eco_clock in the ECO).
set clock_prefix [expr {[info exists ::clock_prefix] ? $::clock_prefix : "eco_clock"}]
set block [ord::get_db_block]
set padded 0
set padded_leaves 0
set padded_pins 0

# A chain of count delay buffers in front of an input pin, placed at it.
# Made in the database, as clock_balance.tcl does: insert_buffer stops on
# the global route step's estimated parasitics (EST-0104).
proc clock_pad {iterm count} {
  global block delay_master clock_prefix padded
  lassign [$iterm getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $delay_master ${clock_prefix}_pad_$padded]
    set net [odb::dbNet_create $block ${clock_prefix}_pad_net_$padded]
    if {$buffer eq "NULL" || $net eq "NULL"} {
      error "eco clock: ${clock_prefix}_pad_$padded exists already"
    }
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr padded
  }
}

proc clock_pad_count {first last} {
  global late clock_skew pad_delay
  return [expr {min(3, int(ceil(($late - $clock_skew - $first) / $pad_delay)), int(floor(($late - $last) / $pad_delay)))}]
}

# The buffers aim at the latest pin or the late target, whichever is earlier:
# on run final-8's global route a latest pin of 422.7 ps, 43 ps over the
# target, had every leaf below 362.7 ps padded (3,524 buffers), which only
# made the tree longer.
lassign [clock_spread $leaves] early late
set late [expr {min($late, $clock_late)}]
set goal_early $late
dict for {name figures} $leaves {
  lassign $figures first last
  if {$first >= $late - $clock_skew} {
    set goal_early [expr {min($goal_early, $first)}]
    continue
  }
  # A driver of sinks that also drives tree cells is no leaf: a buffer in
  # front of it would delay its whole subtree (on run final-7's global route
  # one such buffer, in front of an upper tree buffer that also clocked two
  # registers, made the latest pins 15 ps later). Its early sinks, and those
  # of a leaf whose pins spread too far for a buffer in front of it, get
  # delay buffers of their own.
  set inst [$block findInst $name]
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  if {$output eq "NULL" || $iterm eq "NULL" || [$output getNet] eq "NULL"} {
    set goal_early [expr {min($goal_early, $first)}]
    continue
  }
  set sinks {}
  set drives_tree 0
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    if {[regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
      set drives_tree 1
    } else {
      lappend sinks $load
    }
  }
  set count [clock_pad_count $first $last]
  if {!$drives_tree && $count > 0} {
    clock_pad $iterm $count
    set goal_early [expr {min($goal_early, $first + $count * $pad_delay)}]
    incr padded_leaves
    continue
  }
  foreach load $sinks {
    set arrival [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set count [clock_pad_count $arrival $arrival]
    if {$count > 0} {
      clock_pad $load $count
      incr padded_pins
      set goal_early [expr {min($goal_early, $arrival + $count * $pad_delay)}]
    } else {
      set goal_early [expr {min($goal_early, $arrival)}]
    }
  }
}
puts [format "eco clock: %d delay buffers in front of %d leaves and %d sink pins, earliest pin %.1f ps by their count at %.0f ps a buffer" \
        $padded $padded_leaves $padded_pins $goal_early $pad_delay]
eco_clock_edited
set leaves [clock_report "after the delay buffers (in the ECO their wires unread)"]

dict for {name figures} $leaves {
  if {[lindex $figures 2] > $clock_slew} {
    puts [format "eco clock: %s %s drives %.1f ps of slew" $name [get_property [get_cells $name] ref_name] [lindex $figures 2]]
  }
}
