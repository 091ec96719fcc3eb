# Walrus-TWE build

PROJECT_DIR := $(CURDIR)
.DEFAULT_GOAL := ci

-include model/model.mk tb/tb.mk
include flow/common/orfs.mk
include flow/twe_walker/sources.mk
-include flow/twe_top/top.mk scripts/scripts.mk
-include flow/views.mk

# Walker stage inputs
WALKER = $(FLOW_BUILD)/twe_walker
WALKER_RESULTS = $(WALKER)/results/asap7/twe_walker/base
WALKER_LOGS = $(WALKER)/logs/asap7/twe_walker/base
WALKER_STAMPS = $(WALKER)/stamps
WALKER_SETTINGS = flow/common/orfs.mk flow/common/asap7.mk flow/twe_walker/config.mk flow/twe_walker/sources.mk
WALKER_SYNTH_INPUTS = $(WALKER_SETTINGS) $(WALKER_RTL) constraints/twe_walker.sdc flow/common/map_arrays.tcl
WALKER_FLOORPLAN_INPUTS = $(WALKER_STAMPS)/synth.sha flow/common/dont_use.tcl flow/common/scan_swap.tcl \
  flow/common/stage_report.tcl flow/twe_walker/pins.tcl flow/twe_walker/macros.tcl flow/twe_walker/pdn.tcl
WALKER_GLOBAL_PLACE_INPUTS = $(WALKER_STAMPS)/floorplan.sha
WALKER_PLACE_INPUTS = $(WALKER_STAMPS)/global_place.sha flow/twe_walker/place.tcl
WALKER_SCAN_INPUTS = $(WALKER_STAMPS)/place.sha flow/common/scan_stitch.tcl flow/twe_walker/scan.tcl \
  flow/common/stage_end.tcl flow/common/stage_report.tcl
WALKER_CTS_INPUTS = $(WALKER_STAMPS)/scan.sha flow/twe_walker/backend.mk flow/common/cts_pre.tcl \
  flow/common/cts_post.tcl flow/common/clock_report.tcl
WALKER_GRT_INPUTS = $(WALKER_STAMPS)/cts.sha flow/common/grt_post.tcl
WALKER_ROUTE_INPUTS = $(WALKER_STAMPS)/grt.sha
WALKER_FINAL_INPUTS = $(WALKER_STAMPS)/route.sha flow/twe_walker/eco_extract.tcl flow/twe_walker/eco.tcl
WALKER_SCAN_CHAINS = $(WALKER_RESULTS)/scan_chains.tsv

.PHONY: walker-synth walker-floorplan walker-global-place walker-place walker-report
.PHONY: walker-scan walker-cts walker-grt walker-route walker-final walker-views walker-clock-span
walker-synth: $(WALKER_RESULTS)/1_synth.odb
walker-floorplan: $(WALKER_RESULTS)/2_floorplan.odb
walker-global-place: $(WALKER_RESULTS)/3_3_place_gp.odb
walker-place: $(WALKER_RESULTS)/3_5_place_dp.odb
walker-scan: $(WALKER_RESULTS)/3_6_scan.odb
walker-cts: $(WALKER_RESULTS)/4_cts.odb
walker-grt: $(WALKER_RESULTS)/5_1_grt.odb
walker-route: $(WALKER_RESULTS)/5_route.odb
walker-final: $(WALKER_RESULTS)/6_final.gds

# Content stamps
# Each stage's stamp also hashes the database of the stage before it, so a
# stage is redone whenever that database changes, whatever its date.
$(WALKER_STAMPS)/synth.sha: FORCE
	@$(call stamp,$@,$(WALKER_SYNTH_INPUTS))
$(WALKER_STAMPS)/floorplan.sha: $(WALKER_STAMPS)/synth.sha $(WALKER_RESULTS)/1_synth.odb FORCE
	@$(call stamp,$@,$(WALKER_FLOORPLAN_INPUTS) $(WALKER_RESULTS)/1_synth.odb)
