set grt_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source [file join $grt_dir grt_session.tcl]
grt_load

# CORE CLOCK TREE ON THE GLOBAL ROUTE
# The tree stage balances its branches on placement estimates. On run
# final-7 the global route of the same tree read the latest core pins 48 ps
# later (431.6 against 383.7 ps) in another quarter: they hang under a tree
# buffer whose 83 um net reaches its twelve leaf buffers at 160 ps of slew,
# which the placement estimate did not show, and the tree stage had put five
# delay buffers above that branch. Its extraction after routing read the same
# pins latest (416.4 ps). So the tree is corrected here, with the global
# route's parasitics, in four steps: tree nets with slow loads are split,
# delay buffers of the tree stage come out of late branches, late paths get a
# larger cell, and early leaves get delay buffers (eco_clock.tcl, as in the
# ECO).
set late_goal $::env(RCA_GRT_CLOCK_LATE)
set skew_goal $::env(RCA_GRT_CLOCK_SKEW)
set net_slew $::env(RCA_GRT_CLOCK_NET_SLEW)
set group_loads $::env(RCA_GRT_CLOCK_GROUP_LOADS)
set group_span [expr {$::env(RCA_GRT_CLOCK_GROUP_SPAN) * 1000}]
set block [ord::get_db_block]

source [file join $grt_dir clock_procs.tcl]

proc grt_input {cell} {
  foreach name {CLK A} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

# Every sink with its arrival and the tree cells above it, leaf first
proc grt_tree {} {
  set sinks {}
  set paths [dict create]
  foreach pin [clock_sinks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set driver [clock_driver $pin]
    if {$driver eq ""} {
      continue
    }
    set leaf [get_full_name $driver]
    if {![dict exists $paths $leaf]} {
      set cells {}
      set cell $driver
      while {$cell ne "" && ![string match u_clock* [get_full_name $cell]] && [llength $cells] < 20} {
        lappend cells [get_full_name $cell]
        set input [grt_input $cell]
        if {$input eq ""} {
          break
        }
        set cell [clock_driver $input]
      }
      dict set paths $leaf $cells
    }
    lappend sinks [list [get_full_name $pin] $arrival $leaf]
  }
  return [list $sinks $paths]
}

proc grt_spread {label} {
  lassign [grt_tree] sinks paths
  set arrivals [lsort -real [lmap sink $sinks {lindex $sink 1}]]
  set count [llength $arrivals]
  puts [format "grt clock %s: %d pins, %.1f to %.1f ps, 5%% at %.1f, median %.1f, 95%% at %.1f" $label $count \
          [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 20}]] \
          [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 19 / 20}]]]
  return [list $sinks $paths]
}

# Recursive halving of a list of {iterm x y} until each part holds at most
# limit loads within span (half perimeter)
proc grt_groups {loads limit span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || ([llength $loads] <= $limit && $dx + $dy <= $span)} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $loads]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [grt_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
            [grt_groups [lrange $sorted $cut end] $limit $span]]
}

lassign [grt_spread "before"] sinks paths
# The legalizer is set up before any edit (insert_buffer in eco_clock.tcl
# stops in it otherwise); the placement is legal, so nothing moves.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -start_incremental

