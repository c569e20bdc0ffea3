set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)

# CONSTRAINTS
# The flow SDC as after the tree: generated clocks at the core root and port
# delays from the mean clock arrival. Exactly one corner is loaded, because
# with two the generated clocks at the root mix them and hold misses appear
# that sign-off does not see.
set ::clock_tree_built 1
log_cmd read_sdc $::env(RCA_FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set corner [lindex $::env(CORNERS) 0]

# PARASITICS
# The first round reads sign-off's extraction of the source database. A later
# round starts from a database that only this flow has routed, so it extracts
# that one itself.
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  set spef $::env(ECO_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  write_spef $spef
}
log_cmd read_spef -corner $corner $spef
# Nets that an earlier round added or changed take placement estimates
# (ECO_ANNOTATE, the rounds after the first).
if {[env_var_exists_and_non_empty ECO_ANNOTATE] && $::env(ECO_ANNOTATE)} {
  source [file join $eco_dir eco_parasitics.tcl]
  eco_annotate_changed $spef [file rootname $::env(ECO_OUTPUT)]_parasitics $corner $eco_dir
}

proc eco_report {label} {
  puts "eco $label: setup [format %.1f [sta::worst_slack -max]] ps,\
    tns [format %.1f [sta::total_negative_slack -max]] ps,\
    hold [format %.1f [sta::worst_slack -min]] ps,\
    tns [format %.1f [sta::total_negative_slack -min]] ps,\
    [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance,\
    [llength [[ord::get_db_block] getInsts]] instances"
}

# STATE BEFORE REPAIR
# Fillers go first, so that new cells find room, and every cell's master and
# place is kept to tell unchanged cells from new, resized and moved ones.
set block [ord::get_db_block]
remove_fillers
eco_report "before ($corner)"
array set placed {}
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set net_pins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set net_pins([$net getName]) [lsort $pins]
}

# REPAIR
# The slow rounds repair slew and capacitance, edit the clock tree where asked
# and repair setup. Every round then repairs hold with a margin.
source $::env(PRE_GLOBAL_ROUTE_TCL)
log_cmd global_route -start_incremental
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

if {$::env(ECO_DESIGN)} {
  # With a slew margin for the scan enable nets that the route takes up again
  log_cmd repair_design -verbose -slew_margin $::env(ECO_SLEW_MARGIN)
  eco_report "after repair_design"
}
# New cells take the ECO variant's name (eco1, eco2, ...), so that a later
# pass names no cell that an earlier one made.
set eco_prefix [file tail [file dirname $::env(ECO_OUTPUT)]]
set ::clock_prefix ${eco_prefix}_clock
if {[env_var_exists_and_non_empty ECO_CLOCK] && $::env(ECO_CLOCK)} {
  source [file join $eco_dir eco_clock.tcl]
  eco_report "after the clock tree edits"
}

# The setup repair takes every failing endpoint, with a margin for the nets
# that it reroutes, whose parasitics it reads as estimates.
if {$::env(ECO_SETUP)} {
  log_cmd repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -verbose \
    -max_iterations $::env(ECO_SETUP_ITERATIONS)
  eco_report "after setup repair"
}

