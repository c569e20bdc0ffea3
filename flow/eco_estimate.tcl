# PLACEMENT ESTIMATES
# A session of its own, because estimating inside the ECO session makes its
# repair_design stop (EST-0104) once the incremental global route has started.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ESTIMATE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(RCA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(ECO_ESTIMATE_SPEF)
