# Top-level testbench build and runs

TB_BUILD ?= build/tb
TB_JOBS ?= 3
TB_PERIOD_NS ?= 1
FLOW_HOME ?= /opt/orfs/flow

TB_RUNS := workload virus mbist reset_core reset_cfg forests tags bank0 binary64 stream loop regs

# Use the kit's clock gate model unless a project model of the cell exists
TB_ICG_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TB_ICG := $(if $(wildcard tb/models/ICGx1_ASAP7_75t_R.sv),,$(TB_ICG_KIT))

TB_RTL ?= $(wildcard rtl/*.sv)
TB_SOURCES := $(TB_RTL) $(wildcard tb/models/*.sv) $(TB_ICG) tb/twe_tb.sv
TB_BIN := $(TB_BUILD)/obj_dir/Vtwe_tb

.PHONY: tb-build tb-run $(addprefix tb-,$(TB_RUNS))

tb-build: $(TB_BIN)

$(TB_BIN): $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module twe_tb \
	  -Mdir $(TB_BUILD)/obj_dir -o Vtwe_tb $(TB_SOURCES)

# Run every test, then list the verdicts and the time each took
tb-run: $(TB_BIN)
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) +test=$$run +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -v '^- ' $(TB_BUILD)/logs/$$run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && \
	     ! grep -q 'BENCH FAIL\|%Error' $(TB_BUILD)/logs/$$run.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-12s %-4s %6.1f s  %s\n' $$run $$result $$(awk "BEGIN { print $$end - $$start }") "$$(grep -h '^FIGURE' $(TB_BUILD)/logs/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

$(addprefix tb-,$(TB_RUNS)): tb-%: $(TB_BIN)
	$(TB_BIN) +test=$* +period_ns=$(TB_PERIOD_NS)
