# Walker scan chains

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

# Stitch the chains by location
source $::env(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Legalize the port buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/common/stage_end.tcl
orfs_write_db $::env(RESULTS_DIR)/3_6_scan.odb
