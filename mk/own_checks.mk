# Project checks beside the sign-off command

OWN_DIR := $(BUILD)/own
OWN_PLATFORM := $(FLOW_HOME)/platforms/asap7
OWN_PYTHON ?= python3

# latest layout of each level
# The routed results of the flow from the RTL (the release build) come
# first, then the placed ones.
own_latest = $(firstword $(wildcard $(RELEASE)/$(1)/final.$(2) $(BUILD)/$(1)/final.$(2)) $(BUILD)/$(1)/3_place.$(2))

# Checks never name them as prerequisites, so that a check never starts a
# layout run. A missing file fails the check that reads it.
OWN_NETLIST_$(SLICE) ?= $(call own_latest,$(SLICE),v)
OWN_NETLIST_$(TOP) ?= $(call own_latest,$(TOP),v)
OWN_ODB_$(SLICE) ?= $(call own_latest,$(SLICE),odb)
OWN_ODB_$(TOP) ?= $(call own_latest,$(TOP),odb)
OWN_SLICE_LEF ?= $(firstword $(wildcard $(RELEASE)/$(SLICE)/$(SLICE).lef $(BUILD)/$(SLICE)/$(SLICE).lef))

# kit cell models
# The kit models only the R flavour. The L and SL cells behave alike, so
# each model file is copied under the other flavours' names, without the
# primitives that the R files already define.
OWN_KIT_MODELS := $(sort $(wildcard $(OWN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))
OWN_FLAVOUR_MODELS := $(foreach vt,L SL,$(patsubst %.v,$(OWN_DIR)/cells/%_$(vt).v,$(notdir $(OWN_KIT_MODELS))))
OWN_CELL_MODELS := $(OWN_KIT_MODELS) $(OWN_FLAVOUR_MODELS)
OWN_SRAM_MODELS := sram/fakeram_256x64.v sram/fakeregfile_128x64.v

$(OWN_DIR)/cells/%_L.v: $(OWN_PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@

$(OWN_DIR)/cells/%_SL.v: $(OWN_PLATFORM)/verilog/stdcell/%.v
	@mkdir -p $(@D)
	@awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

.PHONY: own-checks own-checks-cases own-scan own-scan-case own-clamp own-clamp-case own-xstate own-xstate-case \
        own-utilization own-channels own-slvt own-ir own-idle-power own-figures own-figures-cases own-flat own-flat-case \
        own-slew own-slew-case own-resets own-resets-case own-unloaded-case

# The timing sessions read the grade's mode files, which they name from
# GRADE.
own-flat own-slew own-idle-power: export GRADE := $(GRADE)

# Every check runs, and the target fails at the end if any of them failed.
OWN_CHECK_TARGETS := own-floorplan own-scan own-xstate own-clamp own-figures own-flat own-slew own-resets
OWN_CASE_TARGETS := own-scan-case own-xstate-case own-clamp-case own-figures-cases own-flat-case own-slew-case \
  own-resets-case own-unloaded-case views-gds-case

own-checks:
	@failed=""; \
	for check in $(OWN_CHECK_TARGETS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi

own-checks-cases: $(OWN_CASE_TARGETS)

# floorplan and scan targets of both levels, the top's chain lengths among
# them, on the placed databases (CI runs it on the slice alone)
.PHONY: own-floorplan
own-floorplan:
	@failed=0; \
	for level in $(SLICE) $(TOP); do \
	  $(MAKE) --no-print-directory check-floorplan-$$level || failed=1; \
	done; \
	exit $$failed

# scan shift
# The chains are traced from the netlist, then shifted in the simulator with
# a random pattern, and each chain must give it back after its own length.
# A chain that can't be traced fails in the judgement, after the others
# have been shifted.
OWN_SCAN_OUT ?= $(OWN_DIR)/scan
OWN_SCAN_FILES_$(SLICE) = rtl/vmu_pkg.sv $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(OWN_NETLIST_$(SLICE))
OWN_SCAN_FILES_$(TOP) = $(OWN_SCAN_FILES_$(SLICE)) $(OWN_NETLIST_$(TOP))
OWN_SCAN_DEFINES_$(TOP) := SCAN_TOP

define own_scan_rule
.PHONY: own-scan-$(1)
own-scan-$(1): $$(OWN_FLAVOUR_MODELS)
	@mkdir -p $$(OWN_SCAN_OUT)/$(1)
	@for file in $$(OWN_SCAN_FILES_$(1)); do \
	  [ -f $$$$file ] || { echo "scan: FAIL $(1) no $$$$file"; exit 1; }; \
	done
	@$$(OWN_PYTHON) scripts/own/scan_chains.py prepare --level $(1) --slice-netlist $$(OWN_NETLIST_$(SLICE)) \
	  --top-netlist $$(OWN_NETLIST_$(TOP)) --out $$(OWN_SCAN_OUT)/$(1) > $$(OWN_SCAN_OUT)/$(1)/trace.log 2>&1; \
	status=$$$$?; grep -v '^scan: FAIL .* chain [0-9]* can.t be traced' $$(OWN_SCAN_OUT)/$(1)/trace.log; \
	[ -f $$(OWN_SCAN_OUT)/$(1)/cycles.txt ] || exit 1; \
	printf '%s\n' $$(OWN_SCAN_FILES_$(1)) tests/scan/scan_tb.sv > $$(OWN_SCAN_OUT)/$(1)/files.f; \
	$$(call SIM_NETLIST,$$(OWN_SCAN_OUT)/$(1)/files.f,scan_tb,$$(OWN_SCAN_DEFINES_$(1))) \
	  +stimulus=$$(OWN_SCAN_OUT)/$(1)/stimulus.hex +cycles=$$$$(cat $$(OWN_SCAN_OUT)/$(1)/cycles.txt) \
	  > $$(OWN_SCAN_OUT)/$(1)/sim.log 2>&1 \
	  || { echo "scan: FAIL $(1) the simulation ended with code $$$$?, log in $$(OWN_SCAN_OUT)/$(1)/sim.log"; exit 1; }; \
	$$(OWN_PYTHON) scripts/own/scan_chains.py judge --level $(1) --out $$(OWN_SCAN_OUT)/$(1) \
	  --log $$(OWN_SCAN_OUT)/$(1)/sim.log && [ $$$$status -eq 0 ]
endef

$(foreach level,$(LEVELS),$(eval $(call own_scan_rule,$(level))))

own-scan: own-scan-$(SLICE) own-scan-$(TOP)

# The slice of tests/cases/scan_stuck_flop.v traces like a good one, but a
# flop of chain 5 loads D, so the shift must fail on that chain alone.
own-scan-case:
	@mkdir -p $(OWN_DIR)/cases
	@$(MAKE) --no-print-directory own-scan-$(SLICE) OWN_NETLIST_$(SLICE)=tests/cases/scan_stuck_flop.v \
	  OWN_SCAN_OUT=$(OWN_DIR)/cases/scan > $(OWN_DIR)/cases/scan.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^scan: FAIL vmu_slice chain 5:' $(OWN_DIR)/cases/scan.log \
	    && [ $$(grep -c '^scan: FAIL' $(OWN_DIR)/cases/scan.log) -eq 1 ]; then \
	  echo "own-scan-case: the stuck flop of chain 5 is caught"; \
	else \
	  echo "own-scan-case: the stuck flop was not caught, log in $(OWN_DIR)/cases/scan.log"; exit 1; \
	fi

# four-state simulation
# The slice netlist is read under another name behind the model of its
# switched rail in tests/xstate, which makes its outputs unknown while the
# rail is off.
OWN_XSTATE_OUT ?= $(OWN_DIR)/xstate
OWN_XSTATE_TOP ?= $(OWN_NETLIST_$(TOP))
OWN_XSTATE_FILES = rtl/vmu_pkg.sv $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(OWN_XSTATE_OUT)/vmu_slice_core.v \
  tests/xstate/vmu_rail.sv tests/xstate/vmu_slice_rail.sv $(OWN_XSTATE_TOP) tests/xstate/xstate_tb.sv

own-xstate: $(OWN_FLAVOUR_MODELS)
	@mkdir -p $(OWN_XSTATE_OUT)
	@for file in $(OWN_NETLIST_$(SLICE)) $(OWN_XSTATE_TOP); do \
	  [ -f $$file ] || { echo "xstate: FAIL no $$file"; exit 1; }; \
	done
	@sed 's/^module vmu_slice\b/module vmu_slice_core/' $(OWN_NETLIST_$(SLICE)) > $(OWN_XSTATE_OUT)/vmu_slice_core.v
	@printf '%s\n' $(OWN_XSTATE_FILES) > $(OWN_XSTATE_OUT)/files.f
	@$(call SIM_NETLIST,$(OWN_XSTATE_OUT)/files.f,xstate_tb,) > $(OWN_XSTATE_OUT)/sim.log 2>&1; status=$$?; \
	grep '^xstate:' $(OWN_XSTATE_OUT)/sim.log; \
	if [ $$status -ne 0 ]; then echo "xstate: FAIL the simulation ended with code $$status, log in $(OWN_XSTATE_OUT)/sim.log"; exit 1; fi; \
	[ $$(grep -c '^xstate: PASS' $(OWN_XSTATE_OUT)/sim.log) -eq 2 ] && ! grep -q '^xstate: FAIL' $(OWN_XSTATE_OUT)/sim.log

# tests/cases/xstate_open_clamps.txt ties open the clamps of slice 0, so its
# unknown outputs must reach the top's outputs once the rail is off.
own-xstate-case:
	@mkdir -p $(OWN_DIR)/cases/xstate
	@$(OWN_PYTHON) scripts/own/open_clamps.py --netlist $(OWN_NETLIST_$(TOP)) --case tests/cases/xstate_open_clamps.txt \
	  --out $(OWN_DIR)/cases/xstate/top_open_clamps.v > $(OWN_DIR)/cases/xstate.log 2>&1 \
	  || { echo "own-xstate-case: the case's clamps are not in the netlist"; exit 1; }
	@$(MAKE) --no-print-directory own-xstate OWN_XSTATE_OUT=$(OWN_DIR)/cases/xstate \
	  OWN_XSTATE_TOP=$(OWN_DIR)/cases/xstate/top_open_clamps.v >> $(OWN_DIR)/cases/xstate.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^xstate: FAIL VDD_VX off' $(OWN_DIR)/cases/xstate.log \
	    && grep -q '^xstate: lane0_vld_data unknown' $(OWN_DIR)/cases/xstate.log; then \
	  echo "own-xstate-case: the open clamps of slice 0 are caught"; \
	else \
	  echo "own-xstate-case: the open clamps were not caught, log in $(OWN_DIR)/cases/xstate.log"; exit 1; \
	fi

# clamp structure
own-clamp:
	@$(OWN_PYTHON) scripts/own/clamp_structure.py --top-netlist $(OWN_NETLIST_$(TOP)) --slice-netlist $(OWN_NETLIST_$(SLICE))

# tests/cases/clamp_bypass.v has a clamp on a lane input as its enable, a
# buffer ahead of a slice output's clamp and a lane input with no clamp.
own-clamp-case:
	@mkdir -p $(OWN_DIR)/cases
	@$(OWN_PYTHON) scripts/own/clamp_structure.py --top-netlist tests/cases/clamp_bypass.v \
	  --slice-netlist tests/cases/clamp_bypass.v --slices 1 > $(OWN_DIR)/cases/clamp.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^clamp: FAIL enable: 3 of 4' $(OWN_DIR)/cases/clamp.log \
	    && grep -q '^clamp: u_slice0/mt_rsp_valid reaches rebuffer1/A' $(OWN_DIR)/cases/clamp.log \
	    && grep -q '^clamp: lane0_req_we reaches req_we_reg/D' $(OWN_DIR)/cases/clamp.log \
	    && [ $$(grep -c '^clamp: FAIL' $(OWN_DIR)/cases/clamp.log) -eq 3 ]; then \
	  echo "own-clamp-case: the three broken clamps are caught"; \
	else \
	  echo "own-clamp-case: the broken clamps were not all caught, log in $(OWN_DIR)/cases/clamp.log"; exit 1; \
	fi

# reset structure
# Each mode holds the set_case_analysis values of its own mode file. The
# cells' logic comes from the kit's RVT Liberty files at TT, and the L and
# SL cells share it. The slice netlist gives only its ports.
OWN_RESETS_OUT ?= $(OWN_DIR)/resets
OWN_RESETS_MODES := func vx_off
OWN_RESETS_LIBERTY := $(wildcard $(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_RVT_TT_*.lib*)
OWN_RESETS_RUN = $(OWN_PYTHON) scripts/own/reset_structure.py --liberty $(OWN_RESETS_LIBERTY)

own-resets:
	@mkdir -p $(OWN_RESETS_OUT)
	@failed=0; \
	for mode in $(OWN_RESETS_MODES); do \
	  $(OWN_RESETS_RUN) --netlist $(OWN_NETLIST_$(TOP)) --blackbox $(OWN_SRAM_MODELS) $(OWN_NETLIST_$(SLICE)) \
	    --mode $$mode --sdc constraints/$(TOP)$(GRADE)_$$mode.sdc > $(OWN_RESETS_OUT)/$$mode.log 2>&1 || failed=1; \
	  cat $(OWN_RESETS_OUT)/$$mode.log; \
	done; \
	exit $$failed

# tests/cases/reset_nand_register.v lets rst_n reach an ordinary register
# through a NAND beside its synchronizer, and reset_split_first_stage.v lets
# the first stage of u_csr_rst_sync feed a second register. Each must fail
# on that port alone.
own-resets-case:
	@mkdir -p $(OWN_RESETS_OUT)
	@$(OWN_RESETS_RUN) --netlist tests/cases/reset_nand_register.v --mode func --hold test_mode=0 --hold scan_en=0 \
	  > $(OWN_RESETS_OUT)/case_nand_register.log 2>&1; status=$$?; \
	log=$(OWN_RESETS_OUT)/case_nand_register.log; \
	if [ $$status -ne 0 ] && grep -q '^resets: FAIL func rst_n reaches 2 pins, 1 of them on 1 synchronizer (u_rst_sync), 1 elsewhere$$' $$log \
	    && grep -qF 'resets: func rst_n reaches u_burst.start_q$$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R, data) through rst_n, u_burst.start_gate (A to Y)' $$log \
	    && [ $$(grep -c '^resets: FAIL' $$log) -eq 1 ]; then \
	  echo "own-resets-case: rst_n reaching a register through a NAND is caught"; \
	else \
	  echo "own-resets-case: rst_n reaching a register through a NAND was not caught, log in $$log"; exit 1; \
	fi
	@$(OWN_RESETS_RUN) --netlist tests/cases/reset_split_first_stage.v --mode func --hold test_mode=0 --hold scan_en=0 \
	  > $(OWN_RESETS_OUT)/case_split_first_stage.log 2>&1; status=$$?; \
	log=$(OWN_RESETS_OUT)/case_split_first_stage.log; \
	if [ $$status -ne 0 ] && grep -q '^resets: FAIL func csr_rst_n .* with a faulty first stage in u_csr_rst_sync$$' $$log \
	    && grep -q '^resets: func u_csr_rst_sync first stage reaches 2 loads, .*u_csr.early_q' $$log \
	    && [ $$(grep -c '^resets: FAIL' $$log) -eq 1 ]; then \
	  echo "own-resets-case: the first stage of u_csr_rst_sync feeding two registers is caught"; \
	else \
	  echo "own-resets-case: the split first stage was not caught, log in $$log"; exit 1; \
	fi

# unloaded outputs
# The final stage calls the check of flow/unloaded_outputs.tcl. In
# tests/cases/unloaded_buffer.v one buffer drives nothing, beside an adder's
# unused carry, a spare cell and a tie cell with a load, which must pass.
own-unloaded-case:
	@mkdir -p $(OWN_DIR)/cases
	@$(LAYOUT_RUN) tests/cases/unloaded_outputs_case.tcl > $(OWN_DIR)/cases/unloaded.log 2>&1; status=$$?; \
	log=$(OWN_DIR)/cases/unloaded.log; \
	if [ $$status -ne 0 ] && grep -q '^unloaded: FAIL 1 of 7 outputs drive nothing: u_dangling/Y (BUFx2_ASAP7_75t_R, no load on dangling); allowed 1 on FAx1' $$log; then \
	  echo "own-unloaded-case: the buffer that drives nothing is caught"; \
	else \
	  echo "own-unloaded-case: the buffer that drives nothing was not caught, log in $$log"; exit 1; \
	fi

# figures that the sign-off command does not judge
OWN_SIGNOFF_REPORT_$(SLICE) ?= $(BUILD)/signoff/$(SLICE)/report.json
OWN_SIGNOFF_REPORT_$(TOP) ?= $(BUILD)/signoff/$(TOP)/report.json

own-figures:
	@failed=""; \
	for check in own-utilization own-channels own-slvt own-ir own-idle-power; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	[ -z "$$failed" ]

own-utilization:
	@mkdir -p $(OWN_DIR)
	@LEVEL=$(SLICE) OWN_LAYOUT=$(OWN_ODB_$(SLICE)) OWN_SLICE_LEF=$(OWN_SLICE_LEF) $(LAYOUT_RUN) scripts/own/layout_figures.tcl > $(OWN_DIR)/utilization.log 2>&1; \
	status=$$?; grep '^figures:' $(OWN_DIR)/utilization.log || echo "figures: FAIL no result, log in $(OWN_DIR)/utilization.log"; \
	exit $$status

own-channels:
	@mkdir -p $(OWN_DIR)
	@LEVEL=$(TOP) OWN_LAYOUT=$(OWN_ODB_$(TOP)) OWN_SLICE_LEF=$(OWN_SLICE_LEF) $(LAYOUT_RUN) scripts/own/layout_figures.tcl > $(OWN_DIR)/channels.log 2>&1; \
	status=$$?; grep '^figures:' $(OWN_DIR)/channels.log || echo "figures: FAIL no result, log in $(OWN_DIR)/channels.log"; \
	exit $$status

own-slvt:
	@$(OWN_PYTHON) scripts/own/slvt_share.py --slice-netlist $(OWN_NETLIST_$(SLICE)) --top-netlist $(OWN_NETLIST_$(TOP))

own-ir:
	@$(OWN_PYTHON) scripts/own/ir_sum.py --slice-report $(OWN_SIGNOFF_REPORT_$(SLICE)) --top-report $(OWN_SIGNOFF_REPORT_$(TOP))$(if $(GRADE), \
	  --grade $(GRADE))

# idle power
# Parked activity comes from the four-state bench, parked with the rail on.
# Full-load activity comes from the testbench's workload run on the same
# netlists, between 300 and 500 cycles into its workload window. Both
# simulations dump nets only, which scripts/own/vcd_pins.py turns into pin
# activity for the power analysis at TT.
OWN_POWER_OUT ?= $(OWN_DIR)/power
OWN_POWER_WINDOW_CYCLES := 300 500

# The bench runs at the clk period of the grade's func mode file, and the
# window is given to it in whole ns.
OWN_FUNC_SDC := constraints/$(TOP)$(GRADE)_func.sdc
OWN_PERIOD_PS = $(or $(shell sed -n 's/^set clk_period \([0-9.]*\)$$/\1/p' $(OWN_FUNC_SDC) 2>/dev/null), \
  $(error power: FAIL no clk_period in $(OWN_FUNC_SDC)))
OWN_PERIOD_NS = $(shell awk 'BEGIN {printf "%g", $(OWN_PERIOD_PS) / 1000}')
OWN_POWER_WINDOW_NS = $(strip $(foreach cycles,$(OWN_POWER_WINDOW_CYCLES), \
  $(shell awk 'BEGIN {printf "%d", $(cycles) * $(OWN_PERIOD_PS) / 1000 + 0.5}')))
OWN_POWER_CELLS = rtl/vmu_pkg.sv $(OWN_CELL_MODELS) $(OWN_SRAM_MODELS) $(OWN_POWER_OUT)/vmu_slice.v
OWN_POWER_SESSION = OWN_SLICE_NETLIST=$(OWN_POWER_OUT)/vmu_slice.v OWN_TOP_NETLIST=$(OWN_POWER_OUT)/yarrow_vmu.v \
  OWN_SLICE_SPEF="$(OWN_SPEF_$(SLICE)_ss)" OWN_TOP_SPEF="$(OWN_SPEF_$(TOP)_ss)"
OWN_POWER_CONVERT = $(OWN_PYTHON) scripts/own/vcd_pins.py --top-netlist $(OWN_POWER_OUT)/yarrow_vmu.v \
  --slice-netlist $(OWN_POWER_OUT)/vmu_slice.v

OWN_DECAP_LIB = $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

own-idle-power: $(OWN_FLAVOUR_MODELS)
	@mkdir -p $(OWN_POWER_OUT)
	@rm -f $(OWN_POWER_OUT)/full_first.status $(OWN_POWER_OUT)/full_sim.status
	@for file in $(OWN_NETLIST_$(SLICE)) $(OWN_NETLIST_$(TOP)); do \
	  [ -f $$file ] || { echo "power: FAIL no $$file"; exit 1; }; \
	done
	@cp $(OWN_NETLIST_$(SLICE)) $(OWN_POWER_OUT)/vmu_slice.v
	@cp $(OWN_NETLIST_$(TOP)) $(OWN_POWER_OUT)/yarrow_vmu.v
	@printf '%s\n' $(OWN_POWER_CELLS) tests/xstate/vmu_rail.sv $(OWN_POWER_OUT)/yarrow_vmu.v tests/xstate/xstate_tb.sv \
	  > $(OWN_POWER_OUT)/parked.f
	@$(call SIM_NETLIST,$(OWN_POWER_OUT)/parked.f,xstate_tb,) +park_vcd=$(OWN_POWER_OUT)/parked_nets.vcd \
	  > $(OWN_POWER_OUT)/parked_sim.log 2>&1 \
	  || { echo "power: FAIL the parked simulation ended with code $$?, log in $(OWN_POWER_OUT)/parked_sim.log"; exit 1; }
	@grep '^xstate: note parked' $(OWN_POWER_OUT)/parked_sim.log | sed 's/^xstate: note/power: note/'
	@printf '%s\n' $(OWN_POWER_CELLS) $(OWN_POWER_OUT)/yarrow_vmu.v $(BENCH_FILES) tests/power/activity_window.sv \
	  > $(OWN_POWER_OUT)/full.f
	@$(call SIM_NETLIST,$(OWN_POWER_OUT)/full.f,$(BENCH_TOP),) +test=workload +period_ns=$(OWN_PERIOD_NS) \
	  > $(OWN_POWER_OUT)/full_first.log 2>&1; echo $$? > $(OWN_POWER_OUT)/full_first.status; \
	start=$$(sed -n 's/^FIGURE workload_start_ns \([0-9]*\)$$/\1/p' $(OWN_POWER_OUT)/full_first.log); \
	[ -n "$$start" ] || { echo "power: FAIL the workload run gives no workload_start_ns, log in $(OWN_POWER_OUT)/full_first.log"; exit 1; }; \
	set -- $(OWN_POWER_WINDOW_NS); from=$$((start + $$1)); to=$$((start + $$2)); \
	echo "$$from $$to" > $(OWN_POWER_OUT)/window.txt; \
	echo "power: note full-load activity from the bench's test=workload run, $$from to $$to ns"; \
	$(call SIM_NETLIST,$(OWN_POWER_OUT)/full.f,$(BENCH_TOP) activity_window,) +test=workload +period_ns=$(OWN_PERIOD_NS) \
	  +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$(OWN_POWER_OUT)/full_nets.vcd \
	  > $(OWN_POWER_OUT)/full_sim.log 2>&1; echo $$? > $(OWN_POWER_OUT)/full_sim.status; \
	grep -q '^activity: dumped' $(OWN_POWER_OUT)/full_sim.log \
	  || { echo "power: FAIL the workload run dumped no activity, log in $(OWN_POWER_OUT)/full_sim.log"; exit 1; }
	@$(OWN_POWER_CONVERT) --vcd $(OWN_POWER_OUT)/parked_nets.vcd --scope xstate_tb/dut --out $(OWN_POWER_OUT)/parked.vcd
	@$(OWN_POWER_CONVERT) --vcd $(OWN_POWER_OUT)/full_nets.vcd --scope $(BENCH_TOP)/dut --out $(OWN_POWER_OUT)/full.vcd
	@$(OWN_POWER_SESSION) OWN_ACTIVITY=parked OWN_VCD=$(OWN_POWER_OUT)/parked.vcd OWN_VCD_SCOPE=xstate_tb/dut \
	  $(LAYOUT_RUN) scripts/own/power_activity.tcl > $(OWN_POWER_OUT)/parked_power.log 2>&1 || true
	@$(OWN_POWER_SESSION) OWN_ACTIVITY=full OWN_VCD=$(OWN_POWER_OUT)/full.vcd OWN_VCD_SCOPE=$(BENCH_TOP)/dut \
	  $(LAYOUT_RUN) scripts/own/power_activity.tcl > $(OWN_POWER_OUT)/full_power.log 2>&1 || true
	@$(OWN_PYTHON) scripts/own/power_ratio.py --parked $(OWN_POWER_OUT)/parked_power.log --full $(OWN_POWER_OUT)/full_power.log \
	  --bench-log $(OWN_POWER_OUT)/full_first.log --bench-status "$$(cat $(OWN_POWER_OUT)/full_first.status)" \
	  --window-log $(OWN_POWER_OUT)/full_sim.log --window-status "$$(cat $(OWN_POWER_OUT)/full_sim.status)" \
	  --window $$(cat $(OWN_POWER_OUT)/window.txt) \
	  --decap-def $(call own_latest,$(SLICE),def):4 --decap-def $(call own_latest,$(TOP),def):1 --leakage-lib $(OWN_DECAP_LIB)

# Each case must fail its figure: a slice core filled past 100%, a slice
# 20 um away from the vertical arm, a level with half its cells in SLVT,
# a VDD_VX drop that adds up to 3.4% at 1.25 times peak, an idle power of
# 20% whose full-load run reports an error inside its window and whose
# full-load activity runs the clock 22 times too slowly, and an idle power
# that passes while the workload run fails 4,160 ns after the window.
own-figures-cases:
	@mkdir -p $(OWN_DIR)/cases
	@LEVEL=$(SLICE) OWN_LAYOUT=tests/cases/slice_overfull.def OWN_SLICE_LEF=$(OWN_SLICE_LEF) $(LAYOUT_RUN) scripts/own/layout_figures.tcl \
	  > $(OWN_DIR)/cases/utilization.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^figures: FAIL slice utilization' $(OWN_DIR)/cases/utilization.log; then \
	  echo "own-figures-cases: the overfull slice is caught"; \
	else echo "own-figures-cases: the overfull slice was not caught"; exit 1; fi
	@LEVEL=$(TOP) OWN_LAYOUT=tests/cases/top_plain_channel.def OWN_SLICE_LEF=$(OWN_SLICE_LEF) $(LAYOUT_RUN) scripts/own/layout_figures.tcl \
	  > $(OWN_DIR)/cases/channels.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^figures: FAIL plain channels between slices at most 20.00 um' $(OWN_DIR)/cases/channels.log; then \
	  echo "own-figures-cases: the 20 um channel is caught"; \
	else echo "own-figures-cases: the 20 um channel was not caught"; exit 1; fi
	@$(OWN_PYTHON) scripts/own/slvt_share.py --slice-netlist tests/cases/slvt_heavy.v --top-netlist tests/cases/slvt_heavy.v \
	  > $(OWN_DIR)/cases/slvt.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^slvt: FAIL vmu_slice' $(OWN_DIR)/cases/slvt.log \
	    && grep -q '^slvt: PASS yarrow_vmu' $(OWN_DIR)/cases/slvt.log; then \
	  echo "own-figures-cases: the SLVT-heavy slice is caught"; \
	else echo "own-figures-cases: the SLVT-heavy slice was not caught"; exit 1; fi
	@$(OWN_PYTHON) scripts/own/ir_sum.py --slice-report tests/cases/ir_slice_report.json \
	  --top-report tests/cases/ir_top_report.json > $(OWN_DIR)/cases/ir.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^ir: FAIL VDD_VX' $(OWN_DIR)/cases/ir.log \
	    && [ $$(grep -c '^ir: FAIL' $(OWN_DIR)/cases/ir.log) -eq 1 ]; then \
	  echo "own-figures-cases: the summed VDD_VX drop is caught"; \
	else echo "own-figures-cases: the summed VDD_VX drop was not caught"; exit 1; fi
	@$(OWN_PYTHON) scripts/own/power_ratio.py --parked tests/cases/power_parked.log --full tests/cases/power_full.log \
	  --bench-log tests/cases/power_bench.log --bench-status 1 --window-log tests/cases/power_bench.log --window-status 1 \
	  --window 1512 1712 > $(OWN_DIR)/cases/power.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^power: FAIL idle standard-cell power 20.0%' $(OWN_DIR)/cases/power.log \
	    && grep -q '^power: FAIL the workload run reports an error at 1599.5 ns, inside the activity window' $(OWN_DIR)/cases/power.log \
	    && grep -q '^power: FAIL the full-load activity gives clk a mean period of 22653' $(OWN_DIR)/cases/power.log; then \
	  echo "own-figures-cases: the idle power and the failing workload are caught"; \
	else echo "own-figures-cases: the idle power case was not caught"; exit 1; fi
	@$(OWN_PYTHON) scripts/own/power_ratio.py --parked tests/cases/power_late_parked.log --full tests/cases/power_late_full.log \
	  --bench-log tests/cases/power_late_bench.log --bench-status 1 --window-log tests/cases/power_late_window.log \
	  --window-status 0 --window 1514 1714 > $(OWN_DIR)/cases/power_late.log 2>&1; status=$$?; \
	log=$(OWN_DIR)/cases/power_late.log; \
	if [ $$status -ne 0 ] && grep -q '^power: FAIL the workload run reports an error at 5873.5 ns, 4159.5 ns after the activity window' $$log \
	    && grep -q "^power: FAIL the workload run ends with 'BENCH FAIL workload: 1 errors', not 'BENCH PASS'" $$log \
	    && grep -q '^power: PASS idle standard-cell power 1.3%' $$log && ! grep -q '^power: FAIL the windowed' $$log; then \
	  echo "own-figures-cases: the workload error after the activity window is caught"; \
	else echo "own-figures-cases: the workload error after the activity window was not caught, log in $$log"; exit 1; fi
	@$(OWN_PYTHON) scripts/own/power_ratio.py --parked tests/cases/power_late_parked.log --full tests/cases/power_late_full.log \
	  --bench-log tests/cases/power_late_window.log --bench-status 0 --window-log tests/cases/power_late_window.log \
	  --window-status 0 --window 1514 1714 --decap-def tests/cases/no_such_layout.def:4 --leakage-lib $(OWN_DECAP_LIB) \
	  > $(OWN_DIR)/cases/power_decap.log 2>&1; status=$$?; \
	log=$(OWN_DIR)/cases/power_decap.log; \
	if [ $$status -ne 0 ] && grep -q '^power: FAIL no DEF tests/cases/no_such_layout.def' $$log; then \
	  echo "own-figures-cases: a layout without its DEF for the decap leakage is caught"; \
	else echo "own-figures-cases: a layout without its DEF for the decap leakage was not caught, log in $$log"; exit 1; fi

# flat timing and skew
# Each level's parasitics come from the sign-off run's extraction, else from
# the flow's routed database. ASAP7 has one set of RC rules, so the flow's
# single SPEF serves both corners.
OWN_FLAT_MODES := func vx_off shift
OWN_FLAT_CORNERS := ss ff
OWN_FLAT_OUT ?= $(OWN_DIR)/flat
own_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(2).spef $(RELEASE)/$(1)/final.spef $(BUILD)/$(1)/final.spef))
OWN_SPEF_$(SLICE)_ss ?= $(call own_spef,$(SLICE),SS)
OWN_SPEF_$(SLICE)_ff ?= $(call own_spef,$(SLICE),FF)
OWN_SPEF_$(TOP)_ss ?= $(call own_spef,$(TOP),SS)
OWN_SPEF_$(TOP)_ff ?= $(call own_spef,$(TOP),FF)

own-flat:
	@mkdir -p $(OWN_FLAT_OUT)
	@failed=0; \
	for mode in $(OWN_FLAT_MODES); do \
	  for corner in $(OWN_FLAT_CORNERS); do \
	    case $$corner in \
	      ss) slice_spef="$(OWN_SPEF_$(SLICE)_ss)"; top_spef="$(OWN_SPEF_$(TOP)_ss)" ;; \
	      ff) slice_spef="$(OWN_SPEF_$(SLICE)_ff)"; top_spef="$(OWN_SPEF_$(TOP)_ff)" ;; \
	    esac; \
	    log=$(OWN_FLAT_OUT)/$${mode}_$$corner.log; \
	    OWN_MODE=$$mode OWN_CORNER=$$corner OWN_SLICE_NETLIST=$(OWN_NETLIST_$(SLICE)) OWN_TOP_NETLIST=$(OWN_NETLIST_$(TOP)) \
	      OWN_SLICE_SPEF=$$slice_spef OWN_TOP_SPEF=$$top_spef $(LAYOUT_RUN) scripts/own/flat_timing.tcl > $$log 2>&1 \
	      || failed=1; \
	    grep '^flat:' $$log || { echo "flat: FAIL $$mode $$corner no result, log in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# tests/cases/flat_slice_clock_load.spef puts 50 pF on the slice's clock
# port net, so the slice registers must set the latest clock arrival.
own-flat-case:
	@mkdir -p $(OWN_DIR)/cases
	@$(MAKE) --no-print-directory own-flat OWN_FLAT_MODES=func OWN_FLAT_CORNERS=ss OWN_FLAT_OUT=$(OWN_DIR)/cases/flat \
	  OWN_SPEF_$(SLICE)_ss=tests/cases/flat_slice_clock_load.spef > $(OWN_DIR)/cases/flat.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^flat: FAIL func ss skew of clk .* u_slice[0-3]/[^ ]* at [0-9.]*), limit' $(OWN_DIR)/cases/flat.log; then \
	  echo "own-flat-case: the loaded slice clock is caught"; \
	else \
	  echo "own-flat-case: the loaded slice clock was not caught, log in $(OWN_DIR)/cases/flat.log"; exit 1; \
	fi

