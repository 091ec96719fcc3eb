# Top clock tree

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
source_step_tcl PRE CTS
repair_clock_inverters

# Build the register tree
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis {*}$::env(CTS_ARGS)
estimate_parasitics -placement

# Legalize the tree
# The tree builder puts the leaf of the vertical channel's registers over
# walker 0, about 90 um from the nearest row, so the displacement limit is
# raised above the flow's default of 500 sites and 100 rows.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {4000 500}
check_placement -verbose
estimate_parasitics -placement

source_step_tcl POST CTS
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
