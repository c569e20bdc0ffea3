set mode $::env(CLOCK_MODE)
set database $::env(CLOCK_ODB)
set constraints $::env(CLOCK_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7
set core_clock [dict get {full pll_a half pll_b} $mode]
set failures 0

proc check {name value limit passed} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "CHECK %s %s %s %s" $name $value $limit [expr {$passed ? "pass" : "FAIL"}]]
}

proc stop {message} {
  global mode
  puts "clock: $message"
  check clock_$mode 0 1 0
  exit 1
}

foreach path [list $database $constraints] {
  if {![file exists $path]} {
    stop "$path is missing"
  }
}

# SS LIBRARIES
foreach vt {LVT RVT SLVT} {
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz \
               $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  if {[llength $files] != 5} {
    stop "SS libraries of $vt incomplete: [llength $files] of 5"
  }
  foreach file $files {
    read_liberty $file
  }
}
# The SRAM views are typical only, as in the flow.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# DESIGN AND PARASITICS
read_db $database
read_sdc $constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock: parasitics from $::env(CLOCK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement, clock wires on M5"
}
set_propagated_clock [all_clocks]

# ARRIVALS AT THE REGISTERS
# The mux's own synchronizer flops sit on the raw PLL clocks, ahead of the root, and are left out.
# Each figure uses the late arrival of the rising edge, so the derate is the same on both ends of the skew.
proc measure {clock domain insertion_limit skew_limit} {
  global mode
  set early 1e9
  set late -1e9
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    set name [get_full_name $pin]
    if {[string match "u_clock.*" $name] || [string match "u_clock/*" $name]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    incr count
  }
  puts [format "clock: %s %s, %d register clock pins, arrival %.1f to %.1f ps" $mode $domain $count $early $late]
  if {$count == 0} {
    check clock_${mode}_${domain}_sinks 0 1 0
    return
  }
  check clock_${mode}_${domain}_insertion_ps [format %.1f $late] $insertion_limit [expr {$late <= $insertion_limit}]
  check clock_${mode}_${domain}_skew_ps [format %.1f [expr {$late - $early}]] $skew_limit \
    [expr {$late - $early <= $skew_limit}]
}

measure $core_clock core 380 80
measure trc_clk trace 350 80
report_clock_latency -clocks [list $core_clock trc_clk]
check clock_$mode [expr {$failures == 0}] 1 [expr {$failures == 0}]
exit [expr {$failures == 0 ? 0 : 1}]
