# Project sign-off scripts

SCRIPTS_BUILD = build/scripts
SCRIPTS_THREADS ?= 4
SCRIPTS_OPENROAD = openroad -no_init -no_splash -threads $(SCRIPTS_THREADS) -exit
SCRIPTS_STA = sta -no_init -no_splash -exit
FLOW_HOME ?= /opt/orfs/flow

# Databases of each level, newest stage first
SCRIPTS_WALKER_RESULTS = build/flow/twe_walker/results/asap7/twe_walker/base
SCRIPTS_TOP_RESULTS = build/flow_top/results/asap7/twe_top/eco
scripts_newest = $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(1)/$(stage).odb)))
SCRIPTS_WALKER_ODB ?= $(call scripts_newest,$(SCRIPTS_WALKER_RESULTS))
SCRIPTS_TOP_ODB ?= $(call scripts_newest,$(SCRIPTS_TOP_RESULTS))

.PHONY: ir-maps ir-maps-negative ir-hotspots ir-hotspots-negative scripts xcheck xcheck-negative power-views power-views-negative slvt-share slvt-share-negative \
  flat-views clock-tree clock-tree-negative flat-timing flat-timing-negative power-compare \
  power-compare-negative scan-shift scan-shift-negative strap-spacing strap-spacing-negative

scripts: xcheck power-views slvt-share clock-tree flat-timing power-compare scan-shift

# Unknown control outputs after reset
xcheck:
	scripts/xcheck/xcheck.sh rtl $(SCRIPTS_BUILD)/xcheck

