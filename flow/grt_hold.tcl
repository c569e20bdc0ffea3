source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] grt_session.tcl]
grt_load

# HOLD ON THE GLOBAL ROUTE
# The core tree changes on the global route (grt_clock.tcl), after the tree
# stage's hold repair, so hold is repaired again here with the fast corner
# alone, as in the tree stage (hold_steps.tcl). The legalizer is set up
# first; the placement is legal, so nothing moves.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_route -start_incremental
source [file join [file dirname [file normalize [info script]]] hold_steps.tcl]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

grt_write congestion_post_hold_repair.rpt
