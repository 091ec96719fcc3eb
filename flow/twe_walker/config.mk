# Walker partition settings

export DESIGN_NAME = twe_walker
WALKER_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export PROJECT_DIR := $(abspath $(WALKER_DIR)/../..)
SRAM_MACROS = fakeram_256x64
include $(PROJECT_DIR)/flow/common/asap7.mk

# Sources
include $(PROJECT_DIR)/flow/twe_walker/sources.mk
export VERILOG_FILES = $(WALKER_RTL)
export SDC_FILE = $(PROJECT_DIR)/constraints/twe_walker.sdc

# Synthesis
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/common/map_arrays.tcl

# Outline
export DIE_AREA = 0 0 176.526 126.09
export CORE_AREA = 1.08 1.08 175.446 125.01

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/dont_use.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/twe_walker/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/twe_walker/macros.tcl
export NODE_BANKS = *node*u_macro
export FEATURE_BANKS = *feat*u_macro
export MACRO_HALO = 2.16
export PAIR_CHANNEL = 12.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export PDN_TCL = $(PROJECT_DIR)/flow/twe_walker/pdn.tcl
export BANK_CHANNEL_MAX = 15.0
export POST_PDN_TCL = $(PROJECT_DIR)/flow/common/stage_end.tcl

# Repair
# Slew and load are repaired to 80% of their limits. Repaired on estimated
# wires, 19 scan enable pins came out of routing at 337 ps against 320 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/stage_end.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/stage_end.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/twe_walker/place.tcl

# Routing
export MAX_ROUTING_LAYER = M6

include $(PROJECT_DIR)/flow/twe_walker/backend.mk
