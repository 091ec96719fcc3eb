# Top level flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ifndef stamp
include $(TOP_ROOT)/flow/common/orfs.mk
endif

TOP_WORK = $(TOP_ROOT)/build/flow_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/twe_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CORES ?= 12
FLOW_HOME ?= /opt/orfs/flow

# Run one ORFS step of the top
# Synthesis maps to RVT alone, and repair may use the other flavours.
top_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/twe_top/config.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) TOP_WALKER_VIEWS=$(TOP_WALKER_VIEWS) DONT_USE_CELLS='$(2)' $(1)

# Walker views
# The walker abstract is written from its placed database, one corner per
# session, from an SDC without port drivers so that the clock's driving cell
# stays out of every arc. Point TOP_WALKER_VIEWS at other views to use them.
# Its LEF is that of the back-end views, so that every stage sees one master.
TOP_WALKER_PLACED ?= $(TOP_ROOT)/build/flow/twe_walker/results/asap7/twe_walker/base/3_place.odb
TOP_WALKER_STAGE = $(basename $(notdir $(TOP_WALKER_PLACED)))
TOP_WALKER_VIEWS ?= $(TOP_WORK)/walker
TOP_ABSTRACT_WORK = $(TOP_WORK)/walker_abstract
TOP_ABSTRACT_RESULTS = $(TOP_ABSTRACT_WORK)/results/asap7/twe_walker/base
# Sign-off also times the typical corner, which the walker's flow leaves out.
top_abstract = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/twe_walker/config.mk WORK_HOME=$(TOP_ABSTRACT_WORK) \
  NUM_CORES=$(TOP_CORES) ABSTRACT_SOURCE=$(TOP_WALKER_STAGE) CORNERS=$(1) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' do-generate_abstract

