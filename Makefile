# Yarrow-VMU build: synthesis, layout stages, checks and sign-off

NUM_THREADS ?= 4
BUILD := build
SLICE := vmu_slice
TOP := yarrow_vmu
LEVELS := $(SLICE) $(TOP)

# speed grade
# The 1.0 GHz grade builds under build/ and the 1.2 GHz grade under
# build/grade_1200, both from the same RTL. GRADE is empty for the 1.0 GHz
# grade and _1200 for the other, and names the constraint, settings and
# sign-off files that differ between the grades; the rest is shared.
GRADE ?=
GRADE_SUFFIXES := _1200

include tools/tools.mk
-include model/murphi/model.mk
-include tb/bench.mk
-include mk/own_checks.mk

export NUM_THREADS

# design inputs
RTL_FILES := rtl/vmu_pkg.sv $(filter-out rtl/vmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The flow SDC of each level sources the other files of constraints/, so
# every one of them counts as an input.
# The top's view constraints are read only when its views are written.
# A grade reads the shared files and its own, never another grade's.
GRADE_SDCS := $(foreach suffix,$(GRADE_SUFFIXES),$(wildcard constraints/*$(suffix)*.sdc))
CONSTRAINTS := $(filter-out constraints/yarrow_vmu_abstract_% $(GRADE_SDCS),$(sort $(wildcard constraints/*.sdc))) \
  $(if $(GRADE),$(filter-out constraints/yarrow_vmu$(GRADE)_abstract_%,$(sort $(wildcard constraints/*$(GRADE)*.sdc))))
SDC_$(SLICE) ?= constraints/vmu_slice$(GRADE).sdc
SDC_$(TOP) ?= constraints/yarrow_vmu$(GRADE).sdc
ABSTRACT_SDC ?= constraints/vmu_slice$(GRADE)_abstract.sdc

# A grade's settings file reads the shared one and changes what differs.
level_settings = flow/settings/$(1).tcl $(if $(GRADE),flow/settings/$(1)$(GRADE).tcl)

MACROS_$(SLICE) := fakeram_256x64
MACROS_$(TOP) := fakeregfile_128x64
BLACKBOX_$(SLICE) :=
BLACKBOX_$(TOP) := $(SLICE)

# Both levels are synthesized for the balanced goal. For the top it gave
# 5 ps more setup slack after layout than the fewest-cells goal, for 1.2%
# more power and 0.4% more area (runs/top_synth_1.rst).
SYNTH_GOAL_$(SLICE) := balanced
SYNTH_GOAL_$(TOP) := balanced
SYNTH_BARRED_$(SLICE) :=
SYNTH_BARRED_$(TOP) :=

SLICE_CORNERS := ss tt ff
SLICE_VIEWS := $(BUILD)/$(SLICE)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(BUILD)/$(SLICE)/$(SLICE)_$(corner).lib \
  $(BUILD)/$(SLICE)/$(SLICE)_$(corner).insertion)

EXTRA_FLOORPLAN_$(SLICE) :=
EXTRA_FLOORPLAN_$(TOP) := $(SLICE_VIEWS)

# Pins come from a file written from Release 1.2's DEF (scripts/pin_file.py)
# at both levels of both grades. The slice's flush pin, which came later,
# has a file of its own.
PIN_FILE_$(SLICE) := flow/pins/$(SLICE).tcl flow/pins/$(SLICE)_flush.tcl
PIN_FILE_$(TOP) := flow/pins/$(TOP).tcl

# content stamps
# A stamp holds the sha256 of a stage's inputs and is rewritten only when
# that changes, so a stage runs again on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo '$(1)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout stage
# $(1) level, $(2) script under flow/, $(3) log name, $(4) more settings
define layout_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "layout $(1) $(3)"
	@LEVEL=$(1) BUILD_ROOT=$(BUILD) GRADE=$(GRADE) SDC_FILE=$(SDC_$(1)) $(4) $(LAYOUT_RUN) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(3).log; exit 1; }
endef

# From the clock tree on, SS and FF are timed together, so that hold is
# repaired at the fast corner as well.
TIMING_CORNERS := ss ff
BOTH_CORNERS := CORNERS="$(TIMING_CORNERS)"

# GDS merge
PLATFORM := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS_$(SLICE) := $(KIT_LEFS) $(foreach macro,$(MACROS_$(SLICE)),$(PLATFORM)/lef/$(macro).lef)
GDS_LEFS_$(TOP) := $(KIT_LEFS) $(foreach macro,$(MACROS_$(TOP)),$(PLATFORM)/lef/$(macro).lef) $(BUILD)/$(SLICE)/$(SLICE).lef
GDS_BLOCKS_$(SLICE) :=
GDS_BLOCKS_$(TOP) := $(BUILD)/$(SLICE)/final.gds

# The kit's fakeram and fakeregfile macros have no layout and stay empty.
GDS_EMPTY := fake.*

# sign-off
SIGNOFF_JOBS ?= 4
# --record renews runs/signoff.csv, which is then committed.
SIGNOFF_FLAGS ?=
SIGNOFF_DIR := $(BUILD)/signoff
OWN_CHECKS := $(if $(wildcard mk/own_checks.mk),own-checks)

.PHONY: FORCE all signoff-grade grade-compare bump-sources picture synth floorplan pdn scan place cts route eco final gds abstract ci-flow ci-checks ci-checks-case equiv ir-estimate \
        check-floorplan check-floorplan-case early signoff proof versions clean-flow

all: place

# stages of one level
define level_rules
$(BUILD)/$(1)/stamps/synth.sha: $(RTL_FILES) $(SDC_$(1)) $(CONSTRAINTS) tools/synth.tcl FORCE
	$$(call stamp,$(MACROS_$(1)) $(BLACKBOX_$(1)) $(SYNTH_GOAL_$(1)) $(SYNTH_BARRED_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "synthesis $(1)"
	@rm -rf $(BUILD)/$(1)/synth_stages
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_SDC=$(SDC_$(1)) SYNTH_MACROS="$(MACROS_$(1))" \
	  SYNTH_BLACKBOX="$(BLACKBOX_$(1))" SYNTH_GOAL=$(SYNTH_GOAL_$(1)) SYNTH_BARRED="$(SYNTH_BARRED_$(1))" RTL_DIR=rtl RTL_FILES="$(RTL_FILES)" \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@grep '^synth:' $(BUILD)/$(1)/logs/1_synth.log

$(BUILD)/$(1)/stamps/floorplan.sha: $(BUILD)/$(1)/synth.v flow/common.tcl $(call level_settings,$(1)) \
    flow/floorplan_$(1).tcl $(EXTRA_FLOORPLAN_$(1)) $(PIN_FILE_$(1)) FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_1_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call layout_stage,$(1),floorplan_$(1),2_1_floorplan)

$(BUILD)/$(1)/stamps/pdn.sha: $(BUILD)/$(1)/2_1_floorplan.odb flow/common.tcl $(call level_settings,$(1)) \
    flow/pdn_$(1).tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_2_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sha
	$$(call layout_stage,$(1),pdn_$(1),2_2_pdn)

$(BUILD)/$(1)/stamps/scan.sha: $(BUILD)/$(1)/2_2_pdn.odb flow/common.tcl $(call level_settings,$(1)) \
    flow/scan_swap.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/2_3_scan.odb: $(BUILD)/$(1)/stamps/scan.sha
	$$(call layout_stage,$(1),scan_swap,2_3_scan)

$(BUILD)/$(1)/stamps/place.sha: $(BUILD)/$(1)/2_3_scan.odb $(SDC_$(1)) $(CONSTRAINTS) rtl/vmu_pkg.sv flow/common.tcl $(call level_settings,$(1)) \
    flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$(call layout_stage,$(1),place,3_place)

$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/3_place.v: $(BUILD)/$(1)/3_place.odb
	@test -f $$@

$(BUILD)/$(1)/stamps/cts.sha: $(BUILD)/$(1)/3_place.odb $(EXTRA_FLOORPLAN_$(1)) $(SDC_$(1)) $(CONSTRAINTS) flow/common.tcl $(call level_settings,$(1)) \
    flow/cts.tcl flow/arrival.tcl flow/constants.tcl flow/report.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	$$(call layout_stage,$(1),cts,4_cts,$(BOTH_CORNERS))

$(BUILD)/$(1)/stamps/route.sha: $(BUILD)/$(1)/4_cts.odb $(EXTRA_FLOORPLAN_$(1)) flow/common.tcl $(call level_settings,$(1)) \
    flow/route.tcl flow/decap.tcl flow/spares.tcl flow/constants.tcl flow/report.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/stamps/route.sha
	$$(call layout_stage,$(1),route,5_route,$(BOTH_CORNERS))

$(BUILD)/$(1)/stamps/eco.sha: $(BUILD)/$(1)/5_2_route.odb $(EXTRA_FLOORPLAN_$(1)) flow/common.tcl $(call level_settings,$(1)) \
    flow/eco.tcl flow/constants.tcl flow/report.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/stamps/eco.sha
	$$(call layout_stage,$(1),eco,5_3_eco,$(BOTH_CORNERS))

$(BUILD)/$(1)/stamps/final.sha: $(BUILD)/$(1)/5_3_eco.odb $(EXTRA_FLOORPLAN_$(1)) flow/common.tcl $(call level_settings,$(1)) \
    flow/final.tcl flow/unloaded_outputs.tcl flow/constants.tcl flow/report.tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/final.sha
	$$(call layout_stage,$(1),final,6_final,$(BOTH_CORNERS))
	@grep '^final:' $(BUILD)/$(1)/logs/6_final.log

$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb
	@test -f $$@

$(BUILD)/$(1)/stamps/gds.sha: $(BUILD)/$(1)/final.def $(GDS_BLOCKS_$(1)) flow/merge_gds.py FORCE
	$$(call stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds.sha
	@echo "gds $(1)"
	@$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def $(BUILD)/$(1)/final.def \
	  $(addprefix --lef ,$(GDS_LEFS_$(1))) $(addprefix --gds ,$(KIT_GDS) $(GDS_BLOCKS_$(1))) \
	  --allow-empty '$(GDS_EMPTY)' --out $$@ > $(BUILD)/$(1)/logs/7_gds.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/7_gds.log; exit 1; }

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) \
        gds-$(1) equiv-$(1) ci-checks-$(1) check-floorplan-$(1) signoff-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/2_1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/2_2_pdn.odb
scan-$(1): $(BUILD)/$(1)/2_3_scan.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
cts-$(1): $(BUILD)/$(1)/4_cts.odb
route-$(1): $(BUILD)/$(1)/5_2_route.odb
eco-$(1): $(BUILD)/$(1)/5_3_eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds

equiv-$(1): $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/synth.v
	@LEVEL=$(1) SYNTH_MACROS="$(MACROS_$(1))" SYNTH_BLACKBOX="$(BLACKBOX_$(1))" RTL_FILES="$(RTL_FILES)" \
	  $(EQUIV_RUN) $(BUILD)/$(1)/3_place.v

ci-checks-$(1): $(BUILD)/$(1)/3_place.odb
	$$(call layout_stage,$(1),ci_checks,ci_checks)
	@grep '^ci:' $(BUILD)/$(1)/logs/ci_checks.log

check-floorplan-$(1): $(BUILD)/$(1)/3_place.def
	@mkdir -p $(BUILD)/$(1)/logs
	@LEVEL=$(1) $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan.log 2>&1; \
	  status=$$$$?; grep '^check' $(BUILD)/$(1)/logs/check_floorplan.log; exit $$$$status

# Sign-off judges the release build. A run empties its folder, so each
# level has its own.
signoff-$(1): $(RELEASE)/$(1)/final.gds $(RELEASE)/$(1)/final.def $(SIGNOFF_SYNTH_$(1)) $(SIGNOFF_VIEWS_$(1)) frozen-reference
	signoff run signoff/$(1)$(GRADE).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) $(SIGNOFF_FLAGS)
endef

# release build
# Both grades are built from the RTL, the 1.0 GHz grade under $(BUILD) and
# the 1.2 GHz grade under build/grade_1200. Both keep the outline, pins and
# pin order of Release 1.2, which sign-off's frozen check and
# release-compare hold them to.
RELEASE := $(BUILD)
RELEASE_SLICE_VIEWS := $(SLICE_VIEWS)
RELEASE_1_2 := build/release_1_2

# The frozen checks of both grades judge against the DEFs of Release 1.2,
# which the 1.0 GHz grade's make builds (release-1-2). A level's sign-off
# builds them first, so that it also runs alone from a clean checkout.
.PHONY: frozen-reference
frozen-reference:
	@$(MAKE) --no-print-directory GRADE= BUILD=build release-1-2

SIGNOFF_SYNTH_$(SLICE) := $(RELEASE)/$(SLICE)/synth.v
SIGNOFF_SYNTH_$(TOP) := $(RELEASE)/$(TOP)/synth.v
SIGNOFF_VIEWS_$(SLICE) :=
SIGNOFF_VIEWS_$(TOP) := $(RELEASE_SLICE_VIEWS)

# a stage of the release build, with its logs beside its level
define release_stage
	@mkdir -p $(RELEASE)/$(1)/logs
	@echo "release $(1) $(3)"
	@LEVEL=$(1) BUILD_ROOT=$(RELEASE) GRADE=$(GRADE) SDC_FILE=$(SDC_$(1)) $(4) $(LAYOUT_RUN) flow/$(2).tcl > $(RELEASE)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(RELEASE)/$(1)/logs/$(3).log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# the slice's abstract for the top, from the routed slice
$(BUILD)/$(SLICE)/stamps/abstract.sha: $(BUILD)/$(SLICE)/final.odb $(ABSTRACT_SDC) $(CONSTRAINTS) flow/common.tcl \
    $(call level_settings,$(SLICE)) flow/abstract.tcl flow/arrival.tcl FORCE
	$(call stamp)

$(SLICE_VIEWS) &: $(BUILD)/$(SLICE)/stamps/abstract.sha
	@mkdir -p $(BUILD)/$(SLICE)/logs
	@for corner in $(SLICE_CORNERS); do \
	  echo "layout $(SLICE) abstract $$corner"; \
	  LEVEL=$(SLICE) BUILD_ROOT=$(BUILD) GRADE=$(GRADE) CORNER=$$corner SDC_FILE=$(ABSTRACT_SDC) $(LAYOUT_RUN) flow/abstract.tcl \
	    > $(BUILD)/$(SLICE)/logs/7_abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(BUILD)/$(SLICE)/logs/7_abstract_$$corner.log; exit 1; }; \
	done

.PHONY: release release-compare grade-compare grade-compare-case
release: $(RELEASE)/$(TOP)/final.gds $(RELEASE)/$(SLICE)/final.gds $(SLICE_VIEWS)

ifeq ($(GRADE),)
# Release 1.2 by the metal-only change flow
# Release 1.2 is the routed and filled top of Release 1.1 with a metal-only
# change from its spare cells, and the slice of Release 1.1 as it is. The
# base is built from the files of its commit alone, in a folder of its own
# with its own make, and the change is flow/metal_eco.tcl with the list of
# changes. This flow serves the next such change. make release-1-2 builds
# it into $(RELEASE_1_2), whose final DEFs are the reference for the
# outline, pins and pin order of both grades.
RELEASE_BASE := 32f84cf31736dc385c931aacc6f15978c198e43a
RELEASE_NAME := release_1_2
ECO_CHANGES := eco/release_1_2.txt
ECO_GROUPS_FIRST := csr*
BASE_DIR := $(BUILD)/base
BASE_BUILD := $(BASE_DIR)/src/build
ECO_RELEASE := $(RELEASE_1_2)
ECO_SLICE_FILES := final.def final.gds final.odb final.v final.spef synth.v $(SLICE).lef \
  $(foreach corner,$(SLICE_CORNERS),$(SLICE)_$(corner).lib $(SLICE)_$(corner).insertion)
ECO_SLICE_VIEWS := $(ECO_RELEASE)/$(SLICE)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(ECO_RELEASE)/$(SLICE)/$(SLICE)_$(corner).lib \
  $(ECO_RELEASE)/$(SLICE)/$(SLICE)_$(corner).insertion)

define eco_stage
	@mkdir -p $(ECO_RELEASE)/$(1)/logs
	@echo "release_1_2 $(1) $(3)"
	@LEVEL=$(1) BUILD_ROOT=$(ECO_RELEASE) GRADE= SDC_FILE=$(SDC_$(1)) $(4) $(LAYOUT_RUN) flow/$(2).tcl > $(ECO_RELEASE)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(ECO_RELEASE)/$(1)/logs/$(3).log; exit 1; }
endef

# the base: Release 1.1 from its commit
# The sub-make decides from its own content stamps what to build again.
$(BASE_DIR)/src/Makefile:
	@rm -rf $(BASE_DIR)/src
	@mkdir -p $(BASE_DIR)/src
	git archive $(RELEASE_BASE) | tar -x -C $(BASE_DIR)/src

$(BASE_BUILD)/$(TOP)/final.odb $(BASE_BUILD)/$(TOP)/final.def $(addprefix $(BASE_BUILD)/$(SLICE)/,$(ECO_SLICE_FILES)) &: \
    $(BASE_DIR)/src/Makefile FORCE
	@echo "base: Release 1.1 from commit $(RELEASE_BASE)"
	@$(MAKE) --no-print-directory -C $(BASE_DIR)/src gds NUM_THREADS=$(NUM_THREADS) > $(BASE_DIR)/make.log 2>&1 \
	  || { tail -n 30 $(BASE_DIR)/make.log; exit 1; }
	@grep -h '^final:' $(BASE_BUILD)/$(SLICE)/logs/6_final.log $(BASE_BUILD)/$(TOP)/logs/6_final.log

# The slice is the base's. A file is copied only when its content differs.
$(addprefix $(ECO_RELEASE)/$(SLICE)/,$(ECO_SLICE_FILES)): $(ECO_RELEASE)/$(SLICE)/%: $(BASE_BUILD)/$(SLICE)/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# the metal-only change on the base's routed and filled top
$(ECO_RELEASE)/$(TOP)/stamps/eco.sha: $(BASE_BUILD)/$(TOP)/final.odb $(ECO_SLICE_VIEWS) $(ECO_CHANGES) $(SDC_$(TOP)) $(CONSTRAINTS) \
    flow/common.tcl flow/settings/$(TOP).tcl flow/metal_eco.tcl flow/unloaded_outputs.tcl flow/constants.tcl flow/report.tcl FORCE
	$(call stamp,$(ECO_GROUPS_FIRST))

$(ECO_RELEASE)/$(TOP)/final.odb: $(ECO_RELEASE)/$(TOP)/stamps/eco.sha
	$(call eco_stage,$(TOP),metal_eco,6_metal_eco,$(BOTH_CORNERS) ECO_BASE=$(BASE_BUILD)/$(TOP)/final.odb \
	  ECO_CHANGES=$(ECO_CHANGES) ECO_GROUPS_FIRST='$(ECO_GROUPS_FIRST)')
	@grep -E '^(eco|unloaded|final):' $(ECO_RELEASE)/$(TOP)/logs/6_metal_eco.log

$(ECO_RELEASE)/$(TOP)/final.def $(ECO_RELEASE)/$(TOP)/final.v $(ECO_RELEASE)/$(TOP)/final.spef: $(ECO_RELEASE)/$(TOP)/final.odb
	@test -f $@

$(ECO_RELEASE)/$(TOP)/stamps/gds.sha: $(ECO_RELEASE)/$(TOP)/final.def $(ECO_RELEASE)/$(SLICE)/final.gds $(ECO_RELEASE)/$(SLICE)/$(SLICE).lef \
    flow/merge_gds.py FORCE
	$(call stamp)

$(ECO_RELEASE)/$(TOP)/final.gds: $(ECO_RELEASE)/$(TOP)/stamps/gds.sha
	@echo "release_1_2 gds $(TOP)"
	@$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM)/KLayout/asap7.lyt --def $(ECO_RELEASE)/$(TOP)/final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(foreach macro,$(MACROS_$(TOP)),$(PLATFORM)/lef/$(macro).lef) $(ECO_RELEASE)/$(SLICE)/$(SLICE).lef) \
	  $(addprefix --gds ,$(KIT_GDS) $(ECO_RELEASE)/$(SLICE)/final.gds) \
	  --allow-empty '$(GDS_EMPTY)' --out $@ > $(ECO_RELEASE)/$(TOP)/logs/7_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_RELEASE)/$(TOP)/logs/7_gds.log; exit 1; }

# Slack of the changed paths before and after, one corner a session:
# from csr_awaddr to the B flops and from csr_araddr to the R flops.
ECO_PATH_CORNERS := ss ff
$(ECO_RELEASE)/$(TOP)/eco_paths.txt: $(ECO_RELEASE)/$(TOP)/final.odb $(ECO_RELEASE)/$(TOP)/final.spef flow/eco_paths.tcl
	@for corner in $(ECO_PATH_CORNERS); do \
	  for layout in base:$(BASE_BUILD)/$(TOP) $(RELEASE_NAME):$(ECO_RELEASE)/$(TOP); do \
	    name=$${layout%%:*}; \
	    LEVEL=$(TOP) BUILD_ROOT=$(ECO_RELEASE) CORNER=$$corner SDC_FILE=constraints/$(TOP)_func.sdc PATHS_NAME=$$name PATHS_DIR=$${layout#*:} \
	      $(LAYOUT_RUN) flow/eco_paths.tcl > $(ECO_RELEASE)/$(TOP)/logs/eco_paths_$${name}_$$corner.log 2>&1 \
	      || { tail -n 20 $(ECO_RELEASE)/$(TOP)/logs/eco_paths_$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	@grep -h '^paths:' $(ECO_RELEASE)/$(TOP)/logs/eco_paths_*.log | sort > $@
	@cat $@

# GDS of the base and Release 1.2, layer by layer and cell by cell. Only
# metal, via and pin layers may differ at the top, and nothing at the slice.
RELEASE_LAYERS := $(foreach layer,M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8,$(layer) drawing,$(layer) pin,$(layer) label,)
GDS_COMPARE_RUN = $(PYTHON_EXE) scripts/gds_compare.py --layers $(PLATFORM)/KLayout/asap7.lyp

.PHONY: base release-1-2 release-1-2-compare
base: $(BASE_BUILD)/$(TOP)/final.odb
release-1-2: $(ECO_RELEASE)/$(TOP)/final.gds $(addprefix $(ECO_RELEASE)/$(SLICE)/,$(ECO_SLICE_FILES)) $(ECO_RELEASE)/$(TOP)/eco_paths.txt

release-1-2-compare: $(ECO_RELEASE)/$(TOP)/final.gds $(ECO_RELEASE)/$(SLICE)/final.gds
	@failed=0; \
	$(GDS_COMPARE_RUN) $(BASE_BUILD)/$(SLICE)/final.gds $(ECO_RELEASE)/$(SLICE)/final.gds --expect "" \
	  > $(ECO_RELEASE)/$(SLICE)/gds_compare.txt 2>&1 || failed=1; \
	$(GDS_COMPARE_RUN) $(BASE_BUILD)/$(TOP)/final.gds $(ECO_RELEASE)/$(TOP)/final.gds --expect "$(RELEASE_LAYERS)" \
	  > $(ECO_RELEASE)/$(TOP)/gds_compare.txt 2>&1 || failed=1; \
	cat $(ECO_RELEASE)/$(SLICE)/gds_compare.txt $(ECO_RELEASE)/$(TOP)/gds_compare.txt; \
	$(GDS_COMPARE_RUN) $(BASE_BUILD)/$(TOP)/final.gds $(ECO_RELEASE)/$(TOP)/final.gds --expect "M1 drawing" \
	  > $(ECO_RELEASE)/$(TOP)/gds_compare_case.txt 2>&1 \
	  && { echo "release-1-2-compare: a change beyond M1 was not caught"; failed=1; } \
	  || { grep -q 'FAIL layers outside M1 drawing differ' $(ECO_RELEASE)/$(TOP)/gds_compare_case.txt \
	       && echo "release-1-2-compare: a change beyond M1 is caught" \
	       || { echo "release-1-2-compare: the case did not fail as it should"; failed=1; }; }; \
	exit $$failed

# The 1.0 GHz grade against Release 1.2: each level's final DEF (outline
# and every pin, where the slice may add flush), the slice's LEF, and at the top the M8 and M9 supply
# straps that the bumps land on. Release 1.2 leaves no view LEF of its
# top; the top's view LEF is written from the DEF compared here.
release-compare: release-1-2 $(SLICE_VIEWS) $(RELEASE)/$(SLICE)/final.def $(RELEASE)/$(TOP)/final.def
	@failed=0; \
	$(GRADE_COMPARE_RUN) --ref-lef $(RELEASE_1_2)/$(SLICE)/$(SLICE).lef --lef $(RELEASE)/$(SLICE)/$(SLICE).lef \
	  --ref-def $(RELEASE_1_2)/$(SLICE)/final.def --def $(RELEASE)/$(SLICE)/final.def --new-pins flush || failed=1; \
	$(GRADE_COMPARE_RUN) --name $(TOP) --ref-def $(RELEASE_1_2)/$(TOP)/final.def --def $(RELEASE)/$(TOP)/final.def \
	  --special-layers M8,M9 || failed=1; \
	exit $$failed
else
release-compare: grade-compare grade-compare-case
endif

# Each level's abstract (the slice's LEF, the top's view LEF) and final
# DEF against the 1.0 GHz grade's release: outline, every pin, and at the
# top the M8 and M9 supply straps that the bumps land on and the sign-off
# bump feeds. REFERENCE is that grade's release folder.
REFERENCE ?= build
GRADE_COMPARE_RUN = python3 scripts/grade_compare.py
grade-compare: $(SLICE_VIEWS) $(RELEASE)/$(SLICE)/final.def $(RELEASE)/$(TOP)/final.def $(RELEASE)/$(TOP)/views/$(TOP).lef
	@failed=0; \
	$(GRADE_COMPARE_RUN) --ref-lef $(REFERENCE)/$(SLICE)/$(SLICE).lef --lef $(RELEASE)/$(SLICE)/$(SLICE).lef \
	  --ref-def $(REFERENCE)/$(SLICE)/final.def --def $(RELEASE)/$(SLICE)/final.def || failed=1; \
	$(GRADE_COMPARE_RUN) --ref-lef $(REFERENCE)/$(TOP)/views/$(TOP).lef --lef $(RELEASE)/$(TOP)/views/$(TOP).lef \
	  --ref-def $(REFERENCE)/$(TOP)/final.def --def $(RELEASE)/$(TOP)/final.def --special-layers M8,M9 \
	  --ref-config signoff/$(TOP).toml --config signoff/$(TOP)$(GRADE).toml || failed=1; \
	exit $$failed

# The case moves the slice's clk pin by 0.288 um (three M5 tracks) in a
# copy of the reference's DEF, which must fail on that pin alone.
grade-compare-case:
	@mkdir -p $(BUILD)/flowcheck
	@awk '/^ *- clk \+ NET clk/ {moved = 1} moved && /PLACED \(/ {match($$0, /PLACED \( -?[0-9]+/); \
	  x = substr($$0, RSTART + 9, RLENGTH - 9) + 288; $$0 = substr($$0, 1, RSTART - 1) "PLACED ( " x substr($$0, RSTART + RLENGTH); \
	  moved = 0} {print}' $(REFERENCE)/$(SLICE)/final.def > $(BUILD)/flowcheck/moved_pin.def
	@$(GRADE_COMPARE_RUN) --ref-lef $(REFERENCE)/$(SLICE)/$(SLICE).lef --lef $(REFERENCE)/$(SLICE)/$(SLICE).lef \
	  --ref-def $(REFERENCE)/$(SLICE)/final.def --def $(BUILD)/flowcheck/moved_pin.def > $(BUILD)/flowcheck/moved_pin.log 2>&1; \
	status=$$?; log=$(BUILD)/flowcheck/moved_pin.log; \
	if [ $$status -ne 0 ] && grep -q '^compare: vmu_slice differs: DEF pin clk:' $$log \
	    && grep -q '^compare: FAIL vmu_slice: 1 differences' $$log; then \
	  echo "grade-compare-case: the moved clk pin is caught"; \
	else \
	  echo "grade-compare-case: the moved clk pin was not caught, log in $$log"; exit 1; \
	fi

# the other grade's targets
# make grade-1200-TARGET makes TARGET of the 1.2 GHz grade in its folder.
GRADE_1200_MAKE = $(MAKE) --no-print-directory GRADE=_1200 BUILD=$(BUILD)/grade_1200 REFERENCE=$(RELEASE)
grade-1200-%: FORCE
	$(GRADE_1200_MAKE) $*

# hand-off views of the top
include mk/views.mk
-include mk/review.mk

# stages, slice first
synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
pdn: $(addprefix pdn-,$(LEVELS))
scan: $(addprefix scan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
abstract: $(SLICE_VIEWS)

# continuous integration: the slice through placement, then equivalence
ci-flow: ci-checks-$(SLICE) ci-checks-case
	$(MAKE) equiv-$(SLICE)

# The CI checks must fail on constraints that name a missing port and
# leave an output untimed.
ci-checks-case: $(BUILD)/$(SLICE)/3_place.odb
	@mkdir -p $(BUILD)/flowcheck
	@LEVEL=$(SLICE) SDC_FILE=tests/cases/slice_unmatched.sdc CI_LOG_DIR=$(BUILD)/flowcheck $(LAYOUT_RUN) flow/ci_checks.tcl \
	  > $(BUILD)/flowcheck/ci_unmatched.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep '^ci: FAIL constraints' $(BUILD)/flowcheck/ci_unmatched.log \
	    && grep '^ci: FAIL endpoints' $(BUILD)/flowcheck/ci_unmatched.log; then \
	  echo "ci-checks-case: the unmatched and untimed constraints are caught"; \
	else \
	  echo "ci-checks-case: the bad constraints were not caught"; exit 1; \
	fi

# static drop of the placed slice, an estimate before the workload
ir-estimate: $(BUILD)/$(SLICE)/3_place.odb
	$(call layout_stage,$(SLICE),ir_estimate,ir_estimate)
	@grep -E 'Total power|Percentage drop' $(BUILD)/$(SLICE)/logs/ir_estimate.log

ci-checks: ci-checks-$(SLICE)
equiv: equiv-$(SLICE)

# floorplan and scan targets
check-floorplan: check-floorplan-$(SLICE) check-floorplan-case

check-floorplan-case:
	@mkdir -p $(BUILD)/flowcheck
	@LEVEL=$(SLICE) CHECK_DEF=tests/cases/slice_macro_orientation.def $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(BUILD)/flowcheck/bad_orientation.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep '^check: FAIL macro orientation' $(BUILD)/flowcheck/bad_orientation.log; then \
	  echo "check-floorplan-case: the flipped bank is caught"; \
	else \
	  echo "check-floorplan-case: the flipped bank was not caught"; exit 1; \
	fi

# sign-off, constraints and taps before routing
# CI places only the slice, so the top is judged on its synthesized netlist.
EARLY_INPUT_$(SLICE) ?= $(BUILD)/$(SLICE)/3_place.def
EARLY_INPUT_$(TOP) ?= $(BUILD)/$(TOP)/synth.v

EARLY_VIEWS_$(TOP) := $(SLICE_VIEWS)

define early_rule
.PHONY: early-$(1)
early-$(1): $(EARLY_INPUT_$(1)) $(EARLY_VIEWS_$(1))
	signoff run signoff/$(1).toml --early $(EARLY_INPUT_$(1)) -D layout=$(BUILD)
endef

$(foreach level,$(LEVELS),$(eval $(call early_rule,$(level))))

early: $(addprefix early-,$(LEVELS))

# The release of a grade is built, every level is judged, slice first, even
# when one fails, then the top's views are written and the project's own
# checks run. make signoff does so for the 1.0 GHz grade, then for the
# 1.2 GHz grade. Each target fails at the end if any run or check did.
signoff-grade:
	@status=0; \
	for target in release release-compare $(addprefix signoff-,$(LEVELS)) views $(OWN_CHECKS); do \
	  $(MAKE) $$target || status=1; \
	done; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) signoff-grade || status=1; \
	$(GRADE_1200_MAKE) signoff-grade || status=1; \
	exit $$status

# The DMA engine's AXI4 address capture, proved on the engine alone, with
# its broken copy seen to fail (formal/dma_capture.sby).
proof:
	scripts/formal_capture.sh $(BUILD)/formal_capture

# The top's sign-off sources are its bumps, which the grid stage prints.
bump-sources: $(BUILD)/$(TOP)/2_2_pdn.odb scripts/bump_sources.py
	python3 scripts/bump_sources.py --log $(BUILD)/$(TOP)/logs/2_2_pdn.log --config signoff/$(TOP).toml

# floorplan pictures for the documents, from the release build, which
# they read without naming, so that they start no layout run
doc/layout.png: flow/layout_picture.py FORCE
	$(PYTHON_EXE) flow/layout_picture.py --def $(RELEASE)/$(TOP)/final.def --block $(RELEASE)/$(SLICE)/final.def \
	  $(addprefix --lef ,$(sort $(KIT_LEFS) $(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	  $(RELEASE)/$(SLICE)/$(SLICE).lef)) --out $@ --width 1000

doc/slice_layout.png: flow/layout_picture.py FORCE
	$(PYTHON_EXE) flow/layout_picture.py --def $(RELEASE)/$(SLICE)/final.def $(addprefix --lef ,$(GDS_LEFS_$(SLICE))) \
	  --out $@ --width 900

picture: doc/layout.png doc/slice_layout.png

versions:
	@$(TOOL_VERSIONS)

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
