# Hand-off views of the top, from the release build of both levels

VIEWS_DIR := $(RELEASE)/$(TOP)/views
VIEW_CORNERS := ss tt ff
VIEW_STATES := func vx_off
VIEW_MODES := func vx_off shift

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(foreach state,$(VIEW_STATES),$(VIEWS_DIR)/$(TOP)_$(corner)_$(state).lib))
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)
VIEW_NETLISTS := $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_pg.v
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc)
VIEW_FILES := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_NETLISTS) $(VIEW_SDCS) \
  $(VIEWS_DIR)/$(TOP).upf

# The views read the routed databases that make release leaves but never name
# them as prerequisites, so that this target starts no layout run. Their
# content goes into the stamp, and a missing one stops the target.
VIEW_INPUTS := $(RELEASE)/$(TOP)/final.odb $(RELEASE)/$(TOP)/final.def $(RELEASE)/$(TOP)/final.gds $(RELEASE_SLICE_VIEWS)
VIEW_SCRIPTS := flow/common.tcl $(call level_settings,$(TOP)) flow/arrival.tcl flow/views_lef.tcl flow/views_netlist.tcl \
  flow/views_timing.tcl flow/views_sdc.tcl upf/$(TOP).upf
VIEW_STAMP := $(RELEASE)/$(TOP)/stamps/views.sha

.PHONY: views views-gds-case

$(VIEW_STAMP): $(VIEW_SCRIPTS) $(CONSTRAINTS) $(wildcard constraints/$(TOP)$(GRADE)_abstract_*.sdc) FORCE
	@for file in $(VIEW_INPUTS); do \
	  [ -f $$file ] || { echo "views: FAIL no $$file, which make release writes"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@sha256sum $(VIEW_INPUTS) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# GDS and UPF
$(VIEWS_DIR)/$(TOP).gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(RELEASE)/$(TOP)/final.gds $@

$(VIEWS_DIR)/$(TOP).upf: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp upf/$(TOP).upf $@

# LEF and netlists
$(VIEWS_DIR)/$(TOP).lef: $(VIEW_STAMP)
	$(call release_stage,$(TOP),views_lef,8_views_lef)

$(VIEW_NETLISTS) &: $(VIEW_STAMP)
	$(call release_stage,$(TOP),views_netlist,8_views_netlist)

# Liberty and SPEF
# The func session of a corner extracts its SPEF, which the vx_off session
# then reads.
define view_corner_rules
$(VIEWS_DIR)/$(TOP)_$(1)_func.lib $(VIEWS_DIR)/$(TOP)_$(1).spef &: $(VIEW_STAMP)
	$$(call release_stage,$(TOP),views_timing,8_views_$(1)_func,CORNER=$(1) VIEW_STATE=func \
	  SDC_FILE=constraints/$(TOP)$(GRADE)_abstract_func.sdc)

$(VIEWS_DIR)/$(TOP)_$(1)_vx_off.lib: $(VIEWS_DIR)/$(TOP)_$(1).spef
	$$(call release_stage,$(TOP),views_timing,8_views_$(1)_vx_off,CORNER=$(1) VIEW_STATE=vx_off \
	  SDC_FILE=constraints/$(TOP)$(GRADE)_abstract_vx_off.sdc)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(corner))))

# SDC of each mode, resolved at SS
$(VIEW_SDCS): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_STAMP)
	$(call release_stage,$(TOP),views_sdc,8_views_sdc_$*,VIEW_MODE=$* SDC_FILE=constraints/$(TOP)$(GRADE)_$*.sdc)

# checks
# Every check runs, and the target fails at the end if any of them failed.
# The top's GDS must place the four slices and the two staging SRAMs. No
# shape of either level's GDS may reach past that level's die.
VIEW_BLOCKS := $(SLICE):4 $(addsuffix :2,$(MACROS_$(TOP)))
VIEW_LAYERS := $(PLATFORM)/KLayout/asap7.lyp
VIEW_GDS_RUN = $(PYTHON_EXE) flow/views_gds.py --layers $(VIEW_LAYERS)

views: $(VIEW_FILES)
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  log=$(RELEASE)/$(TOP)/logs/8_views_readback_$$mode.log; \
	  LEVEL=$(TOP) BUILD_ROOT=$(RELEASE) GRADE=$(GRADE) VIEW_MODE=$$mode $(LAYOUT_RUN) flow/views_readback.tcl > $$log 2>&1 || failed=1; \
	  grep '^views:' $$log || { echo "views: FAIL $$mode no result, log in $$log"; failed=1; }; \
	done; \
	log=$(RELEASE)/$(TOP)/logs/8_views_check.log; \
	LEVEL=$(TOP) BUILD_ROOT=$(RELEASE) GRADE=$(GRADE) $(LAYOUT_RUN) flow/views_check.tcl > $$log 2>&1 || failed=1; \
	grep '^views:' $$log || { echo "views: FAIL no result, log in $$log"; failed=1; }; \
	cmp -s $(VIEWS_DIR)/$(TOP).gds $(RELEASE)/$(TOP)/final.gds \
	  && echo "views: PASS gds: the same as $(RELEASE)/$(TOP)/final.gds" \
	  || { echo "views: FAIL gds: not the same as $(RELEASE)/$(TOP)/final.gds"; failed=1; }; \
	$(VIEW_GDS_RUN) --gds $(VIEWS_DIR)/$(TOP).gds --top $(TOP) --def $(RELEASE)/$(TOP)/final.def \
	  $(addprefix --block ,$(VIEW_BLOCKS)) || failed=1; \
	$(VIEW_GDS_RUN) --gds $(RELEASE)/$(SLICE)/final.gds --top $(SLICE) --def $(RELEASE)/$(SLICE)/final.def || failed=1; \
	if [ $$failed -ne 0 ]; then echo "views: failed, logs in $(RELEASE)/$(TOP)/logs"; exit 1; fi

# tests/cases/outline_overhang.gds, written by the script beside it, has one
# M5 shape 10 nm past the top edge of its 5 um die.
views-gds-case:
	@mkdir -p $(BUILD)/flowcheck
	@$(VIEW_GDS_RUN) --gds tests/cases/outline_overhang.gds --top outline_overhang --def tests/cases/outline_overhang.def \
	  > $(BUILD)/flowcheck/outline_overhang.log 2>&1; status=$$?; \
	log=$(BUILD)/flowcheck/outline_overhang.log; \
	if [ $$status -ne 0 ] && grep -q '^views: FAIL gds outline_overhang: shapes outside the die .* on 1 layer: 50/0 (M5 drawing) 0.010 um top$$' $$log \
	    && [ $$(grep -c '^views: FAIL' $$log) -eq 1 ]; then \
	  echo "views-gds-case: the M5 shape 10 nm past the die is caught"; \
	else \
	  echo "views-gds-case: the M5 shape past the die was not caught, log in $$log"; exit 1; \
	fi
