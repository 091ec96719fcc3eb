# OpenROAD flow runs

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD = $(CURDIR)/build/flow
OPENROAD = openroad -no_init -threads $(FLOW_THREADS) -exit

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and synthesis maps in RVT alone.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_L *_ASAP7_75t_SL

# Run one ORFS step of a block: $(call orfs,BLOCK,STEP,DONT_USE)
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(or $(3),$(FLOW_DONT_USE))' $(2)

# Rewrite a stamp only when the content of its inputs changes: $(call stamp,FILE,INPUTS)
stamp = mkdir -p $(dir $(1)) && cat $(2) | sha256sum > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; \
  else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi

.PHONY: FORCE
FORCE:
