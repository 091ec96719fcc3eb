# Walker placement repair

source $::env(PROJECT_DIR)/flow/common/stage_report.tcl

# Repair setup on the legal placement
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup
detailed_placement
optimize_mirroring
utl::info FLW 931 "place: [check_placement -verbose] placement violations after repair"
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/stage_end.tcl
