source $::env(SCRIPTS_DIR)/util.tcl

# Timing views are written one mode and one corner a session. With several
# corners loaded the fast view takes the slow clock-to-output and hides hold
# misses at the top.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)

set mode $::env(HANDOFF_MODE)
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)

# PARASITICS
# Read ahead of the SDC, whose port delays count from the mean clock arrival.
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The mode's sign-off SDC, read with the tree built and without driving
# cells, which write_timing_model would count into every input arc.
set ::clock_tree_built 1
set ::rca_no_driving_cells 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name rca_${mode}_${corner} -cell_name rca $out/rca_${mode}_${corner}.lib
write_sdc -no_timestamp $out/rca_${mode}.sdc

# PHYSICAL VIEWS
# Once per run, with the full mode.
if {$mode eq "full" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/rca.abstract.lef
  write_verilog $out/rca.v

  # The notch is the die's only placement blockage.
  set blockages [[ord::get_db_block] getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the notch as the one placement blockage, found [llength $blockages]"
  }
  set box [[lindex $blockages 0] getBBox]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set file [open $out/rca.notch w]
  puts $file [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]
  close $file
}
