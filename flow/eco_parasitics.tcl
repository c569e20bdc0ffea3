# PARASITICS OF CHANGED NETS
# An ECO round reads the extraction of the routed database. The nets that a
# round adds, and those whose pins it changes, have no wire in that file, so
# the round timed them with their pin loads alone: on run eco-3 the fast
# round read +5.3 ps of hold at FF where sign-off then read -22.3 ps, into
# the record FIFO's SRAM write data behind clock delay buffers that the slow
# round had added. This proc writes the database's connectivity, has OpenROAD
# estimate every net from placement, and reads the extraction again with the
# estimate in place of each net that the extraction does not describe as it
# now is (flow/spef_merge.py). The estimates also make the repairs that
# follow estimate each net that they add or change, while the nets that they
# leave keep their extracted parasitics (seen on a test database: an
# extracted net kept its wire capacitance through repair_design and both
# timing repairs, and the new hold buffers' nets were annotated).
proc eco_annotate_changed {base folder corner merge} {
  set block [ord::get_db_block]
  file mkdir $folder
  set file [open $folder/nets.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    puts $file "[$net getName] [join $pins]"
  }
  close $file
  log_cmd estimate_parasitics -placement -spef_file $folder/estimate.spef
  puts [exec python3 $merge $base $folder/estimate.spef $folder/nets.txt $folder/merged.spef]
  log_cmd read_spef -corner $corner $folder/merged.spef
}
