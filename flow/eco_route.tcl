source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ECO_INPUT)

# PINS WITHOUT ACCESS
# The router can stop with DRT-1231 on a pin that new neighbours left without
# an access point, on a net that the repair did not touch. The pins of such a
# stop are listed in ECO_PINS, and their nets are routed again.
set block [ord::get_db_block]
if {[file exists $::env(ECO_PINS)]} {
  set file [open $::env(ECO_PINS)]
  foreach pin [split [string trim [read $file]] "\n"] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] routed again for $pin"
  }
  close $file
}

# TRUNK RULE ON M5
# The tree stage gives the core trunk (rule clock_trunk, flow/clock_trunk.tcl)
# twice the minimum width on M5 to M7. The deck bars an M5 width that is an
# even multiple of the minimum (M5.W.3) and any bend in an M5 shape
# (M5.AUX.3), and the router bends the wide shape where it joins the trunk's
# M4 and M6 tracks through M5. So the rule takes the minimum width on M5 and
# keeps twice the spacing, like the CTS_NDR rules of the tree's own nets, and
# every net under the rule is routed again from its guides. A rule that
# already has the minimum width on M5 is left as it is.
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  set m5_rule [$trunk_rule getLayerRule $m5]
  if {$m5_rule ne "NULL" && [$m5_rule getWidth] != [$m5 getWidth]} {
    puts "eco: trunk rule on M5 from width [$m5_rule getWidth] to [$m5 getWidth], spacing [$m5_rule getSpacing]"
    $m5_rule setWidth [$m5 getWidth]
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: [$net getName] routed again under the narrowed trunk rule"
      }
    }
  }
}

# GUIDES
# Only nets without a wire are routed, from the guides of the incremental
# global route, which the repair session wrote into the database.
set open_nets 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open_nets
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco: $open_nets nets to route, [llength $unguided] without guides"
if {[llength $unguided] > 0} {
  error "nets without guides: [lrange $unguided 0 9]"
}

# DETAILED ROUTE
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set stem [file rootname $::env(ECO_OUTPUT)]
log_cmd detailed_route -output_drc $stem.drc.rpt -verbose 1 {*}$arguments
check_antennas -report_file $stem.antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# FILL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(ECO_OUTPUT)
