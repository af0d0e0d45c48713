# Testbench runs, in the simulator and in Verilator

BENCH_TOP := yarrow_vmu_tb
BENCH_FILES := model/vmu_model.sv tb/yarrow_vmu_tb.sv
BENCH_SRAMS := sram/fakeram_256x64.v sram/fakeregfile_128x64.v
BENCH_DIR := $(BUILD)/bench
BENCH_PERIOD_NS ?= 1

# kit cells that the RTL instantiates
BENCH_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS := $(BENCH_CELL_DIR)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(BENCH_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v

# one entry per run, in the order of the sign-off configuration; NAME:SEED adds a seed
BENCH_RUNS ?= latency throughput workload ordering dma power reset lite_reset registers random:1 random:2

BENCH_RTL := rtl/vmu_pkg.sv $(filter-out rtl/vmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_SRAMS) $(BENCH_CELLS) $(BENCH_FILES)

# Each run's log is kept, and the target fails when any run's last line
# is not BENCH PASS or a BENCH FAIL line appears anywhere. Verilator's own
# closing report (lines that begin with "- ") is not counted as the last line.
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in \
	    *:*) args="+test=$${run%%:*} +seed=$${run#*:}"; name="$${run%%:*}_$${run#*:}" ;; \
	    *) args="+test=$$run"; name=$$run ;; \
	  esac; \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  start=$$(date +%s%N); \
	  $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-12s %-5s %4d.%d s  %s\n' "$$name" "$$verdict" $$((tenths / 10)) $$((tenths % 10)) "$$(grep '^FIGURE' $$log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "bench: $$failed runs failed, logs in $(BENCH_DIR)/$(1)"; exit 1; fi
endef

.PHONY: bench bench-verilator

# Verilator, built from random initial state so that the bench is also
# run from an unknown start
$(BENCH_DIR)/verilator/vmu_bench: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(NUM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -o vmu_bench $(BENCH_SOURCES) > $(BENCH_DIR)/verilator/build.log 2>&1 \
	  || { grep '%Error' $(BENCH_DIR)/verilator/build.log | head -n 20; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/vmu_bench
	$(call bench_runs,verilator,$< +verilator+rand+reset+2 +verilator+seed+7)

# The simulator's command line for one run comes from the tool settings:
# $(call SIM_BENCH,file list,top module) followed by the run's plusargs.
$(BENCH_DIR)/bench.f: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench: $(BENCH_DIR)/bench.f
	@if [ -z '$(value SIM_BENCH)' ]; then echo "bench: the tool settings give no SIM_BENCH command"; exit 1; fi
	$(call bench_runs,sim,$(call SIM_BENCH,$<,$(BENCH_TOP)))
