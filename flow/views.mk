# Hand-off views

FLOW_HOME ?= /opt/orfs/flow
VIEWS_ROOT = build/handoff
VIEWS_WORK = $(VIEWS_ROOT)/work
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA = sta -no_init -no_splash -exit
VIEWS_LEVELS = twe_walker twe_top
VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift

# Final databases
VIEWS_WALKER_RESULTS ?= build/flow/twe_walker/results/asap7/twe_walker/base
VIEWS_TOP_RESULTS ?= build/flow_top/results/asap7/twe_top/eco
VIEWS_RESULTS_twe_walker = $(VIEWS_WALKER_RESULTS)
VIEWS_RESULTS_twe_top = $(VIEWS_TOP_RESULTS)
views_final = $(addprefix $(VIEWS_RESULTS_$(1))/6_final.,odb gds v spef sdc)

# Libraries of one level at one corner: $(call views_libs,LEVEL,CORNER)
# The top reads the walker's hand-off model of the same corner.
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/asap7
VIEWS_TECH_LEF = $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef
VIEWS_MACROS_twe_walker = fakeram_256x64
VIEWS_MACROS_twe_top = fakeram_256x128 fakeram7_256x32 fakeram_256x64
VIEWS_BLOCKS_twe_top = twe_walker
views_cell_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)) \
  $(patsubst %,$(VIEWS_PLATFORM)/lib/NLDM/%.lib,$(VIEWS_MACROS_$(1)))
views_block_libs = $(foreach block,$(VIEWS_BLOCKS_$(1)),$(VIEWS_ROOT)/$(block)/$(block)_$(2).lib)
views_libs = $(call views_cell_libs,$(1),$(2)) $(call views_block_libs,$(1),$(2))

# Views of one level
views_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(1)_$(mode).sdc)

# Refuse a final database with a file missing: $(call views_present,FILES)
views_present = for file in $(1); do [ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; done

# Run one tool session into its log: $(call views_run,LOG,COMMAND)
views_run = mkdir -p $(dir $(1)) && start=$$(date +%s) && \
  if ! $(2) > $(1) 2>&1; then tail -n 20 $(1); echo "views: session failed, log in $(1)"; exit 1; fi && \
  echo "views: done in $$(( $$(date +%s) - start )) s, log in $(1)"

.PHONY: views views-check views-check-negative $(addprefix views-,$(VIEWS_LEVELS))
views: $(addprefix views-,$(VIEWS_LEVELS))

# Rules of one level: $(call views_level,LEVEL)
define views_level
views-$(1): $(VIEWS_ROOT)/$(1)/manifest.csv

# Stamp the final database
# Its files are never prerequisites here, so that make can't start the flow.
$(VIEWS_WORK)/$(1)/final.sha: FORCE
	@$$(call views_present,$(call views_final,$(1)))
	@$$(call stamp,$$@,$(call views_final,$(1)))

# Drop the port drivers from the flow's constraints
# A driving cell on the clock port would add its delay to every arc.
$(VIEWS_WORK)/$(1)/undriven.sdc: $(VIEWS_WORK)/$(1)/final.sha
	grep -v "^set_driving_cell" $(VIEWS_RESULTS_$(1))/6_final.sdc > $$@

# Copy layout, netlist and parasitics
# The kit's extraction rules hold one RC corner, so every corner gets the
# flow's one extraction.
$(VIEWS_ROOT)/$(1)/$(1).gds: $(VIEWS_WORK)/$(1)/final.sha
	@mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.gds $$@

$(VIEWS_ROOT)/$(1)/$(1).v: $(VIEWS_WORK)/$(1)/final.sha
	@mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.v $$@

$(VIEWS_ROOT)/$(1)/$(1)_%.spef: $(VIEWS_WORK)/$(1)/final.sha
	@mkdir -p $$(@D)
	cp $(VIEWS_RESULTS_$(1))/6_final.spef $$@

# Write the abstract
$(VIEWS_ROOT)/$(1)/$(1).lef: $(VIEWS_WORK)/$(1)/final.sha flow/views/lef.tcl
	@echo "views: $(1) abstract"
	@mkdir -p $$(@D)
	@$$(call views_run,$(VIEWS_WORK)/$(1)/lef.log, \
	  VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb VIEWS_LEF=$$@.new $(VIEWS_OPENROAD) flow/views/lef.tcl)
	mv $$@.new $$@

# Write the timing model of one corner, each in a session of its own
# With several corners loaded, every model gets the slow clock-to-output.
# write_timing_model sets the derates aside, so the models carry no OCV.
$(VIEWS_ROOT)/$(1)/$(1)_%.lib: $(VIEWS_WORK)/$(1)/undriven.sdc flow/views/liberty.tcl $(call views_block_libs,$(1),%)
	@echo "views: $(1) timing model at $$*"
	@mkdir -p $$(@D)
	@$$(call views_run,$(VIEWS_WORK)/$(1)/liberty_$$*.log, \
	  VIEWS_LIBS="$$(call views_libs,$(1),$$*)" VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	  VIEWS_SDC=$(VIEWS_WORK)/$(1)/undriven.sdc VIEWS_SPEF=$(VIEWS_RESULTS_$(1))/6_final.spef \
	  VIEWS_LIBERTY=$$@.new $(VIEWS_OPENROAD) flow/views/liberty.tcl)
	mv $$@.new $$@

# Write the constraints of one mode at the slow corner
$(VIEWS_ROOT)/$(1)/$(1)_%.sdc: $(VIEWS_WORK)/$(1)/final.sha flow/views/sdc.tcl constraints/$(1).sdc \
  $(call views_block_libs,$(1),SS)
	@echo "views: $(1) $$* constraints"
	@mkdir -p $$(@D)
	@$$(call views_run,$(VIEWS_WORK)/$(1)/sdc_$$*.log, \
	  VIEWS_LIBS="$$(call views_libs,$(1),SS)" VIEWS_ODB=$(VIEWS_RESULTS_$(1))/6_final.odb \
	  VIEWS_SPEF=$(VIEWS_RESULTS_$(1))/6_final.spef VIEWS_MODE=$$* VIEWS_CONSTRAINTS=constraints/$(1).sdc \
	  VIEWS_SDC=$$@.new $(VIEWS_OPENROAD) flow/views/sdc.tcl)
	mv $$@.new $$@

# List every file with its size, hash, commit and run
$(VIEWS_ROOT)/$(1)/manifest.csv: $(addprefix $(VIEWS_ROOT)/$(1)/,$(call views_files,$(1))) flow/views/manifest.tcl FORCE
	VIEWS_LEVEL=$(1) VIEWS_DIR=$(VIEWS_ROOT)/$(1) VIEWS_RUN=$(VIEWS_RESULTS_$(1)) VIEWS_BLOCKS="$(VIEWS_BLOCKS_$(1))" \
	  VIEWS_FILES="$(call views_files,$(1))" tclsh flow/views/manifest.tcl
endef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_level,$(level))))

