source $::env(SCRIPTS_DIR)/load.tcl
log_cmd read_db $::env(ECO_INPUT)

# TRUNK RULE ON THE VERTICAL LAYERS
# The core trunk runs horizontally on M6, and the router steps it between
# tracks with short vertical pieces on M5 and M7. The deck bars a short piece
# whose width is an even multiple of the layer's minimum (M5.W.3, M7.W.3) and
# any bend (M5.AUX.3, M7.AUX.3), and the rule's double width gives both. M5
# and M7 take the minimum width, M6 keeps twice the width for the long runs,
# and the nets under the rule lose their wires, so that the pass's route
# takes them up again from their guides.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set narrowed 0
if {$trunk_rule ne "NULL"} {
  foreach name {M5 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      puts "eco trunk: $name width [$layer_rule getWidth] to [$layer getWidth], spacing [$layer_rule getSpacing]"
      $layer_rule setWidth [$layer getWidth]
      incr narrowed
    }
  }
}
if {$narrowed > 0} {
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco trunk: [$net getName] routed again"
    }
  }
}
write_db $::env(ECO_OUTPUT)
