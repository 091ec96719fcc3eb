# Walker placement repair

# Report the legal placement before repair
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl

# Repair setup on the legal placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/stage_end.tcl