# Remove the reset of score_valid in a copy of the RTL and require a failure
XCHECK_NEGATIVE = $(SCRIPTS_BUILD)/xcheck/negative
xcheck-negative:
	rm -rf $(XCHECK_NEGATIVE)
	mkdir -p $(XCHECK_NEGATIVE)/rtl
	cp rtl/*.sv $(XCHECK_NEGATIVE)/rtl/
	sed -i '/^ *score_valid <= 1.b0;$$/d' $(XCHECK_NEGATIVE)/rtl/twe_score.sv
	! cmp -s rtl/twe_score.sv $(XCHECK_NEGATIVE)/rtl/twe_score.sv
	@if scripts/xcheck/xcheck.sh $(XCHECK_NEGATIVE)/rtl $(XCHECK_NEGATIVE) > $(XCHECK_NEGATIVE)/run.log; then \
	  cat $(XCHECK_NEGATIVE)/run.log; echo "xcheck-negative: the check passed RTL with a reset removed"; exit 1; fi
	@grep "unknown control output\|XCHECK" $(XCHECK_NEGATIVE)/run.log | tail -n 3
	@grep -q "unknown control output at cycle" $(XCHECK_NEGATIVE)/run.log
	@echo "xcheck-negative: the check refused the RTL with a reset removed"

# SRAM power views for the power and IR runs
power-views:
	scripts/power_views.py build/views

# The kit's own views must be refused
power-views-negative:
	@if scripts/power_views.py $(SCRIPTS_BUILD)/power_views_negative --check \
	    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib > $(SCRIPTS_BUILD)/power_views_negative.log; then \
	  cat $(SCRIPTS_BUILD)/power_views_negative.log; echo "power-views-negative: the kit's view passed"; exit 1; fi
	@grep "internal_power remains" $(SCRIPTS_BUILD)/power_views_negative.log
	@echo "power-views-negative: the check refused the kit's view"

# SLVT share of each level and of the block
slvt-share:
	WALKER_ODB=$(SCRIPTS_WALKER_ODB) TOP_ODB=$(SCRIPTS_TOP_ODB) $(SCRIPTS_OPENROAD) scripts/slvt_share.tcl

# Swap every third cell of a walker copy to SLVT and require a failure
SLVT_NEGATIVE = $(SCRIPTS_BUILD)/slvt_negative
slvt-share-negative:
	mkdir -p $(SLVT_NEGATIVE)
	printf '%s\n' 'read_db $(SCRIPTS_WALKER_ODB)' 'set index 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[RL]$$} [[$$inst getMaster] getName] _ASAP7_75t_SL]]' \
	  '  if {$$twin ne "NULL" && [incr index] % 3 == 0} { $$inst swapMaster $$twin }' \
	  '}' 'write_db $(SLVT_NEGATIVE)/spoiled.odb' | $(SCRIPTS_OPENROAD) > $(SLVT_NEGATIVE)/spoil.log
	@if WALKER_ODB=$(SLVT_NEGATIVE)/spoiled.odb $(SCRIPTS_OPENROAD) scripts/slvt_share.tcl > $(SLVT_NEGATIVE)/check.log; then \
	  cat $(SLVT_NEGATIVE)/check.log; echo "slvt-share-negative: the check passed a walker a third SLVT"; exit 1; fi
	@grep "FAIL" $(SLVT_NEGATIVE)/check.log
	@echo "slvt-share-negative: the check refused the spoiled walker"

# Flat netlists and parasitics
# Sign-off's own files are used once a whole run has written them, then the
# flow's final files. Before routing, each level's newest database gives its
# netlist and parasitics estimated from placement.
SCRIPTS_FLAT = $(SCRIPTS_BUILD)/flat
SCRIPTS_SLOW_CORNER ?= SS
SCRIPTS_FAST_CORNER ?= FF
SCRIPTS_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

define SCRIPTS_EXPORT_TCL
foreach lib {$(SCRIPTS_SS_LIBS)} {
  read_liberty $$lib
}
read_db $$::env(EXPORT_ODB)
source $(FLOW_HOME)/platforms/asap7/setRC.tcl

# Leave taps, fill and decap out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$$lib getMasters] {
    if {[$$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$$master getName]
    }
  }
}
write_verilog -remove_cells $$physical $$::env(EXPORT_NAME).v
estimate_parasitics -placement -spef_file $$::env(EXPORT_NAME).spef
endef

# Pick each level's netlist and parasitics: $(call scripts_flat_files,LEVEL,RESULTS,CORNER)
scripts_flat_files = $(if $(wildcard build/signoff/$(1)/layout/final.v), \
  build/signoff/$(1)/layout/final.v build/signoff/$(1)/parasitics/$(3).spef, \
  $(if $(wildcard $(2)/6_final.v), $(2)/6_final.v $(2)/6_final.spef, \
  $(SCRIPTS_FLAT)/$(1).v $(SCRIPTS_FLAT)/$(1).spef))
scripts_flat_env = \
  WALKER_NETLIST=$(word 1,$(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(1))) \
  WALKER_SPEF=$(word 2,$(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(1))) \
  TOP_NETLIST=$(word 1,$(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(1))) \
  TOP_SPEF=$(word 2,$(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(1)))

# Write estimated views of each level's newest database
scripts_export = mkdir -p $(SCRIPTS_FLAT) && printf '%s\n' "$$SCRIPTS_EXPORT_TCL" > $(SCRIPTS_FLAT)/export.tcl && \
  echo "flat-views: $(1) from $(2)" && \
  if ! EXPORT_ODB=$(2) EXPORT_NAME=$(SCRIPTS_FLAT)/$(1) $(SCRIPTS_OPENROAD) $(SCRIPTS_FLAT)/export.tcl \
    > $(SCRIPTS_FLAT)/$(1).log 2>&1; then rm -f $(SCRIPTS_FLAT)/$(1).v $(SCRIPTS_FLAT)/$(1).spef; exit 1; fi

$(SCRIPTS_FLAT)/twe_walker.v $(SCRIPTS_FLAT)/twe_walker.spef &: $(SCRIPTS_WALKER_ODB)
	@$(call scripts_export,twe_walker,$<)

$(SCRIPTS_FLAT)/twe_top.v $(SCRIPTS_FLAT)/twe_top.spef &: $(SCRIPTS_TOP_ODB)
	@$(call scripts_export,twe_top,$<)

$(SCRIPTS_FLAT)/%: export SCRIPTS_EXPORT_TCL := $(SCRIPTS_EXPORT_TCL)

flat-views: $(addprefix $(SCRIPTS_FLAT)/,twe_walker.v twe_walker.spef twe_top.v twe_top.spef)

# Insertion delay at every clock sink, skew over the registers, of every level
clock-tree: $(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(SCRIPTS_SLOW_CORNER)) \
  $(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(SCRIPTS_SLOW_CORNER))
	$(call scripts_flat_env,$(SCRIPTS_SLOW_CORNER)) $(SCRIPTS_STA) scripts/clock_tree.tcl

# A placed database has no tree, and the check must say so
clock-tree-negative: flat-views
	@mkdir -p $(SCRIPTS_BUILD)/clock_tree_negative
	@if WALKER_NETLIST=$(SCRIPTS_FLAT)/twe_walker.v WALKER_SPEF=$(SCRIPTS_FLAT)/twe_walker.spef \
	    TOP_NETLIST=$(SCRIPTS_FLAT)/twe_top.v TOP_SPEF=$(SCRIPTS_FLAT)/twe_top.spef \
	    $(SCRIPTS_STA) scripts/clock_tree.tcl > $(SCRIPTS_BUILD)/clock_tree_negative/check.log 2>&1; then \
	  cat $(SCRIPTS_BUILD)/clock_tree_negative/check.log; echo "clock-tree-negative: the check passed"; exit 1; fi
	@grep "^clock_tree:.*FAIL\|^CLOCK" $(SCRIPTS_BUILD)/clock_tree_negative/check.log
	@grep -q "no clock tree" $(SCRIPTS_BUILD)/clock_tree_negative/check.log
	@echo "clock-tree-negative: the check refused the placed design"

# Flat setup and hold, one corner and mode a session
SCRIPTS_TIMING_RUNS = $(foreach corner,$(SCRIPTS_SLOW_CORNER) $(SCRIPTS_FAST_CORNER),$(foreach mode,func shift,$(corner)_$(mode)))

# Run every session, then fail if any failed
flat-timing:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addprefix flat-timing-,$(SCRIPTS_TIMING_RUNS)) \
	  && echo "FLAT TIMING PASS" || { echo "FLAT TIMING FAIL"; exit 1; }

flat-timing-%: $(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(SCRIPTS_SLOW_CORNER)) \
  $(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(SCRIPTS_SLOW_CORNER))
	@mkdir -p $(SCRIPTS_BUILD)/flat_timing
	@echo "flat-timing: $* session, log in $(SCRIPTS_BUILD)/flat_timing/$*.log"
	@$(call scripts_flat_env,$(word 1,$(subst _, ,$*))) CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) \
	  REPORT_DIR=$(SCRIPTS_BUILD)/flat_timing $(SCRIPTS_STA) scripts/flat_timing.tcl \
	  > $(SCRIPTS_BUILD)/flat_timing/$*.log 2>&1; \
	status=$$?; grep "^flat_timing:\|^FLAT TIMING" $(SCRIPTS_BUILD)/flat_timing/$*.log; \
	[ $$status -eq 0 ] && grep -q "^FLAT TIMING .* PASS$$" $(SCRIPTS_BUILD)/flat_timing/$*.log

# Leave one walker without parasitics and require a failure
flat-timing-negative: flat-views
	@mkdir -p $(SCRIPTS_BUILD)/flat_timing_negative
	@if WALKER_NETLIST=$(SCRIPTS_FLAT)/twe_walker.v WALKER_SPEF=$(SCRIPTS_FLAT)/twe_walker.spef \
	    TOP_NETLIST=$(SCRIPTS_FLAT)/twe_top.v TOP_SPEF=$(SCRIPTS_FLAT)/twe_top.spef SKIP_WALKER_SPEF=u_walker3 \
	    CORNER=$(SCRIPTS_SLOW_CORNER) MODE=func REPORT_DIR=$(SCRIPTS_BUILD)/flat_timing_negative \
	    $(SCRIPTS_STA) scripts/flat_timing.tcl > $(SCRIPTS_BUILD)/flat_timing_negative/check.log 2>&1; then \
	  cat $(SCRIPTS_BUILD)/flat_timing_negative/check.log; echo "flat-timing-negative: the check passed"; exit 1; fi
	@grep "^flat_timing:.*FAIL\|^FLAT" $(SCRIPTS_BUILD)/flat_timing_negative/check.log
	@grep -q " [1-9][0-9]* unannotated loaded nets.*FAIL" $(SCRIPTS_BUILD)/flat_timing_negative/check.log
	@echo "flat-timing-negative: the check refused a walker without parasitics"

# Virus against sustained cell power at each level
power-compare: power-views
	POWER_OUT=$(SCRIPTS_BUILD) POWER_THREADS=$(SCRIPTS_THREADS) scripts/power_compare.sh

# Reports that are missing must fail
power-compare-negative:
	rm -rf $(SCRIPTS_BUILD)/power_compare_negative
	@if POWER_OUT=$(SCRIPTS_BUILD)/power_compare_negative scripts/power_compare.sh --compare-only; then \
	  echo "power-compare-negative: the check passed without reports"; exit 1; fi
	@echo "power-compare-negative: the check refused missing reports"

# Scan shift through every chain at both levels
scripts_scan_env = WALKER_ODB=$(SCRIPTS_WALKER_ODB) TOP_ODB=$(SCRIPTS_TOP_ODB) \
  WALKER_NETLIST=$(word 1,$(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(SCRIPTS_SLOW_CORNER))) \
  TOP_NETLIST=$(word 1,$(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(SCRIPTS_SLOW_CORNER)))

scan-shift: $(call scripts_flat_files,twe_walker,$(SCRIPTS_WALKER_RESULTS),$(SCRIPTS_SLOW_CORNER)) \
  $(call scripts_flat_files,twe_top,$(SCRIPTS_TOP_RESULTS),$(SCRIPTS_SLOW_CORNER))
	$(scripts_scan_env) SCAN_WORK=$(SCRIPTS_BUILD)/scan_shift scripts/scan_shift/scan_shift.sh

# Cut the scan input of one walker flop in a copy and require a failure
SCAN_NEGATIVE = $(SCRIPTS_BUILD)/scan_shift_negative
scan-shift-negative:
	mkdir -p $(SCAN_NEGATIVE)
	printf '%s\n' 'read_db $(SCRIPTS_WALKER_ODB)' 'set block [ord::get_db_block]' \
	  'set flops [lsort [lmap inst [$$block getInsts] {expr {[string match SDF* [[$$inst getMaster] getName]] ? [$$inst getName] : [continue]}}]]' \
	  'set scan_input [[$$block findInst [lindex $$flops 0]] findITerm SI]' \
	  '$$scan_input disconnect' '$$scan_input connect [odb::dbNet_create $$block scan_cut]' \
	  'write_db $(SCAN_NEGATIVE)/cut.odb' | $(SCRIPTS_OPENROAD) > $(SCAN_NEGATIVE)/cut.log
	@if $(scripts_scan_env) WALKER_ODB=$(SCAN_NEGATIVE)/cut.odb SCAN_LEVELS=twe_walker SCAN_WORK=$(SCAN_NEGATIVE) \
	    scripts/scan_shift/scan_shift.sh > $(SCAN_NEGATIVE)/check.log 2>&1; then \
	  cat $(SCAN_NEGATIVE)/check.log; echo "scan-shift-negative: the check passed a cut chain"; exit 1; fi
	@grep "FAIL" $(SCAN_NEGATIVE)/check.log
	@grep -q "breaks after\|chains not stitched" $(SCAN_NEGATIVE)/check.log
	@echo "scan-shift-negative: the check refused the cut chain"

# Hot spots and drop maps of each level
# IR_BEFORE and IR_AFTER name the folders of the voltage tables, with % for the
# level. With IR_AFTER set, the table compares the two runs and the maps of
# both are drawn on the same scale.
IR_MAPS ?= $(SCRIPTS_BUILD)/ir_maps
IR_BEFORE ?= build/signoff/%/ir
IR_AFTER ?=
IR_LEVELS = twe_walker twe_top
IR_RAILS = VDD VSS
IR_SCALE_MV_twe_walker ?= 4
IR_SCALE_MV_twe_top ?= 12
ir_tables = $(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS),$(level):$(rail)=$(subst %,$(level),$(1))/$(rail).voltage.csv))

ir-hotspots:
	@mkdir -p $(IR_MAPS)
	scripts/ir_hotspots.py --before $(call ir_tables,$(IR_BEFORE)) $(if $(IR_AFTER),--after $(call ir_tables,$(IR_AFTER))) \
	  --block $(IR_LEVELS) --out $(IR_MAPS)

# Draw one map: $(call ir_map,LEVEL,RAIL,FOLDER,PICTURE,TITLE)
define ir_map
scripts/ir_map.py $(subst %,$(1),$(3))/$(2).voltage.csv $(IR_MAPS)/$(4).png --level $(1) --rail $(2) \
  --scale-mv $(IR_SCALE_MV_$(1)) --hotspots $(IR_MAPS)/hotspots.csv --title "$(5)"

endef

ir-maps: ir-hotspots
	$(foreach level,$(IR_LEVELS),$(foreach rail,$(IR_RAILS),$(if $(IR_AFTER), \
	  $(call ir_map,$(level),$(rail),$(IR_BEFORE),$(level)_$(rail)_before,$(level) $(rail) before) \
	  $(call ir_map,$(level),$(rail),$(IR_AFTER),$(level)_$(rail)_after,$(level) $(rail) after), \
	  $(call ir_map,$(level),$(rail),$(IR_BEFORE),$(level)_$(rail),$(level) $(rail)))))

# A table without voltages must fail
ir-maps-negative:
	@mkdir -p $(IR_MAPS)/negative
	@printf 'Instance,Terminal,Layer,X location,Y location\nu_a,VDD,M1,1.0,1.0\n' > $(IR_MAPS)/negative/VDD.voltage.csv
	@if scripts/ir_map.py $(IR_MAPS)/negative/VDD.voltage.csv $(IR_MAPS)/negative/VDD.png --level twe_walker \
	    --rail VDD --scale-mv 4 --supply 0.63 > $(IR_MAPS)/negative/map.log 2>&1; then \
	  cat $(IR_MAPS)/negative/map.log; echo "ir-maps-negative: the map was drawn without voltages"; exit 1; fi
	@cat $(IR_MAPS)/negative/map.log
	@grep -q "FAIL no column" $(IR_MAPS)/negative/map.log
	@echo "ir-maps-negative: the table without voltages was refused"

# A table without voltages and one with a line that does not parse must fail
IR_NEGATIVE = $(IR_MAPS)/hotspots_negative
ir_negative_case = \
  if scripts/ir_hotspots.py --before twe_walker:VDD=$(IR_NEGATIVE)/$(1)/VDD.voltage.csv --supply 0.63 \
      --out $(IR_NEGATIVE)/$(1) > $(IR_NEGATIVE)/$(1)/run.log 2>&1; then \
    cat $(IR_NEGATIVE)/$(1)/run.log; echo "ir-hotspots-negative: the $(1) table passed"; exit 1; fi; \
  cat $(IR_NEGATIVE)/$(1)/run.log; grep -q "$(2)" $(IR_NEGATIVE)/$(1)/run.log

ir-hotspots-negative:
	@mkdir -p $(IR_NEGATIVE)/columns $(IR_NEGATIVE)/line
	@printf 'Instance,Terminal,Layer,X location,Y location\nu_a,VDD,M1,1.0,1.0\n' > $(IR_NEGATIVE)/columns/VDD.voltage.csv
	@printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_a,VDD,M1,1.0,1.0,0.6290\nu_b,VDD,M1,2.0,1.0,n/a\n' \
	  > $(IR_NEGATIVE)/line/VDD.voltage.csv
	@$(call ir_negative_case,columns,FAIL no column)
	@$(call ir_negative_case,line,FAIL line 3 .* does not parse)
	@echo "ir-hotspots-negative: both spoiled tables were refused"

# Spacing of the top's M8 and M9 supply straps (M8.S.8, M9.S.8)
strap-spacing:
	TOP_ODB=$(SCRIPTS_TOP_ODB) $(SCRIPTS_OPENROAD) scripts/strap_spacing.tcl

# An M8 strap put 0.5 um beside a VDD strap must fail
STRAP_NEGATIVE = $(SCRIPTS_BUILD)/strap_spacing_negative
strap-spacing-negative:
	mkdir -p $(STRAP_NEGATIVE)
	printf '%s\n' 'read_db $(SCRIPTS_TOP_ODB)' 'set block [ord::get_db_block]' \
	  'set net [$$block findNet VDD]' 'set box ""' \
	  'foreach sbox [[lindex [$$net getSWires] 0] getWires] {' \
	  '  if {![$$sbox isVia] && [[$$sbox getTechLayer] getName] eq "M8"} { set box $$sbox; break }' \
	  '}' \
	  'odb::dbSBox_create [lindex [$$net getSWires] 0] [$$box getTechLayer] [$$box xMin] [expr {[$$box yMax] + 500}] [$$box xMax] [expr {[$$box yMax] + 700}] STRIPE' \
	  'write_db $(STRAP_NEGATIVE)/spoiled.odb' | $(SCRIPTS_OPENROAD) > $(STRAP_NEGATIVE)/spoil.log
	@if TOP_ODB=$(STRAP_NEGATIVE)/spoiled.odb $(SCRIPTS_OPENROAD) scripts/strap_spacing.tcl > $(STRAP_NEGATIVE)/check.log; then \
	  cat $(STRAP_NEGATIVE)/check.log; echo "strap-spacing-negative: the check passed a strap 0.5 um from another"; exit 1; fi
	@grep "FAIL" $(STRAP_NEGATIVE)/check.log | head -n 3
	@grep -q "stand 0.500 um apart" $(STRAP_NEGATIVE)/check.log
	@echo "strap-spacing-negative: the check refused the spoiled grid"

# Trial grid on a routed level, judged by the sign-off command's power and drop checks
# make ir-trial IR_TRIAL_LEVEL=twe_walker IR_TRIAL_PDN=FILE IR_TRIAL_NAME=NAME
# The trial database keeps its signal wires under the new grid, so only the
# power and ir checks are run on it, and the run is no sign-off.
IR_TRIAL_LEVEL ?= twe_walker
IR_TRIAL_NAME ?= trial
IR_TRIAL_PDN ?= flow/$(IR_TRIAL_LEVEL)/pdn.tcl
IR_TRIAL_RESULTS_twe_walker = $(SCRIPTS_WALKER_RESULTS)
IR_TRIAL_RESULTS_twe_top = $(SCRIPTS_TOP_RESULTS)
IR_TRIAL_VAR_twe_walker = walker_final
IR_TRIAL_VAR_twe_top = top_final
IR_TRIAL_CONFIG_twe_walker = flow/twe_walker/config.mk
IR_TRIAL_CONFIG_twe_top = flow/twe_top/config.mk
IR_TRIAL = $(SCRIPTS_BUILD)/ir_trial/$(IR_TRIAL_LEVEL)/$(IR_TRIAL_NAME)
ir_trial_setting = $(shell sed -n 's/^export $(1) *= *//p' $(IR_TRIAL_CONFIG_$(IR_TRIAL_LEVEL)))

