source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOW_ODB)] 2_floorplan.sdc

# PORT BUFFERS
# The flow buffers the ports before the chains are stitched, and never the
# clock inputs, so each scan input and PLL clock gets its buffer here, beside
# its pin. The PLL buffers are SLVT and join the mux cells' group, which the
# tree step holds at the notch corner.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffers {pll_a BUFx4f_ASAP7_75t_SL u_clock.pll_a_buffer pll_b BUFx4f_ASAP7_75t_SL u_clock.pll_b_buffer}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend port_buffers "scan_in\[$chain\]" BUFx2_ASAP7_75t_L scan_in_buffer_$chain
}
foreach {port cell name} $port_buffers {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    error "port $port drives nothing"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] -buffer_name $name
}
puts "port buffers: [expr {[llength $port_buffers] / 3}] inserted"

# The scan outputs take the last flop of their chain, which also drives its
# own logic, so each gets a buffer of its own in front of the port.
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [get_ports "scan_out\[$chain\]"]
  set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $port -buffer_name scan_out_buffer_$chain \
    -location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}

# ELECTRICAL REPAIR
# scan_en and the wide enables are buffered on the global placement, so that
# the database that CI holds to the utilization target carries the buffers.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# LEGALIZATION
# Repair buffers land at Steiner points, some in halos and the notch, so the
# database is legalized before the checks read it.
detailed_placement
check_placement

orfs_write_db $::env(FLOW_ODB)
