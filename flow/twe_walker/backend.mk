# Walker clock tree and routing settings

# Clock tree
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/cts_post.tcl
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/twe_walker.sdc
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
export MACRO_CLOCK_PIN = clk
export CLOCK_LEAF_SLEW = 60

# Global route
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/grt_post.tcl

# Fill without decaps, which can break spacing to routed wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R