.PHONY: ir-trial
ir-trial:
	rm -rf $(IR_TRIAL)
	mkdir -p $(IR_TRIAL)/results
	ln -s $(abspath $(IR_TRIAL_RESULTS_$(IR_TRIAL_LEVEL))/6_final.gds) $(IR_TRIAL)/results/6_final.gds
	TRIAL_ODB_IN=$(IR_TRIAL_RESULTS_$(IR_TRIAL_LEVEL))/6_final.odb TRIAL_ODB_OUT=$(IR_TRIAL)/results/6_final.odb \
	  TRIAL_PDN=$(IR_TRIAL_PDN) MACRO_HALO=$(call ir_trial_setting,MACRO_HALO) \
	  BANK_CHANNEL_MAX=$(call ir_trial_setting,BANK_CHANNEL_MAX) \
	  $(SCRIPTS_OPENROAD) scripts/ir_trial.tcl > $(IR_TRIAL)/grid.log 2>&1 || { tail -n 20 $(IR_TRIAL)/grid.log; exit 1; }
	grep "^ir_trial" $(IR_TRIAL)/grid.log
	signoff run signoff/$(IR_TRIAL_LEVEL).toml -D $(IR_TRIAL_VAR_$(IR_TRIAL_LEVEL))=$(IR_TRIAL)/results \
	  --only power,ir --out $(IR_TRIAL)/signoff -j $(SCRIPTS_THREADS) | tail -n 8
	ls $(IR_TRIAL)/signoff/ir/VDD.voltage.csv $(IR_TRIAL)/signoff/ir/VSS.voltage.csv
