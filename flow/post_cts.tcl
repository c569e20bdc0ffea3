# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside the pin, driven from the
# input of the nearest register leaf that grew from the pin's own clock net,
# so the SRAM is clocked like that leaf's registers. Only buffers may stand
# between the leaf and that net, so no SRAM lands behind a clock gate.
proc tree_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend leaves [list [[tree_source $net] getName] [$driver getInst]]
        break
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaves [register_leaves]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin source
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf root driver
    if {$root ne $source} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under $source for $inst_name/$pin"
  }
  set branch [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$index"]
  set net [odb::dbNet_create $block "sram_clknet_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram clock %s/%s by %s from %s, %.1f um from the leaf" $inst_name $pin [$buffer getName] \
    [$branch getName] [expr {$best_distance / double($units)}]]
  incr index
}
global_connect

# LEGALIZATION
# The SRAM clock buffers stand on the macro pins until here. Timing is
# repaired in fresh sessions after this step (cts_repair.tcl): read again in
# the tree's own session, the flow SDC gave every scan enable pin a 5 to 7 ns
# miss, which a fresh session on the same database did not show.
detailed_placement
check_placement -verbose