# SLOW TREE NETS
# A tree buffer that drives tree cells (buffers and gates), and sinks too on
# some nets, and whose slowest load input is over RCA_GRT_CLOCK_NET_SLEW gets
# its loads split into groups of at most RCA_GRT_CLOCK_GROUP_LOADS within
# RCA_GRT_CLOCK_GROUP_SPAN um, each behind a new tree buffer at its centre.
# Leaf nets, which drive sinks alone, are left to the sizing below, and the
# trunk buffers are left alone, since the three trunks are equal by
# construction. On run final-8's global route the latest pins (429.2 ps)
# hung under a net of eight loads, one of them no tree cell, that reached a
# leaf buffer at 184.5 ps of slew.
set tree_cells [dict create]
dict for {leaf cells} $paths {
  foreach name [lrange $cells 1 end] {
    dict set tree_cells $name 1
  }
}
set split_nets 0
set split_buffers 0
dict for {name unused} $tree_cells {
  if {[string match clktrunk_* $name]} {
    continue
  }
  set cell [get_cells $name]
  if {![string match BUF* [get_property $cell ref_name]]} {
    continue
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set worst 0
  set tree_loads 0
  foreach load $loads {
    if {[regexp {^(BUF|ICG)} [get_property [get_cells -of_objects $load] ref_name]]} {
      set tree_loads 1
    }
    set slew [get_property $load slew_max_rise]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {!$tree_loads || [llength $loads] < 2 || $worst <= $net_slew} {
    continue
  }
  set placed {}
  foreach load $loads {
    set iterm [sta::sta_to_db_pin $load]
    lassign [$iterm getAvgXY] found x y
    lappend placed [list $load $x $y]
  }
  set groups [grt_groups $placed $group_loads $group_span]
  puts [format "grt clock: %s drives %d loads at up to %.1f ps of slew, split into %d groups" \
          $name [llength $loads] $worst [llength $groups]]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set count [llength $group]
    set driver [$block findInst [get_full_name $cell]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] grt_clock_split_$split_buffers]
    set net [odb::dbNet_create $block grt_clock_split_net_$split_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
    [$buffer findITerm Y] connect $net
    foreach load $group {
      set iterm [sta::sta_to_db_pin [lindex $load 0]]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    incr split_buffers
  }
  incr split_nets
}
puts "grt clock: $split_nets tree nets split, $split_buffers buffers"

# New and resized cells are legalized and their nets routed again before
# the next step reads the tree.
proc grt_route_edits {} {
  detailed_placement
  global_route -end_incremental
  global_route -start_incremental
  estimate_parasitics -global_routing
}
grt_route_edits
lassign [grt_spread "after the split"] sinks paths
proc eco_clock_edited {} {
  grt_route_edits
}

# LATE BRANCHES
# A delay buffer of the tree stage (clkbuf_balance_*) on the path of the
# latest pin comes out while every pin below it stays at least
# RCA_GRT_CLOCK_LATE - RCA_GRT_CLOCK_SKEW after it. Each removal takes the
# buffer's own delay off the pins below it, and the next latest pin is then
# looked at, until the latest is inside RCA_GRT_CLOCK_LATE or its path has no
# such buffer.
set floor [expr {$late_goal - $skew_goal}]
set arrival {}
set below [dict create]
set index 0
foreach sink $sinks {
  lassign $sink pin value leaf
  lappend arrival $value
  foreach name [dict get $paths $leaf] {
    dict lappend below $name $index
  }
  incr index
}
set removed [dict create]
for {set round 0} {$round < 200} {incr round} {
  set latest -1
  set latest_value -1e9
  for {set index 0} {$index < [llength $arrival]} {incr index} {
    if {[lindex $arrival $index] > $latest_value} {
      set latest $index
      set latest_value [lindex $arrival $index]
    }
  }
  if {$latest_value <= $late_goal} {
    break
  }
  set chosen ""
  foreach name [dict get $paths [lindex $sinks $latest 2]] {
    if {![string match clkbuf_balance_* $name] || [dict exists $removed $name]} {
      continue
    }
    set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    set low [tcl::mathfunc::min {*}[lmap index [dict get $below $name] {lindex $arrival $index}]]
    if {$low - $delay >= $floor} {
      set chosen $name
      break
    }
  }
  if {$chosen eq ""} {
    break
  }
  dict set removed $chosen $delay
  foreach index [dict get $below $chosen] {
    lset arrival $index [expr {[lindex $arrival $index] - $delay}]
  }
}
dict for {name delay} $removed {
  set inst [$block findInst $name]
  set upstream [[$inst findITerm A] getNet]
  set downstream [[$inst findITerm Y] getNet]
  foreach iterm [$downstream getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  puts [format "grt clock: %s out (%.1f ps)" $name $delay]
}
puts "grt clock: [dict size $removed] delay buffers of the tree stage taken out"
if {[dict size $removed] > 0} {
  grt_route_edits
  grt_spread "after the late branches"
}

# LATE PATHS AND EARLY LEAVES
# The ECO's clock step with the goals of this step (eco_clock.tcl).
set ::env(ECO_CLOCK_LATE) $late_goal
set ::env(ECO_CLOCK_SKEW) $skew_goal
set ::env(ECO_CLOCK_SLEW) $::env(RCA_GRT_CLOCK_PIN_SLEW)
set ::env(ECO_CLOCK_PAD_DELAY) $::env(RCA_GRT_CLOCK_PAD_DELAY)
set ::clock_prefix grt_clock
source [file join $grt_dir eco_clock.tcl]

# DELAY BUFFERS THAT OVERSHOOT
# The clock step counts a delay buffer at RCA_GRT_CLOCK_PAD_DELAY ps, but
# here its wires are read: on run final-7's global route its 37 buffers took
# the latest pin from 388.5 to 403.7 ps (one stood in front of an upper tree
# buffer that also clocked registers, which eco_clock.tcl now leaves alone).
# A leaf whose last pin ends later than the latest pin before the buffers
# loses the nearest delay buffer on its path, and the tree is read again, at
# most three times.
set pad_late $late
for {set round 0} {$round < 3} {incr round} {
  set undone 0
  dict for {name figures} [clock_leaves] {
    if {[lindex $figures 1] <= $pad_late} {
      continue
    }
    # The delay buffer next to the leaf or above it in its path
    set pad ""
    set inst [$block findInst $name]
    for {set depth 0} {$depth < 8 && $pad eq ""} {incr depth} {
      set iterm [$inst findITerm CLK]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm A]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set pad_net [$iterm getNet]
      set inst [[$pad_net getFirstOutput] getInst]
      if {[string match ${clock_prefix}_pad_* [$inst getName]]} {
        set pad $inst
      }
    }
    if {$pad eq ""} {
      continue
    }
    set upstream [[$pad findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $pad_net
    incr undone
  }
  puts "grt clock: $undone delay buffers taken out again, their leaves later than [format %.1f $pad_late] ps"
  if {$undone == 0} {
    break
  }
  grt_route_edits
  clock_report "after taking out delay buffers"
}

grt_write congestion_post_clock.rpt
grt_spread "after"