$(WALKER_STAMPS)/global_place.sha: $(WALKER_STAMPS)/floorplan.sha $(WALKER_RESULTS)/2_floorplan.odb FORCE
	@$(call stamp,$@,$(WALKER_GLOBAL_PLACE_INPUTS) $(WALKER_RESULTS)/2_floorplan.odb)
$(WALKER_STAMPS)/place.sha: $(WALKER_STAMPS)/global_place.sha $(WALKER_RESULTS)/3_3_place_gp.odb FORCE
	@$(call stamp,$@,$(WALKER_PLACE_INPUTS) $(WALKER_RESULTS)/3_3_place_gp.odb)
$(WALKER_STAMPS)/scan.sha: $(WALKER_STAMPS)/place.sha $(WALKER_RESULTS)/3_5_place_dp.odb FORCE
	@$(call stamp,$@,$(WALKER_SCAN_INPUTS) $(WALKER_RESULTS)/3_5_place_dp.odb)
$(WALKER_STAMPS)/cts.sha: $(WALKER_STAMPS)/scan.sha $(WALKER_RESULTS)/3_6_scan.odb FORCE
	@$(call stamp,$@,$(WALKER_CTS_INPUTS) $(WALKER_RESULTS)/3_6_scan.odb)
$(WALKER_STAMPS)/grt.sha: $(WALKER_STAMPS)/cts.sha $(WALKER_RESULTS)/4_cts.odb FORCE
	@$(call stamp,$@,$(WALKER_GRT_INPUTS) $(WALKER_RESULTS)/4_cts.odb)
$(WALKER_STAMPS)/route.sha: $(WALKER_STAMPS)/grt.sha $(WALKER_RESULTS)/5_1_grt.odb FORCE
	@$(call stamp,$@,$(WALKER_ROUTE_INPUTS) $(WALKER_RESULTS)/5_1_grt.odb)
$(WALKER_STAMPS)/final.sha: $(WALKER_STAMPS)/route.sha $(WALKER_RESULTS)/5_route.odb FORCE
	@$(call stamp,$@,$(WALKER_FINAL_INPUTS) $(WALKER_RESULTS)/5_route.odb)

# Walker synthesis
$(WALKER_RESULTS)/1_synth.odb: $(WALKER_STAMPS)/synth.sha
	@echo "twe_walker: synthesis"
	$(call orfs,twe_walker,do-yosys-canonicalize,$(SYNTH_DONT_USE))
	$(call orfs,twe_walker,do-yosys,$(SYNTH_DONT_USE))
	$(call orfs,twe_walker,do-1_synth,$(SYNTH_DONT_USE))

# Walker floorplan, macros, taps and grid
$(WALKER_RESULTS)/2_floorplan.odb: $(WALKER_STAMPS)/floorplan.sha
	@echo "twe_walker: floorplan"
	$(call orfs,twe_walker,do-floorplan)

# Walker global placement
$(WALKER_RESULTS)/3_3_place_gp.odb: $(WALKER_STAMPS)/global_place.sha
	@echo "twe_walker: global placement"
	$(call orfs,twe_walker,do-3_1_place_gp_skip_io)
	$(call orfs,twe_walker,do-3_2_place_iop)
	$(call orfs,twe_walker,do-3_3_place_gp)

# Walker resizing, detailed placement and setup repair
$(WALKER_RESULTS)/3_5_place_dp.odb: $(WALKER_STAMPS)/place.sha
	@echo "twe_walker: detailed placement"
	$(call orfs,twe_walker,do-3_4_place_resized)
	$(call orfs,twe_walker,do-3_5_place_dp)