# clock-path slew
# Only a constraint file that names -clock_path can set the limit, so
# without one the check passes with a note and starts no session.
OWN_SLEW_OUT ?= $(OWN_DIR)/slew
OWN_SLEW_EXTRA_SDC ?=
OWN_SLEW_RUNS ?= $(SLICE):func $(SLICE):shift $(TOP):func $(TOP):vx_off $(TOP):shift

own-slew:
	@mkdir -p $(OWN_SLEW_OUT)
	@if [ -z "$(OWN_SLEW_EXTRA_SDC)" ] && ! grep -q -- '-clock_path' constraints/*.sdc; then \
	  echo "slew: PASS note: no file under constraints/ limits clock-path slew (set_max_transition -clock_path), so nothing is measured"; \
	  exit 0; \
	fi; \
	failed=0; \
	for run in $(OWN_SLEW_RUNS); do \
	  level=$${run%%:*}; mode=$${run#*:}; \
	  for corner in $(OWN_FLAT_CORNERS); do \
	    case $$corner in \
	      ss) slice_spef="$(OWN_SPEF_$(SLICE)_ss)"; top_spef="$(OWN_SPEF_$(TOP)_ss)" ;; \
	      ff) slice_spef="$(OWN_SPEF_$(SLICE)_ff)"; top_spef="$(OWN_SPEF_$(TOP)_ff)" ;; \
	    esac; \
	    log=$(OWN_SLEW_OUT)/$${level}_$${mode}_$$corner.log; \
	    OWN_LEVEL=$$level OWN_MODE=$$mode OWN_CORNER=$$corner OWN_SLICE_NETLIST=$(OWN_NETLIST_$(SLICE)) \
	      OWN_TOP_NETLIST=$(OWN_NETLIST_$(TOP)) OWN_SLICE_SPEF=$$slice_spef OWN_TOP_SPEF=$$top_spef \
	      OWN_SLEW_EXTRA_SDC="$(OWN_SLEW_EXTRA_SDC)" $(LAYOUT_RUN) scripts/own/clock_slew.tcl > $$log 2>&1 || failed=1; \
	    grep '^slew:' $$log || { echo "slew: FAIL $$level $$mode $$corner no result, log in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed

# tests/cases/clock_slew_limit.sdc adds a clock-path limit of 5 ps to the
# slice's func mode, which every clock pin must break.
own-slew-case:
	@mkdir -p $(OWN_DIR)/cases
	@$(MAKE) --no-print-directory own-slew OWN_SLEW_RUNS=$(SLICE):func OWN_FLAT_CORNERS=ss OWN_SLEW_OUT=$(OWN_DIR)/cases/slew \
	  OWN_SLEW_EXTRA_SDC=tests/cases/clock_slew_limit.sdc > $(OWN_DIR)/cases/slew.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^slew: FAIL vmu_slice func ss [1-9][0-9]* of [0-9]* clock pins over 5.0 ps' $(OWN_DIR)/cases/slew.log; then \
	  echo "own-slew-case: the 5 ps clock-path limit is broken as it must be"; \
	else \
	  echo "own-slew-case: the 5 ps clock-path limit was not judged, log in $(OWN_DIR)/cases/slew.log"; exit 1; \
	fi
