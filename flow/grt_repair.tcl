source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] grt_session.tcl]
grt_load

# SETUP REPAIR
set start [clock seconds]
repair_timing_helper -setup -setup_margin $::env(RCA_GRT_SETUP_MARGIN) -repair_tns 100
puts "setup repair took [expr {[clock seconds] - $start}] seconds"

# The moved and resized cells are legalized, and their nets routed again.
global_route -start_incremental
grt_write congestion_post_setup_repair.rpt