# Walker scan chains
# The stitched database is also the placed design that the clock tree step reads.
$(WALKER_RESULTS)/3_6_scan.odb: $(WALKER_STAMPS)/scan.sha
	@echo "twe_walker: scan chains"
	$(call orfs,twe_walker,run RUN_SCRIPT=$(CURDIR)/flow/twe_walker/scan.tcl RUN_LOG_NAME_STEM=3_6_scan \
	  SCAN_CHAIN_FILE=$(WALKER_SCAN_CHAINS))
	cp $@ $(WALKER_RESULTS)/3_place.odb
	$(call orfs,twe_walker,do-3_place.sdc)
$(WALKER_RESULTS)/3_place.odb: $(WALKER_RESULTS)/3_6_scan.odb

# Walker clock tree, hold and setup repair
$(WALKER_RESULTS)/4_cts.odb: $(WALKER_STAMPS)/cts.sha
	@echo "twe_walker: clock tree"
	$(call orfs,twe_walker,do-cts)

# Walker global route, repair and antennas
$(WALKER_RESULTS)/5_1_grt.odb: $(WALKER_STAMPS)/grt.sha
	@echo "twe_walker: global route"
	$(call orfs,twe_walker,do-5_1_grt)

# Walker detailed route and filler cells
$(WALKER_RESULTS)/5_route.odb: $(WALKER_STAMPS)/route.sha
	@echo "twe_walker: detailed route"
	$(call orfs,twe_walker,do-5_2_route)
	$(call orfs,twe_walker,do-5_3_fillcell)
	$(call orfs,twe_walker,do-5_route)
	$(call orfs,twe_walker,do-5_route.sdc)

# Walker final database, netlist, parasitics and GDS
# The timing ECO works on the filled database before the final report, and
# changes only the Vt flavour of cells, so the routing stays as it is.
WALKER_ECO_SETTINGS = ECO_ROUNDS=6 ECO_HOLD_MARGIN=25
$(WALKER_RESULTS)/6_final.gds: $(WALKER_STAMPS)/final.sha
	@echo "twe_walker: fill"
	$(call orfs,twe_walker,do-6_1_fill do-6_1_fill.sdc)
	@echo "twe_walker: timing ECO"
	$(call orfs,twe_walker,run RUN_SCRIPT=$(CURDIR)/flow/twe_walker/eco_extract.tcl RUN_LOG_NAME_STEM=6_1_eco_extract)
	$(call orfs,twe_walker,run RUN_SCRIPT=$(CURDIR)/flow/twe_walker/eco.tcl RUN_LOG_NAME_STEM=6_1_eco $(WALKER_ECO_SETTINGS))
	@echo "twe_walker: final database and GDS"
	$(call orfs,twe_walker,do-6_final.sdc do-6_report elapsed)
	$(call orfs,twe_walker,do-gds)

# Walker views for the top
# Each corner is written in a session of its own, because with several
# corners loaded every view gets the slow clock-to-output. The SDC loses its
# port drivers, which would otherwise add the clock driver's delay to every arc.
WALKER_VIEWS = $(WALKER)/views
WALKER_ABSTRACT = $(WALKER)/abstract
WALKER_ABSTRACT_RESULTS = $(WALKER_ABSTRACT)/results/asap7/twe_walker/base
walker_abstract = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/twe_walker/config.mk WORK_HOME=$(WALKER_ABSTRACT) \
  NUM_CORES=$(FLOW_THREADS) CORNERS=$(1) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  do-generate_abstract

walker-views: $(WALKER_VIEWS)/twe_walker.lef
$(WALKER_VIEWS)/twe_walker.lef: $(WALKER_RESULTS)/6_final.gds
	@echo "twe_walker: views for the top"
	rm -rf $(WALKER_ABSTRACT) $(WALKER_VIEWS)
	mkdir -p $(WALKER_ABSTRACT_RESULTS) $(WALKER_VIEWS)
	cp $(WALKER_RESULTS)/6_final.odb $(WALKER_RESULTS)/6_final.spef $(WALKER_ABSTRACT_RESULTS)/
	grep -v "^set_driving_cell" $(WALKER_RESULTS)/6_final.sdc > $(WALKER_ABSTRACT_RESULTS)/6_final.sdc
	$(call walker_abstract,slow)
	$(call walker_abstract,fast)
	$(call walker_abstract,typical)
	cp $(addprefix $(WALKER_ABSTRACT_RESULTS)/twe_walker_,slow.lib fast.lib typical.lib) $(WALKER_VIEWS)/
	cp $(WALKER_RESULTS)/6_final.gds $(WALKER_VIEWS)/twe_walker.gds
	cp $(WALKER_ABSTRACT_RESULTS)/twe_walker.lef $(WALKER_VIEWS)/twe_walker.lef
	@ls -l $(WALKER_VIEWS)