# PORT PATHS
# The hold repair stalls on paths from input ports, whose delays count from a
# register clock pin's arrival: it adds a buffer each iteration and never
# moves the slack, and it does not honour an iteration cap. Such ports get
# buffers here instead, one at a time behind the input buffer, until their
# paths meet their own margin.
set port_margin $::env(ECO_PORT_MARGIN)
# The fast round cannot see what a buffer costs at SS. So the slow round
# writes each input port's setup slack after its own padding, and a port gets
# no more buffers than keep that slack above the setup margin at
# ECO_PORT_BUFFER_SS_DELAY a buffer.
set setup_file [file join [file dirname $::env(ECO_OUTPUT)] eco_port_setup.txt]
set branch_file [file join [file dirname $::env(ECO_OUTPUT)] eco_branch_setup.txt]
set buffer_ss_delay $::env(ECO_PORT_BUFFER_SS_DELAY)
set setup_margin $::env(ECO_PORT_SETUP_MARGIN)
set port_setup [dict create]
set branch_setup [dict create]
if {$corner ne "slow"} {
  foreach {name path} [list ports $setup_file branches $branch_file] {
    if {![file exists $path]} {
      error "no setup slack of the $name from the slow round: $path"
    }
  }
  set file [open $setup_file]
  set port_setup [read $file]
  close $file
  set file [open $branch_file]
  set branch_setup [read $file]
  close $file
}
proc port_setup_slack {probe} {
  set worst 1e9
  foreach pin $probe {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
# A port's chain is its net and the output net of each single-load buffer
# behind it. The chain ends at a load that is not a buffer, or at a buffer
# whose output net has more than one load. The loads of that last net, the
# branch net, are the port's branches.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc port_chain {block name} {
  set net [[$block findBTerm $name] getNet]
  set chain [list $net]
  while {[llength [net_loads $net]] == 1} {
    set inst [[lindex [net_loads $net] 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
    if {[llength [net_loads $net]] != 1} {
      break
    }
    lappend chain $net
  }
  return [list $chain $net]
}
set port_buffers 0
set capped_ports {}
set port_added [dict create]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  set net [[$block findBTerm $name] getNet]
  if {$name in $clock_sources || $net eq "NULL"} {
    continue
  }
  set probe [lmap iterm [$net getITerms] {get_pins [$iterm getName]}]
  if {[llength $probe] == 0} {
    continue
  }
  if {[llength $probe] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    }
  }
  set net [$net getName]
  if {$corner eq "slow"} {
    set setup [port_setup_slack $probe]
  } elseif {[dict exists $port_setup $name]} {
    set setup [dict get $port_setup $name]
  } else {
    error "no setup slack of port $name from the slow round"
  }
  set allowed [expr {min($::env(ECO_PORT_BUFFERS), int(floor(($setup - $setup_margin) / $buffer_ss_delay)))}]
  for {set count 0} {$count < $::env(ECO_PORT_BUFFERS)} {incr count} {
    set slack [tcl::mathfunc::min {*}[lmap pin $probe {get_property $pin slack_min}]]
    if {$slack >= $port_margin} {
      break
    }
    if {$count >= $allowed} {
      puts [format "eco: %s hold left at %.1f ps, its setup slack at SS (%.1f ps) takes no more buffers" $name $slack $setup]
      lappend capped_ports $name
      break
    }
    insert_buffer -net $net -buffer_cell $::env(ECO_PORT_BUFFER) \
      -buffer_name ${eco_prefix}_hold_$port_buffers -net_name ${eco_prefix}_hold_net_$port_buffers
    incr port_buffers
  }
  if {$count > 0} {
    puts "eco: $name $count buffers, hold [format %.1f [tcl::mathfunc::min {*}[lmap pin $probe {get_property $pin slack_min}]]] ps"
  }
  dict set port_added $name $count
  if {$corner eq "slow"} {
    dict set port_setup $name [port_setup_slack $probe]
  } else {
    dict set port_setup $name [expr {$setup - $count * $buffer_ss_delay}]
  }
}
puts "eco: $port_buffers buffers on port paths"

# BRANCHES OF STOPPED PORTS
# A port's setup budget comes from its longest branch, so a port that the
# budget stops can still have a short branch that needs hold and has setup
# slack to spare. Such a branch gets buffers of its own in front of its load
# pin, by the port's rule and margin, with the branch pin's own setup slack
# at SS, which the slow round writes for the fast round.
set branch_buffers 0
foreach name $capped_ports {
  set branch_net [lindex [port_chain $block $name] 1]
  foreach iterm [net_loads $branch_net] {
    set pin_name [$iterm getName]
    set pin [get_pins $pin_name]
    if {$corner eq "slow"} {
      set setup [get_property $pin slack_max]
    } elseif {[dict exists $branch_setup $pin_name]} {
      set setup [expr {[dict get $branch_setup $pin_name] - [dict get $port_added $name] * $buffer_ss_delay}]
    } else {
      puts "eco: $name branch $pin_name has no setup slack from the slow round and takes no buffers"
      continue
    }
    if {![string is double -strict $setup]} {
      continue
    }
    set allowed [expr {min($::env(ECO_PORT_BUFFERS), int(floor(($setup - $setup_margin) / $buffer_ss_delay)))}]
    set count 0
    while {$count < $allowed} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $port_margin} {
        break
      }
      insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $::env(ECO_PORT_BUFFER) \
        -buffer_name ${eco_prefix}_branch_$branch_buffers -net_name ${eco_prefix}_branch_net_$branch_buffers
      incr branch_buffers
      incr count
    }
    puts [format "eco: %s branch %s %d buffers, hold %.1f ps, setup at SS %.1f ps before them" \
      $name $pin_name $count [get_property $pin slack_min] $setup]
  }
}
puts "eco: $branch_buffers buffers on branches of stopped ports"
if {$corner eq "slow"} {
  foreach name [dict keys $port_added] {
    foreach iterm [net_loads [lindex [port_chain $block $name] 1]] {
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $slack]} {
        dict set branch_setup [$iterm getName] $slack
      }
    }
  }
  set file [open $branch_file w]
  puts $file $branch_setup
  close $file
}

# A port that its setup budget stopped keeps its buffer chain out of the hold
# repair below, which cannot see SS in the fast round and would otherwise pad
# the port's own net ahead of every branch, the long one too.
set port_chain_nets {}
foreach name $capped_ports {
  lappend port_chain_nets {*}[lindex [port_chain $block $name] 0]
}
foreach net $port_chain_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $port_chain_nets] nets of [llength $capped_ports] ports kept from the hold repair"
set file [open $setup_file w]
puts $file $port_setup
close $file

