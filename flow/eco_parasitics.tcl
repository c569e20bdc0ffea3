# PARASITICS OF CHANGED NETS
# An ECO round reads the extraction of the routed database. The nets that an
# earlier round added, and those whose pins it changed, have no wire in that
# file, and timed on their pin loads alone they can read hold met at FF
# behind new clock delay buffers where sign-off reads it missed. This proc
# writes the database's connectivity, has a session of its own estimate every
# net of the round's input database from placement (flow/eco_estimate.tcl),
# and reads the extraction again with the estimate in place of each net that
# the extraction does not describe as it now is (flow/spef_merge.py). Nets
# that this round adds or changes are still timed without a wire.
proc eco_annotate_changed {base folder corner dir} {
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
  set ::env(ECO_ESTIMATE_ODB) $::env(ECO_INPUT)
  set ::env(ECO_ESTIMATE_SPEF) $folder/estimate.spef
  puts "eco: estimating the input database's nets in a session of its own"
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 [file join $dir eco_estimate.tcl] > $folder/estimate.log 2>@1
  puts [exec python3 [file join $dir spef_merge.py] $base $folder/estimate.spef $folder/nets.txt $folder/merged.spef]
  log_cmd read_spef -corner $corner $folder/merged.spef
}
