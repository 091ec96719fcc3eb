# Top back-end settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Scan
export SCAN_LOCKUP_LATCH = DLLx1_ASAP7_75t_R

# Clock tree
# The tree builder clocks the top's registers alone, and cts_post.tcl then
# builds the trunk and the walker branches and balances them.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/twe_top/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/twe_top/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# The tree builder takes the clock gates for macros and clustered them up to
# 353 um apart, which made the gated branches 350 ps long and delayed every
# other register to match. They are clustered like the registers instead.
# The arguments replace the flow's own.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 40 \
  -macro_clustering_max_diameter 40 -macro_clustering_size 8 -buf_list $(CTS_BUF_LIST)
export SKIP_CTS_REPAIR_TIMING = 1
# Leaf nets over 50 um of wire gave clock edges of 60 to 80 ps at TT on the
# routed top, and those within 50 um at most 41 ps.
export CLOCK_MAX_WIRE = 50
# The routed top read setup 38 ps below the global route's estimate on paths
# through the crossing repeaters, so repair after the tree and after global
# routing aims that far above zero.
export SETUP_SLACK_MARGIN = 20
# The clock step's estimate read hold within 15.4 ps of sign-off for 99% of
# the endpoints within 50 ps on the previous routed top (make
# top-hold-estimate). A margin of 25 ps, the worst endpoint's figure, ran the
# clock step out of hold buffers (RSZ-0060 after 5,423), so the worst paths,
# those between the clocks, get their own room in the flow's constraints.
export HOLD_SLACK_MARGIN = 15
export MACRO_CLOCK_PIN = clk
export TRUNK_BUFFER = BUFx12_ASAP7_75t_SL
export TRUNK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export TRUNK_STAGES = 3
export TRUNK_EAST_STAGES = 3
export TRUNK_PIN_GAP = 3.0
export TRUNK_TOLERANCE = 6.0
export TRUNK_REGISTER_SPAN = 40.0
export TRUNK_TRIM_LOADS = 8
export TRUNK_TRIM_ROUNDS = 3
export TRUNK_DELAY_SPAN = 25.0
export WALKER_CLOCK_SPAN = $(TOP_WALKER_VIEWS)/twe_walker_clock_span.txt

# Routing
# Sign-off read slews up to 2% over the limit on nets that repair had left
# just below it, so repair after global routing aims 10% below it.
export SLEW_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/grt_post.tcl

# Fill without decaps, which can break spacing to routed wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# Final report and GDS
# M8 and M9 have no resistance in the platform, which stops the drop
# analysis of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/twe_top/final_pre.tcl
ifneq ($(wildcard $(TOP_WALKER_VIEWS)/twe_walker.gds),)
export ADDITIONAL_GDS += $(TOP_WALKER_VIEWS)/twe_walker.gds
else
export GDS_ALLOW_EMPTY = fakeram.*|twe_walker
endif