# HOLD REPAIR IN STEPS
# The hold repair also stalls on a few register paths, on which it adds a
# buffer each iteration without moving the slack. It runs in steps of a small
# share of buffers. A step that ends below its buffer cap has repaired every
# endpoint it could, and three steps that leave the worst hold slack where it
# was count as a stall.
set hold_margin $::env(ECO_HOLD_MARGIN)
set best [sta::worst_slack -min]
set flat_steps 0
for {set step 1} {$step <= $::env(ECO_HOLD_STEPS)} {incr step} {
  # The buffer cap ends a step with an error (RSZ-0060).
  set capped [catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $::env(ECO_HOLD_STEP_PERCENT)} message]
  if {$capped} {
    puts "eco: hold step $step ended: $message"
  }
  set worst [sta::worst_slack -min]
  eco_report "after hold step $step"
  if {$worst >= $best + 0.1} {
    set best $worst
    set flat_steps 0
  } else {
    incr flat_steps
  }
  if {!$capped || $worst >= $hold_margin || $flat_steps >= 3} {
    break
  }
}

foreach net $port_chain_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move. A
# larger clock gate can find no gap in the rows of a bank buffer (DPL-0036),
# so unchanged cells within a window of a new or resized cell are left free,
# and the window widens after each failure.
set grown {}
set bins [dict create]
set bin_size [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {![info exists placed($name)] || [lindex $placed($name) 0] ne [[$inst getMaster] getName]} {
    lappend grown [$inst getBBox]
  } else {
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $bin_size}] [expr {[$box yMin] / $bin_size}]" $inst
  }
}
set legal 0
foreach window $::env(ECO_LEGAL_WINDOWS) {
  set reach [expr {round($window * [$block getDbUnitsPerMicron])}]
  set free [dict create]
  foreach box $grown {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin_size - 1}]} {$bx <= $x1 / $bin_size} {incr bx} {
      for {set by [expr {$y0 / $bin_size - 1}]} {$by <= $y1 / $bin_size} {incr by} {
        if {![dict exists $bins "$bx $by"]} {
          continue
        }
        foreach inst [dict get $bins "$bx $by"] {
          set other [$inst getBBox]
          if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
            dict set free [$inst getName] 1
          }
        }
      }
    }
  }
  set locked {}
  dict for {key members} $bins {
    foreach inst $members {
      if {![dict exists $free [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  puts "eco: legalizing [llength $grown] new or resized cells with [dict size $free] cells free within $window um"
  set failed [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    set legal 1
    break
  }
  puts "eco: legalization within $window um failed: $message"
}
if {!$legal} {
  error "legalization failed in every window"
}
check_placement -verbose

# STALE WIRES
# A net is routed again when its pins changed or any of its cells is new,
# resized or moved. Its old wire is removed, so that the router takes the
# net from the incremental global route.
# With ECO_REROUTE_NEIGHBOURS, the nets on the pins of every cell within one
# site of a changed cell are routed again too. It is off, because the
# DRT-1231 stops come on scan enable pins whose cells need not have a new
# neighbour.
# With ECO_REROUTE_SCAN_ENABLE, every net on a scan flop's SE pin is routed
# again as well, because the router can stop with DRT-1231 on such a pin when
# its net keeps its wire and is torn up in a later pass of the router.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]
      || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set probes {}
foreach inst $changed {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $site_width}]
  set x1 [expr {[$box xMax] + $site_width}]
  lappend probes [list $x0 [$box yMin] $x1 [$box yMax] [$inst getName]]
}
set neighbour_nets [dict create]
if {[llength $changed] > 0 && $::env(ECO_REROUTE_NEIGHBOURS)} {
  # Rows are searched through a sorted list of cells, one list a row.
  array set row_cells {}
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]]} {
      continue
    }
    lappend row_cells([[$inst getBBox] yMin]) [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
  foreach y [array names row_cells] {
    set row_cells($y) [lsort -integer -index 0 $row_cells($y)]
  }
  foreach probe $probes {
    lassign $probe x0 y0 x1 y1 name
    if {![info exists row_cells($y0)]} {
      continue
    }
    foreach entry $row_cells($y0) {
      lassign $entry left right other
      if {$left > $x1} {
        break
      }
      if {$right < $x0 || [$other getName] eq $name} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set neighbour_nets [$net getName] 1
        }
      }
    }
  }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $neighbour_nets] nets on the pins of their neighbours"

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  set stale 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    lappend pins "$name/[[$iterm getMTerm] getName]"
    if {$::env(ECO_REROUTE_SCAN_ENABLE) && [[$iterm getMTerm] getName] eq "SE"
        && [string match SDF* [[$inst getMaster] getName]]} {
      set stale 1
    }
    if {![info exists placed($name)]
        || $placed($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      set stale 1
    }
  }
  set name [$net getName]
  if {!$stale && (![info exists net_pins($name)] || $net_pins($name) ne [lsort $pins])} {
    set stale 1
  }
  if {[dict exists $neighbour_nets $name]} {
    set stale 1
  }
  if {$stale && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"

log_cmd global_route -end_incremental
eco_report "after legalization ($corner, parasitics of the changed nets estimated)"

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
