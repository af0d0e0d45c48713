# Review bench of the DMA engine's address capture, in the simulator and in Verilator

REVIEW_DIR ?= $(BUILD)/review_dma
REVIEW_CASES ?= a b c d e f g h random

# The reference is the top as it was before the capture change, taken from
# a fixed commit so that the comparison stays meaningful once the change is
# committed. Its two changed modules are renamed, and the rest is shared.
REVIEW_BASE ?= 5dbd41ae6161ff11e43d26cce066a30cbf88b69a
REVIEW_OLD := $(REVIEW_DIR)/old/vmu_dma_old.sv $(REVIEW_DIR)/old/yarrow_vmu_old.sv

REVIEW_SHARED = rtl/vmu_pkg.sv $(filter-out rtl/vmu_pkg.sv rtl/vmu_dma.sv,$(sort $(wildcard rtl/*.sv))) \
  $(BENCH_SRAMS) $(BENCH_CELLS)
REVIEW_BENCH := tests/review/dma_capture_tb.sv

.PHONY: review-dma review-dma-case

$(REVIEW_DIR)/old/vmu_dma_old.sv:
	@mkdir -p $(@D)
	@git show $(REVIEW_BASE):rtl/vmu_dma.sv | sed 's/^module vmu_dma$$/module vmu_dma_old/' > $@.new
	@grep -q '^module vmu_dma_old$$' $@.new || { echo "review: FAIL the reference engine could not be renamed"; exit 1; }
	@mv $@.new $@

$(REVIEW_DIR)/old/yarrow_vmu_old.sv:
	@mkdir -p $(@D)
	@git show $(REVIEW_BASE):rtl/yarrow_vmu.sv \
	  | sed 's/^module yarrow_vmu$$/module yarrow_vmu_old/; s/^  vmu_dma u_dma (/  vmu_dma_old u_dma (/' > $@.new
	@grep -q '^module yarrow_vmu_old$$' $@.new && grep -q '^  vmu_dma_old u_dma ($$' $@.new \
	  || { echo "review: FAIL the reference top could not be renamed"; exit 1; }
	@mv $@.new $@

# Builds and runs every case in both simulators on the engine $(2), with
# logs and a verdict file in $(1). Verilator starts both tops from zeros,
# since random start values would differ between the two copies in every
# register without a reset and in the SRAMs; the simulator starts from x.
define review_bench
	@rm -rf $(1)
	@mkdir -p $(1)/sim $(1)/verilator
	@printf '%s\n' $(REVIEW_SHARED) $(2) $(REVIEW_OLD) $(REVIEW_BENCH) > $(1)/files.f
	@verilator --binary --timing -j $(NUM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module dma_capture_tb -Mdir $(1)/verilator -o review_bench \
	  -f $(1)/files.f > $(1)/verilator/build.log 2>&1 \
	  || { grep '%Error' $(1)/verilator/build.log | head -n 20; echo "verilator build failed" > $(1)/verilator/build.failed; }
	@for case in $(REVIEW_CASES); do \
	  for flavour in sim verilator; do \
	    log=$(1)/$$flavour/$$case.log; \
	    start=$$(date +%s%N); \
	    if [ $$flavour = sim ]; then \
	      $(call SIM_BENCH,$(1)/files.f,dma_capture_tb) +case=$$case +seed=1 > $$log 2>&1; \
	    elif [ -x $(1)/verilator/review_bench ]; then \
	      $(1)/verilator/review_bench +case=$$case +seed=1 +verilator+rand+reset+0 > $$log 2>&1; \
	    else echo "no Verilator build" > $$log; fi; \
	    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "REVIEW PASS" ] && ! grep -q 'REVIEW FAIL' $$log; then verdict=pass; \
	    elif grep -q '^REVIEW FAIL .* after the change and .* before' $$log; then verdict=caught; \
	    else verdict=FAIL; fi; \
	    echo "$$flavour $$case $$verdict" >> $(1)/verdicts; \
	    printf '%-10s %-7s %-7s %4d.%d s  %s\n' $$flavour $$case $$verdict $$((tenths / 10)) $$((tenths % 10)) \
	      "$$(grep '^FIGURE cycles' $$log | sed 's/^FIGURE //' | cut -c1-110)"; \
	  done; \
	done
endef

# Every case passes in both simulators.
review-dma: $(REVIEW_OLD)
	$(call review_bench,$(REVIEW_DIR)/good,rtl/vmu_dma.sv)
	@runs=$$(wc -l < $(REVIEW_DIR)/good/verdicts); failed=$$(grep -vc ' pass$$' $(REVIEW_DIR)/good/verdicts); \
	if [ $$runs -eq $$((2 * $(words $(REVIEW_CASES)))) ] && [ $$failed -eq 0 ]; then \
	  echo "review-dma: $$runs runs pass"; \
	else echo "review-dma: FAIL $$failed of $$runs runs, logs in $(REVIEW_DIR)/good"; exit 1; fi

# The broken copy keeps AW ready high for a second cycle after a handshake.
# It must be caught by a port comparison in every run of both simulators.
review-dma-case: $(REVIEW_OLD)
	@mkdir -p $(REVIEW_DIR)/broken_rtl
	@sed 's/aw_ready <= aw_ready_next;/aw_ready <= aw_ready_next || aw_fire;/' \
	  rtl/vmu_dma.sv > $(REVIEW_DIR)/broken_rtl/vmu_dma.sv
	@! cmp -s rtl/vmu_dma.sv $(REVIEW_DIR)/broken_rtl/vmu_dma.sv || { echo "review-dma-case: FAIL the broken copy could not be made"; exit 1; }
	$(call review_bench,$(REVIEW_DIR)/broken,$(REVIEW_DIR)/broken_rtl/vmu_dma.sv)
	@runs=$$(wc -l < $(REVIEW_DIR)/broken/verdicts); caught=$$(grep -c ' caught$$' $(REVIEW_DIR)/broken/verdicts); \
	if [ $$runs -eq $$((2 * $(words $(REVIEW_CASES)))) ] && [ $$caught -eq $$runs ]; then \
	  echo "review-dma-case: the broken copy is caught in all $$runs runs"; \
	else echo "review-dma-case: FAIL the broken copy was caught in $$caught of $$runs runs, logs in $(REVIEW_DIR)/broken"; exit 1; fi
