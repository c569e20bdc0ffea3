set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MUX CELLS
# The RTL instantiates the mux in RVT at the smallest gate size. The path from
# the PLL pins to the core root gets the SLVT cells here, and the cells are held
# at the notch corner, because the tree builder otherwise moves the root gate to
# the middle of its sinks and leaves the PLL gates driving that wire.
foreach {name master} $::env(RCA_MUX_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "mux cell $name not found"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match u_clock.* [$inst getName]] || [string match u_trc_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# GATE SPLITTING
# Each core clock gate is cloned until it drives at most RCA_GATE_SINKS
# registers within RCA_GATE_SPAN (half perimeter), and the clone sits among
# them. The gate is then the leaf driver of its group, so gated and ungated
# registers see the same number of stages and the tree builder has no gated
# subtrees of different depth to balance with delay buffers.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $dx + $dy <= $span)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
  set cut [expr {int(ceil($groups / 2.0)) * $limit}]
  if {$cut >= [llength $sinks]} {
    set cut [expr {[llength $sinks] / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
            [split_sinks [lrange $sorted $cut end] $limit $span]]
}

set limit $::env(RCA_GATE_SINKS)
set span [expr {$::env(RCA_GATE_SPAN) * $units}]
set gate_master [[ord::get_db] findMaster $::env(RCA_GATE_CELL)]
set core_net [[[$block findInst u_clock.u_root] findITerm Y] getNet]
set gated_nets {}
set split 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] ne $core_net} {
    continue
  }
  $inst swapMaster $gate_master
  set net [[$inst findITerm GCLK] getNet]
  lappend gated_nets [$net getName]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_sinks $sinks $limit $span]
  if {[llength $groups] == 1} {
    continue
  }
  incr split
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master "clkgate_split_$clones"]
    set clone_net [odb::dbNet_create $block "clkgate_split_net_$clones"]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    lappend gated_nets [$clone_net getName]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $clone_net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "gate splitting: $split of [llength $gated_nets] core gates split, $clones clones"

# LARGE GATES
# An ICGx2 driving 16 registers gave up to 68 ps of clock slew at TT on the
# routed database of run final-1, over the 60 ps limit, so gates with more
# than RCA_GATE_LARGE_SINKS registers take the next size.
set large_master [[ord::get_db] findMaster $::env(RCA_GATE_LARGE_CELL)]
set large 0
foreach name $gated_nets {
  set net [$block findNet $name]
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {$loads > $::env(RCA_GATE_LARGE_SINKS)} {
    [[$net getFirstOutput] getInst] swapMaster $large_master
    incr large
  }
}
puts "gate sizing: $large gates with more than $::env(RCA_GATE_LARGE_SINKS) registers take $::env(RCA_GATE_LARGE_CELL)"
detailed_placement
check_placement -verbose

# TREE BUILDER
# The builder stays off the PLL nets, which run a few microns from the pins
# through their buffers to the mux gates, and off the gated nets, which the
# gates drive directly.
# It warns once for each skipped net. Gates and SRAM clock pins are sinks of a
# tree of their own, which is balanced against the ungated registers,
# and a gate's clock pin loads about four registers' worth, so that tree's
# leaf clusters are smaller than those of the registers.
suppress_message CTS 44
set pll_nets {}
foreach port {pll_a pll_b} {
  set net [[$block findBTerm $port] getNet]
  lappend pll_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {[string match u_clock.${port}_buffer* [[$iterm getInst] getName]]} {
      lappend pll_nets [[[[$iterm getInst] findITerm Y] getNet] getName]
    }
  }
}
if {[llength $pll_nets] != 4} {
  error "PLL buffers not found: $pll_nets"
}
set_cts_config -skip_nets [concat $pll_nets $gated_nets] \
  -macro_clustering_size $::env(RCA_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(RCA_GATE_CLUSTER_DIAMETER)