# Walker register span from its clock pin, for the top's clock step
# The Liberty view's clock tree paths count the SRAM clock pins too.
WALKER_CLOCK_SPAN = $(WALKER_VIEWS)/twe_walker_clock_span.txt
walker-clock-span: $(WALKER_CLOCK_SPAN)
$(WALKER_CLOCK_SPAN): $(WALKER_VIEWS)/twe_walker.lef flow/twe_walker/clock_span.tcl flow/common/clock_report.tcl
	@echo "twe_walker: register clock span"
	$(call orfs,twe_walker,run RUN_SCRIPT=$(CURDIR)/flow/twe_walker/clock_span.tcl RUN_LOG_NAME_STEM=6_clock_span \
	  CLOCK_SPAN_FILE=$@)

# Print the summary of each stage from its log
walker-report:
	@for step in 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp 3_6_scan 4_1_cts 5_1_grt; do \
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
	CHECK_ODB=$< CHECK_SCAN_CHAINS=4 $(WALKER_CHECK)

# Spoil a copy of a placed walker and require the check to refuse it: $(call refuse_spoiled,DATABASE)
# With CHECK_SCAN_CHAINS set, one chain is broken too.
refuse_spoiled = mkdir -p $(WALKER)/negative && \
  CHECK_ODB=$(1) SPOILED_ODB=$(WALKER)/negative/spoiled.odb $(OPENROAD) flow/common/spoil_floorplan.tcl && \
  if CHECK_ODB=$(WALKER)/negative/spoiled.odb $(WALKER_CHECK) > $(WALKER)/negative/check.log 2>&1; then \
    cat $(WALKER)/negative/check.log; echo "check-floorplan-negative: the check passed a spoiled floorplan"; exit 1; fi && \
  grep "FAIL" $(WALKER)/negative/check.log && \
  grep -q "FAIL  .*orientation R90" $(WALKER)/negative/check.log && \
  grep -q "FAIL  clock pin" $(WALKER)/negative/check.log && \
  { [ -z "$$CHECK_SCAN_CHAINS" ] || grep -q "FAIL  scan chain" $(WALKER)/negative/check.log; } && \
  echo "check-floorplan-negative: the check refused the spoiled floorplan as it should"

check-floorplan-negative: export CHECK_SCAN_CHAINS = 4
check-floorplan-negative: $(WALKER_RESULTS)/3_place.odb
	@$(call refuse_spoiled,$<)

check-floorplan-negative-gp: $(WALKER_RESULTS)/3_3_place_gp.odb
	@$(call refuse_spoiled,$<)

# Top checks
# In CI the top has no database, so its pin script runs with place_pin
# recorded and the ports are read from its black-box synthesis.
TOP_CHECK = CHECK_LEVEL=top CHECK_CONFIG=flow/twe_top/config.mk $(OPENROAD) scripts/check_floorplan.tcl
TOP_CHECK_NEGATIVE = $(TOP_WORK)/negative

.PHONY: check-floorplan-top check-floorplan-top-negative check-floorplan-top-settings check-floorplan-top-settings-negative
check-floorplan-top-settings: $(TOP_RESULTS)/1_synth.v
	CHECK_PINS_TCL=flow/twe_top/pins.tcl CHECK_NETLIST=$< $(TOP_CHECK)

