# ASAP7 settings for every block

# Platform and corners
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM views
export ADDITIONAL_LEFS += $(foreach ram,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS += $(foreach ram,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Leave adders to ABC
# The kit's full and half adder cells take about 200 ps each at SS, and the
# stock map chains them through the child offsets of the walker.
export ADDER_MAP_FILE =
