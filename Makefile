# Walrus-TWE build

PROJECT_DIR := $(CURDIR)
.DEFAULT_GOAL := ci

-include model/model.mk tb/tb.mk
include flow/common/orfs.mk
include flow/twe_walker/sources.mk
-include flow/twe_top/top.mk scripts/scripts.mk

# Walker stage inputs
WALKER = $(FLOW_BUILD)/twe_walker
WALKER_RESULTS = $(WALKER)/results/asap7/twe_walker/base
WALKER_LOGS = $(WALKER)/logs/asap7/twe_walker/base
WALKER_STAMPS = $(WALKER)/stamps
WALKER_SETTINGS = flow/common/orfs.mk flow/common/asap7.mk flow/twe_walker/config.mk flow/twe_walker/sources.mk
WALKER_SYNTH_INPUTS = $(WALKER_SETTINGS) $(WALKER_RTL) constraints/twe_walker.sdc
WALKER_FLOORPLAN_INPUTS = $(WALKER_STAMPS)/synth.sha flow/common/dont_use.tcl flow/common/scan_swap.tcl \
  flow/common/stage_report.tcl flow/twe_walker/pins.tcl flow/twe_walker/macros.tcl flow/twe_walker/pdn.tcl
WALKER_GLOBAL_PLACE_INPUTS = $(WALKER_STAMPS)/floorplan.sha
WALKER_PLACE_INPUTS = $(WALKER_STAMPS)/global_place.sha flow/twe_walker/place.tcl

.PHONY: walker-synth walker-floorplan walker-global-place walker-place walker-report
walker-synth: $(WALKER_RESULTS)/1_synth.odb
walker-floorplan: $(WALKER_RESULTS)/2_floorplan.odb
walker-global-place: $(WALKER_RESULTS)/3_3_place_gp.odb
walker-place: $(WALKER_RESULTS)/3_place.odb

# Content stamps
$(WALKER_STAMPS)/synth.sha: FORCE
	@$(call stamp,$@,$(WALKER_SYNTH_INPUTS))
$(WALKER_STAMPS)/floorplan.sha: $(WALKER_STAMPS)/synth.sha FORCE
	@$(call stamp,$@,$(WALKER_FLOORPLAN_INPUTS))
$(WALKER_STAMPS)/global_place.sha: $(WALKER_STAMPS)/floorplan.sha FORCE
	@$(call stamp,$@,$(WALKER_GLOBAL_PLACE_INPUTS))
$(WALKER_STAMPS)/place.sha: $(WALKER_STAMPS)/global_place.sha FORCE
	@$(call stamp,$@,$(WALKER_PLACE_INPUTS))

# Walker synthesis
$(WALKER_RESULTS)/1_synth.odb: $(WALKER_STAMPS)/synth.sha
	@echo "twe_walker: synthesis"
	$(call orfs,twe_walker,do-yosys-canonicalize,$(SYNTH_DONT_USE))
	$(call orfs,twe_walker,do-yosys,$(SYNTH_DONT_USE))
	$(call orfs,twe_walker,do-1_synth,$(SYNTH_DONT_USE))

# Walker floorplan, macros, taps and grid
$(WALKER_RESULTS)/2_floorplan.odb: $(WALKER_STAMPS)/floorplan.sha | $(WALKER_RESULTS)/1_synth.odb
	@echo "twe_walker: floorplan"
	$(call orfs,twe_walker,do-floorplan)

# Walker global placement
$(WALKER_RESULTS)/3_3_place_gp.odb: $(WALKER_STAMPS)/global_place.sha | $(WALKER_RESULTS)/2_floorplan.odb
	@echo "twe_walker: global placement"
	$(call orfs,twe_walker,do-3_1_place_gp_skip_io)
	$(call orfs,twe_walker,do-3_2_place_iop)
	$(call orfs,twe_walker,do-3_3_place_gp)

# Walker resizing, detailed placement and setup repair
$(WALKER_RESULTS)/3_place.odb: $(WALKER_STAMPS)/place.sha | $(WALKER_RESULTS)/3_3_place_gp.odb
	@echo "twe_walker: detailed placement"
	$(call orfs,twe_walker,do-3_4_place_resized)
	$(call orfs,twe_walker,do-3_5_place_dp)
	$(call orfs,twe_walker,do-3_place)
	$(call orfs,twe_walker,do-3_place.sdc)

# Print the summary of each stage from its log
walker-report:
	@for step in 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp; do \
	  echo "$$step"; grep -h "^STAGE\|^Elapsed" $(WALKER_LOGS)/$$step.log; done

# Walker checks
WALKER_CHECK = CHECK_CONFIG=flow/twe_walker/config.mk $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: ci-walker check-floorplan check-floorplan-negative check-floorplan-negative-gp walker-picture
ci-walker: $(WALKER_RESULTS)/3_3_place_gp.odb
	@echo "twe_walker: constraint and supply checks at global placement"
	$(call orfs,twe_walker,run RUN_SCRIPT=$(CURDIR)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check CHECK_ODB=3_3_place_gp.odb)
	@echo "twe_walker: floorplan check at global placement"
	CHECK_ODB=$< $(WALKER_CHECK)

check-floorplan: $(WALKER_RESULTS)/3_place.odb
	CHECK_ODB=$< $(WALKER_CHECK)

# Spoil a copy of a placed walker and require the check to refuse it: $(call refuse_spoiled,DATABASE)
refuse_spoiled = mkdir -p $(WALKER)/negative && \
  CHECK_ODB=$(1) SPOILED_ODB=$(WALKER)/negative/spoiled.odb $(OPENROAD) flow/common/spoil_floorplan.tcl && \
  if CHECK_ODB=$(WALKER)/negative/spoiled.odb $(WALKER_CHECK) > $(WALKER)/negative/check.log 2>&1; then \
    cat $(WALKER)/negative/check.log; echo "check-floorplan-negative: the check passed a spoiled floorplan"; exit 1; fi && \
  grep "FAIL" $(WALKER)/negative/check.log && \
  grep -q "FAIL  .*orientation R90" $(WALKER)/negative/check.log && \
  grep -q "FAIL  clock pin" $(WALKER)/negative/check.log && \
  echo "check-floorplan-negative: the check refused the spoiled floorplan as it should"

check-floorplan-negative: $(WALKER_RESULTS)/3_place.odb
	@$(call refuse_spoiled,$<)

check-floorplan-negative-gp: $(WALKER_RESULTS)/3_3_place_gp.odb
	@$(call refuse_spoiled,$<)

walker-picture: runs/twe_walker_placed.png
runs/twe_walker_placed.png: $(WALKER_RESULTS)/3_place.odb flow/common/picture.tcl flow/common/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(CURDIR) PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/$@ \
	  $(OPENROAD) flow/common/picture.tcl

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh
