# Placement estimates of every net of ECO_ESTIMATE_ODB, written as SPEF to
# ECO_ESTIMATE_SPEF. Run by flow/eco_parasitics.tcl as a session of its own,
# with the ECO session's environment: estimating inside the ECO session
# itself made its repair_design stop (EST-0104) after the incremental global
# route had started.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ESTIMATE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RCA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(ECO_ESTIMATE_SPEF)
