# SRAM CLOCK PINS
# The tree builder gives macro clock pins a tree of their own, which clocked
# SRAMs well ahead of their registers. Their pins come off the clock nets here
# and join the register tree after it is built (post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "sram clock pins off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 16} {
  error "expected 16 SRAM clock pins, found [llength $::sram_clock_pins]"
}
