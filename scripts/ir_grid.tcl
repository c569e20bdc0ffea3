# Static drop of the supply grid on a placed database, for comparing grids.
# Run through ORFS's run target with one corner loaded:
#   IR_PITCH=<um> (M8 and M9 strap pitch; empty keeps the database's grid)
#   IR_OUT=<folder> (voltage files and the summary line)
# The grid is rebuilt from flow/pdn.tcl with its M8 and M9 pitch replaced, so
# the two grids differ in that pitch alone. OpenROAD's analysis takes the
# cells' power from default activities, so its figures compare grids and are
# not the sign-off drop.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FLOW_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 0
read_sdc $::env(RCA_FLOW_SDC)
set out $::env(IR_OUT)
file mkdir $out
if {$::env(IR_PITCH) ne ""} {
  set text [read [set f [open $::env(PDN_TCL)]]][close $f]
  set count [regsub -all {(-layer M[89] -width 1\.6 -spacing 1\.6 -pitch) [0-9.]+} $text "\\1 $::env(IR_PITCH)" text]
  if {$count != 2} {
    error "ir_grid: expected 2 M8/M9 stripe lines in $::env(PDN_TCL), found $count"
  }
  set tmp $out/pdn.tcl
  set f [open $tmp w]; puts $f $text; close $f
  pdngen -ripup
  pdngen -reset
  source $tmp
  pdngen
}
set_power_activity -input -activity 0.2
# VDD alone: the sign-off drop's worst point is on VDD, and OpenROAD's
# connectivity check stops VSS (PSM-0069) at six tap and edge cells on the
# row edge under the notch, whose rail pieces it finds unconnected.
analyze_power_grid -net VDD -voltage_file $out/VDD.voltage.csv -source_type FULL