# Spoil copies of the top's settings and pin script and require a refusal
check-floorplan-top-settings-negative: $(TOP_RESULTS)/1_synth.v
	@mkdir -p $(TOP_CHECK_NEGATIVE)
	sed -e 's/^export TOP_ASPECT = .*/export TOP_ASPECT = 1.4/' -e 's/^export TOP_CHANNEL = .*/export TOP_CHANNEL = 14.0/' \
	  -e 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/twe_top/config.mk > $(TOP_CHECK_NEGATIVE)/config.mk
	sed -e 's/-pin_name clk -layer M4 -location {0 1.0}/-pin_name clk -layer M4 -location {0 120.0}/' \
	  -e 's/ s_axis_tvalid s_axis_tlast/ s_axis_tlast/' -e 's/rst_n test_mode/rst_n s_axis_tvalid test_mode/' \
	  flow/twe_top/pins.tcl > $(TOP_CHECK_NEGATIVE)/pins.tcl
	@if CHECK_LEVEL=top CHECK_CONFIG=$(TOP_CHECK_NEGATIVE)/config.mk CHECK_PINS_TCL=$(TOP_CHECK_NEGATIVE)/pins.tcl CHECK_NETLIST=$< \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(TOP_CHECK_NEGATIVE)/settings.log 2>&1; then \
	  cat $(TOP_CHECK_NEGATIVE)/settings.log; echo "check-floorplan-top-settings-negative: the check passed spoiled settings"; exit 1; fi
	@grep "FAIL" $(TOP_CHECK_NEGATIVE)/settings.log
	@for line in "FAIL  TOP_ASPECT" "FAIL  TOP_CHANNEL" "FAIL  signal routing" "FAIL  clk at" "FAIL  north edge"; do \
	  grep -q "$$line" $(TOP_CHECK_NEGATIVE)/settings.log || { echo "check-floorplan-top-settings-negative: no '$$line'"; exit 1; }; done
	@echo "check-floorplan-top-settings-negative: the check refused the spoiled settings as it should"

check-floorplan-top: $(TOP_ECO_RESULTS)/6_final.odb
	CHECK_ODB=$< $(TOP_CHECK)

# Spoil a copy of the final top and require a refusal
check-floorplan-top-negative: $(TOP_ECO_RESULTS)/6_final.odb
	@mkdir -p $(TOP_CHECK_NEGATIVE)
	CHECK_ODB=$< SPOILED_ODB=$(TOP_CHECK_NEGATIVE)/spoiled.odb $(OPENROAD) flow/common/spoil_floorplan.tcl
	@if CHECK_ODB=$(TOP_CHECK_NEGATIVE)/spoiled.odb $(TOP_CHECK) > $(TOP_CHECK_NEGATIVE)/check.log 2>&1; then \
	  cat $(TOP_CHECK_NEGATIVE)/check.log; echo "check-floorplan-top-negative: the check passed a spoiled top"; exit 1; fi
	@grep "FAIL" $(TOP_CHECK_NEGATIVE)/check.log
	@for line in "orientation R90" "FAIL  clk at" "FAIL  channel"; do \
	  grep -q "$$line" $(TOP_CHECK_NEGATIVE)/check.log || { echo "check-floorplan-top-negative: no '$$line'"; exit 1; }; done
	@echo "check-floorplan-top-negative: the check refused the spoiled top as it should"

walker-picture: runs/twe_walker_placed.png
runs/twe_walker_placed.png: $(WALKER_RESULTS)/3_place.odb flow/common/picture.tcl flow/common/picture_view.tcl
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(CURDIR) PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/$@ \
	  $(OPENROAD) flow/common/picture.tcl

# Continuous integration
.PHONY: ci
ci:
	scripts/ci.sh

# Every level to GDS, the sign-off command at each, and the project's scripts
.PHONY: signoff
signoff:
	scripts/signoff.sh