# Inputs of each stage
TOP_SOURCES ?= $(wildcard $(TOP_ROOT)/rtl/*.sv)
TOP_SETTINGS = $(TOP_ROOT)/flow/twe_top/config.mk $(TOP_ROOT)/flow/common/asap7.mk
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_ROOT)/constraints/twe_top.sdc $(TOP_SETTINGS) \
  $(TOP_ROOT)/flow/twe_top/synth_hooks.tcl
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(TOP_WALKER_VIEWS)/twe_walker.lef \
  $(TOP_WALKER_VIEWS)/twe_walker_slow.lib $(TOP_WALKER_VIEWS)/twe_walker_fast.lib \
  $(addprefix $(TOP_ROOT)/flow/twe_top/,geometry.tcl outline.tcl pins.tcl macros.tcl pdn.tcl) \
  $(TOP_ROOT)/flow/common/scan_swap.tcl $(TOP_ROOT)/flow/common/dont_use.tcl
TOP_PLACE_INPUTS = $(TOP_SETTINGS) \
  $(addprefix $(TOP_ROOT)/flow/twe_top/,stages.tcl release.tcl crossing.tcl) \
  $(TOP_ROOT)/flow/common/stage_report.tcl

# Walker views from the clock tree on
# Before the tree the top's clocks are ideal, so placement times the walker
# from a view without its tree. Later stages need the walker's insertion in
# its arcs. Both views must share one LEF, which the scan stage checks.
TOP_WALKER_FINAL = $(TOP_ROOT)/build/flow/twe_walker/views
TOP_BACKEND_VIEWS ?= $(if $(wildcard $(TOP_WALKER_FINAL)/twe_walker.lef),$(TOP_WALKER_FINAL),$(TOP_WALKER_VIEWS))
top_backend = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/twe_top/backend.mk WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_CORES) TOP_WALKER_VIEWS=$(TOP_BACKEND_VIEWS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(1)
TOP_BACKEND_SETTINGS = $(TOP_SETTINGS) $(TOP_ROOT)/flow/twe_top/backend.mk $(TOP_BACKEND_VIEWS)/twe_walker.lef \
  $(TOP_BACKEND_VIEWS)/twe_walker_slow.lib $(TOP_BACKEND_VIEWS)/twe_walker_fast.lib
TOP_SCAN_INPUTS = $(TOP_BACKEND_SETTINGS) $(TOP_ROOT)/flow/twe_top/scan.tcl $(TOP_ROOT)/flow/twe_top/crossing.tcl \
  $(addprefix $(TOP_ROOT)/flow/common/,scan_stitch.tcl stage_end.tcl stage_report.tcl)
TOP_CTS_INPUTS = $(TOP_BACKEND_SETTINGS) $(TOP_ROOT)/constraints/twe_top.sdc $(TOP_BACKEND_VIEWS)/twe_walker_clock_span.txt \
  $(addprefix $(TOP_ROOT)/flow/twe_top/,cts.tcl cts_pre.tcl cts_post.tcl) $(TOP_ROOT)/flow/common/clock_report.tcl
TOP_GRT_INPUTS = $(TOP_BACKEND_SETTINGS) $(TOP_ROOT)/flow/common/grt_post.tcl $(TOP_ROOT)/flow/twe_top/grt_pre.tcl
TOP_ROUTE_INPUTS = $(TOP_BACKEND_SETTINGS)
TOP_FINAL_INPUTS = $(TOP_BACKEND_SETTINGS) $(TOP_ROOT)/flow/twe_top/final_pre.tcl
TOP_SCAN_CHAINS = $(TOP_RESULTS)/scan_chains.tsv

.PHONY: top-walker-views top-synth-blackbox top-synth top-floorplan top-place top-picture top-picture-routed top-clean
.PHONY: top-scan top-cts top-grt top-route top-final top-eco top-ir top-report

# Walker abstract
top-walker-views: $(TOP_WALKER_VIEWS)/twe_walker.lef

$(TOP_WALKER_VIEWS)/twe_walker.lef: $(TOP_WALKER_PLACED) $(wildcard $(TOP_WALKER_FINAL)/twe_walker.lef)
	@echo "top: walker views from $(TOP_WALKER_PLACED)"
	rm -rf $(TOP_ABSTRACT_WORK)
	mkdir -p $(TOP_ABSTRACT_RESULTS) $(TOP_WALKER_VIEWS)
	cp $(TOP_WALKER_PLACED) $(TOP_ABSTRACT_RESULTS)/$(TOP_WALKER_STAGE).odb
	grep -v set_driving_cell $(basename $(TOP_WALKER_PLACED)).sdc > $(TOP_ABSTRACT_RESULTS)/$(TOP_WALKER_STAGE).sdc
	$(call top_abstract,slow)
	$(call top_abstract,fast)
	$(call top_abstract,typical)
	cp $(addprefix $(TOP_ABSTRACT_RESULTS)/twe_walker_,slow.lib fast.lib typical.lib) $(TOP_WALKER_VIEWS)/
	cp $(if $(filter $(TOP_WALKER_VIEWS),$(TOP_BACKEND_VIEWS)),$(TOP_ABSTRACT_RESULTS),$(TOP_BACKEND_VIEWS))/twe_walker.lef \
	  $(TOP_WALKER_VIEWS)/twe_walker.lef

# Synthesis
# The netlist needs only the RTL, so CI can check the constraints on it
# before any walker is placed. Its database needs the walker views.
top-synth-blackbox: $(TOP_RESULTS)/1_synth.v
top-synth: $(TOP_RESULTS)/1_synth.odb

$(TOP_STAMPS)/synth: FORCE
	@$(call stamp,$@,$(TOP_SYNTH_INPUTS))

$(TOP_RESULTS)/1_synth.v: $(TOP_STAMPS)/synth
	@echo "top: synthesis with the walker as a black box"
	$(call top_orfs,clean_synth,$(SYNTH_DONT_USE))
	$(call top_orfs,do-yosys-canonicalize,$(SYNTH_DONT_USE))
	$(call top_orfs,do-yosys,$(SYNTH_DONT_USE))
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_synth.v $(TOP_WALKER_VIEWS)/twe_walker.lef
	@echo "top: netlist database with the walker views"
	$(call top_orfs,do-1_synth,$(SYNTH_DONT_USE))

# Floorplan, walker and SRAM placement, pins and power grid
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_STAMPS)/floorplan: FORCE
	@$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	@echo "top: floorplan"
	$(call top_orfs,do-floorplan,$(FLOW_DONT_USE))

# Global and detailed placement, then timing repair
top-place: $(TOP_RESULTS)/3_6_place_repair_timing.odb

$(TOP_STAMPS)/place: FORCE
	@$(call stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	@echo "top: placement"
	$(call top_orfs,do-place,$(FLOW_DONT_USE))
	@echo "top: timing repair on the legal placement"
	$(call top_orfs,do-3_6_place_repair_timing,$(FLOW_DONT_USE))

# Scan chains
# The stitched database becomes the placed design that the clock tree reads.
top-scan: $(TOP_RESULTS)/3_7_scan.odb

$(TOP_STAMPS)/scan: FORCE
	@$(call stamp,$@,$(TOP_SCAN_INPUTS))

$(TOP_RESULTS)/3_7_scan.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_STAMPS)/scan
	@echo "top: walker views for the back end from $(TOP_BACKEND_VIEWS)"
	cmp $(TOP_WALKER_VIEWS)/twe_walker.lef $(TOP_BACKEND_VIEWS)/twe_walker.lef
	@echo "top: scan chains"
	$(call top_backend,run RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/scan.tcl RUN_LOG_NAME_STEM=3_7_scan \
	  SCAN_CHAIN_FILE=$(TOP_SCAN_CHAINS))
	cp $@ $(TOP_RESULTS)/3_place.odb
	$(call top_backend,do-3_place.sdc)

# Clock trunk, register tree, hold and setup repair
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_STAMPS)/cts: $(TOP_BACKEND_VIEWS)/twe_walker_clock_span.txt FORCE
	@$(call stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_7_scan.odb $(TOP_STAMPS)/cts
	@echo "top: clock tree"
	$(call top_backend,run RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/cts.tcl RUN_LOG_NAME_STEM=4_1_cts)
	cp $(TOP_RESULTS)/4_1_cts.odb $@

# Global route, repair and antennas
top-grt: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_STAMPS)/grt: FORCE
	@$(call stamp,$@,$(TOP_GRT_INPUTS))

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt
	@echo "top: global route"
	$(call top_backend,do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(TOP_ROOT)/flow/twe_top/grt_pre.tcl)

# Detailed route and filler cells
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_STAMPS)/route: FORCE
	@$(call stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route
	@echo "top: detailed route"
	$(call top_backend,do-5_2_route)
	$(call top_backend,do-5_3_fillcell)
	$(call top_backend,do-5_route)
	$(call top_backend,do-5_route.sdc)

# Final database, DEF, netlist, parasitics and GDS
# The walker's GDS is merged once its final views hold one. Until then the
# walkers stay abstract in the GDS.
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_STAMPS)/final: FORCE
	@$(call stamp,$@,$(TOP_FINAL_INPUTS) $(wildcard $(TOP_BACKEND_VIEWS)/twe_walker.gds))

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final
	@echo "top: final database and GDS"
	$(call top_backend,do-finish)
	$(call top_backend,do-gds)

# Supply ECO on the routed top
# The grid is completed with the added straps of ir_grid.tcl on the routed
# top, in flow variant ir. Cells and signal wires stay as they are. It comes
# before the timing ECO, so that the timing ECO reads sign-off's extraction
# with the supply metal in place and wins back what its coupling costs.
TOP_IR_RESULTS = $(TOP_WORK)/results/asap7/twe_top/ir
TOP_IR_INPUTS = $(TOP_FINAL_INPUTS) $(addprefix $(TOP_ROOT)/flow/twe_top/,pdn.tcl ir_eco.tcl ir_grid.tcl)
top-ir: $(TOP_IR_RESULTS)/6_final.gds

$(TOP_STAMPS)/ir: FORCE
	@$(call stamp,$@,$(TOP_IR_INPUTS))

$(TOP_IR_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(TOP_STAMPS)/ir
	@echo "top: supply ECO"
	rm -rf $(TOP_IR_RESULTS) $(TOP_WORK)/objects/asap7/twe_top/ir $(TOP_WORK)/logs/asap7/twe_top/ir
	mkdir -p $(TOP_IR_RESULTS) $(TOP_WORK)/objects/asap7/twe_top/ir
	cp $(TOP_RESULTS)/6_final.odb $(TOP_IR_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_IR_RESULTS)/
	cp -r $(TOP_WORK)/objects/asap7/twe_top/base/. $(TOP_WORK)/objects/asap7/twe_top/ir/
	$(call top_backend,run FLOW_VARIANT=ir RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/ir_eco.tcl RUN_LOG_NAME_STEM=5_5_supply_eco)
	@echo "top: final database and GDS after the supply ECO"
	$(call top_backend,do-finish FLOW_VARIANT=ir)
	$(call top_backend,do-gds FLOW_VARIANT=ir)

# Timing ECO on the routed top
# Sign-off times the top after its supply ECO first, with its own
# extraction. In a copy of the database (flow variant eco), setup is
# repaired on that extraction where sign-off has less than ECO_SETUP_TARGET
# ps, every endpoint below ECO_HOLD_TARGET gets delay buffers, and the
# changed nets are routed incrementally and finished again. The setup target
# lies above the +18.7 ps that the top had before its supply metal
# (runs/closure_1.rst), so that the supply ECO loses no setup. Buffers on the
# worst paths into those endpoints that stand more than ECO_DETOUR_SLACK um
# outside their driver and load move between them. Hold on walker pins takes
# ECO_HOLD_MACRO_MARGIN ps more, the 10.1 ps by which flat timing read the
# link-to-walker paths below the walker's timing model, and 1.9 ps besides
# (runs/closure_2.rst). This file is an input of the stage, for its settings.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/twe_top/eco
TOP_ECO_SIGNOFF = $(TOP_ROOT)/build/signoff_pre/twe_top
TOP_ECO_SETTINGS = ECO_HOLD_BUFFER=BUFx2_ASAP7_75t_R ECO_HOLD_TARGET=3.0 ECO_HOLD_STEP=8.0 ECO_HOLD_SETUP_COST=30.0 ECO_ROUTE_ATTEMPTS=4 ECO_ROUTE_PINS=$(TOP_ROOT)/flow/twe_top/eco_route_pins.txt \
  ECO_SETUP_TARGET=20.0 ECO_SETUP_MARGIN=25.0 ECO_REPAIR_DESIGN=1 ECO_SIGNOFF_PARASITICS=$(TOP_ECO_SIGNOFF)/parasitics \
  ECO_DETOUR_SLACK=10.0 ECO_HOLD_MACRO_MARGIN=12.0
TOP_ECO_INPUTS = $(TOP_IR_INPUTS) $(TOP_ROOT)/flow/twe_top/eco_hold.tcl $(TOP_ROOT)/flow/twe_top/eco_route_pins.txt $(TOP_ROOT)/signoff/twe_top.toml \
  $(TOP_ROOT)/constraints/twe_top.sdc $(TOP_ROOT)/flow/twe_top/top.mk
top-eco: $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_STAMPS)/eco: FORCE
	@$(call stamp,$@,$(TOP_ECO_INPUTS))

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_IR_RESULTS)/6_final.gds $(TOP_STAMPS)/eco
	@echo "top: sign-off timing of the top after its supply ECO"
	cd $(TOP_ROOT) && signoff run signoff/twe_top.toml -D top_final=$(TOP_IR_RESULTS) --only slack --out $(TOP_ECO_SIGNOFF) -j $(TOP_CORES) \
	  | tail -n 5 || true
	ls $(TOP_ECO_SIGNOFF)/timing/*/*/sta.tsv
	@echo "top: timing ECO"
	rm -rf $(TOP_ECO_RESULTS) $(TOP_WORK)/objects/asap7/twe_top/eco $(TOP_WORK)/logs/asap7/twe_top/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/objects/asap7/twe_top/eco
	cp $(TOP_IR_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_IR_RESULTS)/5_route.sdc $(TOP_IR_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/
	cp -r $(TOP_WORK)/objects/asap7/twe_top/ir/. $(TOP_WORK)/objects/asap7/twe_top/eco/
	$(call top_backend,run FLOW_VARIANT=eco RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco_hold \
	  ECO_SIGNOFF_TIMING=$(TOP_ECO_SIGNOFF)/timing $(TOP_ECO_SETTINGS))
	@echo "top: final database and GDS after the ECO"
	$(call top_backend,do-finish FLOW_VARIANT=eco)
	$(call top_backend,do-gds FLOW_VARIANT=eco)

# Print the summary of each stage from its log
top-report:
	@for step in 3_7_scan 4_1_cts 5_1_grt; do \
	  echo "$$step"; grep -h "^STAGE\|^CLOCK\|^Elapsed\|FLW-098[345]" $(TOP_WORK)/logs/asap7/twe_top/base/$$step.log; done

# Picture of the placed top
top-picture: $(TOP_ROOT)/runs/twe_top_placed.png

$(TOP_ROOT)/runs/twe_top_placed.png: $(TOP_RESULTS)/3_6_place_repair_timing.odb \
  $(TOP_ROOT)/flow/common/picture.tcl $(TOP_ROOT)/flow/common/picture_view.tcl
	@echo "top: picture of the placed top"
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(TOP_ROOT) PICTURE_ODB=$< PICTURE_PNG=$@ \
	  openroad -no_init -exit $(TOP_ROOT)/flow/common/picture.tcl

# Picture of the routed top
top-picture-routed: $(TOP_ROOT)/runs/twe_top_routed.png

$(TOP_ROOT)/runs/twe_top_routed.png: $(TOP_RESULTS)/6_final.gds \
  $(TOP_ROOT)/flow/common/picture.tcl $(TOP_ROOT)/flow/common/picture_view.tcl
	@echo "top: picture of the routed top"
	QT_QPA_PLATFORM=offscreen PROJECT_DIR=$(TOP_ROOT) PICTURE_ODB=$(TOP_RESULTS)/6_final.odb PICTURE_PNG=$@ \
	  openroad -no_init -exit $(TOP_ROOT)/flow/common/picture.tcl

top-clean:
	rm -rf $(TOP_STAMPS) $(addsuffix /asap7/twe_top,$(addprefix $(TOP_WORK)/,results logs objects reports))

# Flow hold estimate against sign-off on the routed top
# Compares the clock step's estimate of each endpoint's hold slack with the
# last sign-off run's, for the endpoints within TOP_HOLD_WINDOW ps.
TOP_HOLD_SIGNOFF ?= $(TOP_ROOT)/build/signoff/twe_top/timing
TOP_HOLD_WINDOW ?= 50
.PHONY: top-hold-estimate
top-hold-estimate: $(TOP_RESULTS)/6_final.gds
	$(call top_backend,run RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/hold_estimate.tcl RUN_LOG_NAME_STEM=hold_estimate \
	  HOLD_SIGNOFF_TIMING=$(TOP_HOLD_SIGNOFF) HOLD_WINDOW=$(TOP_HOLD_WINDOW) \
	  HOLD_ESTIMATE_REPORT=$(TOP_WORK)/reports/hold_estimate.tsv)

# Hold and clock delay buffers of the final top, by group
.PHONY: top-buffer-report
top-buffer-report: $(TOP_IR_RESULTS)/6_final.gds
	BUFFER_ODB=$(TOP_IR_RESULTS)/6_final.odb openroad -no_init -no_splash -threads 1 -exit \
	  $(TOP_ROOT)/flow/twe_top/buffer_report.tcl | grep "^BUFFERS\|^HOLD\|^TRUNK"

# Worst slew and wire delay on the nets that cross to the east column
.PHONY: top-crossing-report
top-crossing-report: $(TOP_RESULTS)/6_final.gds
	$(call top_backend,run RUN_SCRIPT=$(TOP_ROOT)/flow/twe_top/crossing_report.tcl RUN_LOG_NAME_STEM=crossing_report)
