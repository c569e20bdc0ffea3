source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(FLOW_ODB)] 2_floorplan.sdc

# ELECTRICAL REPAIR
# scan_en and the wide enables are buffered on the global placement, so that
# the database that CI holds to the utilization target carries the buffers.
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# LEGALIZATION
# Repair buffers land at Steiner points, some in halos and the notch, so the
# database is legalized before the checks read it.
detailed_placement
check_placement

orfs_write_db $::env(FLOW_ODB)