# Read the views back
views_check = VIEWS_STA="$(VIEWS_STA)" VIEWS_OPENROAD="$(VIEWS_OPENROAD)" VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
  $(foreach level,$(VIEWS_LEVELS),VIEWS_LIBS_$(level)="$(call views_cell_libs,$(level),SS)") tclsh flow/views/check.tcl

views-check:
	@$(views_check) $(VIEWS_ROOT) $(VIEWS_WORK)/check

# Drop a pin from a copy of the walker's TT model and require a failure
VIEWS_NEGATIVE = $(VIEWS_WORK)/negative
views-check-negative:
	rm -rf $(VIEWS_NEGATIVE)
	mkdir -p $(addprefix $(VIEWS_NEGATIVE)/,$(VIEWS_LEVELS))
	for level in $(VIEWS_LEVELS); do ln -s $(abspath $(VIEWS_ROOT))/$$level/* $(VIEWS_NEGATIVE)/$$level/; done
	rm $(VIEWS_NEGATIVE)/twe_walker/twe_walker_TT.lib
	sed '/^    pin("ctl_busy") {$$/,/^    }$$/d' $(VIEWS_ROOT)/twe_walker/twe_walker_TT.lib \
	  > $(VIEWS_NEGATIVE)/twe_walker/twe_walker_TT.lib
	grep -q 'pin("ctl_busy")' $(VIEWS_ROOT)/twe_walker/twe_walker_TT.lib
	! grep -q 'pin("ctl_busy")' $(VIEWS_NEGATIVE)/twe_walker/twe_walker_TT.lib
	@if $(views_check) $(VIEWS_NEGATIVE) $(VIEWS_NEGATIVE)/check > $(VIEWS_NEGATIVE)/check.log 2>&1; then \
	  cat $(VIEWS_NEGATIVE)/check.log; echo "views-check-negative: the check passed a model without ctl_busy"; exit 1; fi
	@grep "FAIL" $(VIEWS_NEGATIVE)/check.log
	@grep -q "twe_walker Liberty TT lacks: ctl_busy$$" $(VIEWS_NEGATIVE)/check.log
	@grep -q "twe_walker pins of every view: .* FAIL$$" $(VIEWS_NEGATIVE)/check.log
	@echo "views-check-negative: the check refused the model without ctl_busy"
