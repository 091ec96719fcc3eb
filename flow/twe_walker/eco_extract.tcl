# Walker parasitics for the timing ECO

# Extract in a session of its own
# Extraction splits the routed wires of the database it runs on, and the
# GDS writer then dropped 12 short M2 segments, so the ECO reads the
# parasitics from a file and leaves the wires of its database untouched.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco.spef
