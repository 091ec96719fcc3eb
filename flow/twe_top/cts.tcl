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

# Buffer the long leaf wires
# The tree builder left leaves of 30 registers spread over 80 to 120 um,
# whose far pins broke the 60 ps clock slew limit.
repair_clock_nets -max_wire_length $::env(CLOCK_MAX_WIRE)
estimate_parasitics -placement

# Legalize the tree
# The tree builder can leave a buffer over a walker, up to 90 um from the
# nearest row, where the flow's limit of 27 um fails, so the limit here is
# 100 um.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

source_step_tcl POST CTS
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
