# Hodder-PIMC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8

# Each stage is keyed on the content of its inputs, never on file dates.
# A stage runs when no stamp carries its key, and later stages fold in the key before them.
# A stage that runs first removes its own stamps and those after it, because the results no longer match them.
content_key = $(shell (echo '$(2)'; sha256sum $(sort $(1))) | sha256sum | cut -c1-16)

# Branch partition
BRANCH_CONFIG := flow/branch/config.mk
BRANCH_WORK := build/branch
BRANCH_RESULTS := $(BRANCH_WORK)/results/asap7/pimc_branch/base
BRANCH_LOGS := $(BRANCH_WORK)/logs/asap7/pimc_branch/base
BRANCH_STAMPS := $(BRANCH_WORK)/stamps
BRANCH_RTL := $(shell python3 flow/common/design_files.py designs/pimc_branch.json)

# DFFHQx4 has no scan twin, and the platform's list would bar the clock gates and scan flops.
BRANCH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

BRANCH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BRANCH_CONFIG) WORK_HOME=$(BRANCH_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

BRANCH_SYNTH_INPUTS := designs/pimc_branch.json $(BRANCH_RTL) flow/branch/synth.mk \
  flow/common/synth.tcl flow/common/design_files.py
BRANCH_FLOORPLAN_INPUTS := $(BRANCH_CONFIG) flow/branch/func.sdc flow/branch/pins.tcl \
  flow/branch/macros.tcl flow/branch/pdn.tcl flow/common/scan_swap.tcl
BRANCH_PLACE_INPUTS := $(BRANCH_CONFIG) flow/common/connect_supplies.tcl

BRANCH_SYNTH_KEY := $(call content_key,$(BRANCH_SYNTH_INPUTS),$(BRANCH_DONT_USE))
BRANCH_FLOORPLAN_KEY := $(call content_key,$(BRANCH_FLOORPLAN_INPUTS),$(BRANCH_SYNTH_KEY))
BRANCH_PLACE_KEY := $(call content_key,$(BRANCH_PLACE_INPUTS),$(BRANCH_FLOORPLAN_KEY))

$(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY):
	rm -f $(BRANCH_STAMPS)/synth-* $(BRANCH_STAMPS)/floorplan-* $(BRANCH_STAMPS)/*place-*
	$(BRANCH_ORFS) do-yosys do-1_synth
	python3 flow/common/cell_count.py $(BRANCH_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D) && touch $@

# The netlist's database is rewritten with the current SDC, so a change of constraints needs no synthesis.
$(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY): | $(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY)
	rm -f $(BRANCH_STAMPS)/floorplan-* $(BRANCH_STAMPS)/*place-*
	cp flow/branch/func.sdc $(BRANCH_RESULTS)/1_2_yosys.sdc
	$(BRANCH_ORFS) do-1_synth do-floorplan
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY)
	rm -f $(BRANCH_STAMPS)/*place-*
	$(BRANCH_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY)
	rm -f $(BRANCH_STAMPS)/place-*
	$(BRANCH_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(@D) && touch $@

# Repair setup after detailed placement, with placement parasitics
$(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY)
	$(BRANCH_ORFS) do-3_6_place_repair_timing
	@mkdir -p $(@D) && touch $@

# Partition views for the top, one corner per session
BRANCH_VIEW_ODB := $(BRANCH_RESULTS)/3_6_place_repair_timing.odb
$(BRANCH_STAMPS)/views-$(BRANCH_PLACE_KEY): flow/branch/write_views.tcl | $(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY)
	mkdir -p $(BRANCH_WORK)/views
	for corner in slow fast typ; do \
	  $(BRANCH_ORFS) run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/branch/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_ODB=$(BRANCH_VIEW_ODB) VIEW_DIR=$(BRANCH_WORK)/views VIEW_CORNER=$$corner || exit 1; \
	done
	@mkdir -p $(@D) && touch $@

.PHONY: repair-place-branch views-branch
repair-place-branch: $(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY)
views-branch: $(BRANCH_STAMPS)/views-$(BRANCH_PLACE_KEY)

.PHONY: synth-branch floorplan-branch global-place-branch place-branch cts-branch route-branch final-branch
synth-branch: $(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY)
floorplan-branch: $(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY)
global-place-branch: $(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY)
place-branch: $(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY)

# Later stages follow ORFS's own rules from the placed database
cts-branch: place-branch
	$(BRANCH_ORFS) cts
route-branch: cts-branch
	$(BRANCH_ORFS) route
final-branch: route-branch
	$(BRANCH_ORFS) finish

# Checks of the placed partition
BRANCH_CHECK_ODB := $(BRANCH_RESULTS)/3_3_place_gp.odb

.PHONY: check-branch-flow check-branch-func check-branch-floorplan early-branch ci-flow
check-branch-flow check-branch-func: check-branch-%: global-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* \
	  CHECK_ODB=$(BRANCH_CHECK_ODB) CHECK_SDC='$(BRANCH_SDC_$*)'
	@! grep -E "^\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(BRANCH_LOGS)/ci_checks_$*.log

# Shift is checked by sign-off alone. With scan_en held at 1, OpenSTA passes no clock through the clock gates.
BRANCH_SDC_flow := flow/branch/func.sdc
BRANCH_SDC_func := flow/branch/func_mode.sdc flow/branch/func.sdc
BRANCH_SDC_shift := flow/branch/shift.sdc

check-branch-floorplan: global-place-branch
	openroad -exit -no_init -no_splash -python flow/check_floorplan.py \
	  --odb $(BRANCH_CHECK_ODB) --floorplan $(BRANCH_RESULTS)/2_floorplan.odb --config $(BRANCH_CONFIG)

early-branch: global-place-branch
	signoff run signoff/pimc_branch.toml --early $(BRANCH_CHECK_ODB)

ci-flow: check-branch-flow check-branch-func check-branch-floorplan early-branch

# Views from the globally placed partition, so that CI can synthesize the top and hold its
# constraints to the limits without placing the partition in full
.PHONY: ci-views-branch ci-early-top ci
ci-views-branch: global-place-branch
	mkdir -p $(BRANCH_WORK)/views
	for corner in slow fast typ; do \
	  $(BRANCH_ORFS) run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/branch/write_views.tcl RUN_LOG_NAME_STEM=ci_views_$$corner \
	    VIEW_ODB=$(BRANCH_CHECK_ODB) VIEW_DIR=$(BRANCH_WORK)/views VIEW_CORNER=$$corner || exit 1; \
	done

ci-early-top: ci-views-branch
	$(MAKE) --no-print-directory synth-top
	signoff run signoff/pimc_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/ci_top_early

# Every check of a landing
ci:
	flow/ci.sh

# Timing and picture of the placed partition
BRANCH_PLACED_ODB := $(BRANCH_RESULTS)/3_6_place_repair_timing.odb

.PHONY: timing-branch-func timing-branch-shift picture-branch
timing-branch-func timing-branch-shift: timing-branch-%: repair-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  CHECK_ODB=$(BRANCH_PLACED_ODB) CHECK_SDC='$(BRANCH_SDC_$*)'

picture-branch: repair-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture \
	  CHECK_ODB=$(BRANCH_PLACED_ODB) PICTURE=doc/images/pimc_branch_placed.png

.PHONY: help
help:
	@echo "make synth-branch | floorplan-branch | place-branch | ci-flow"

-include flow/top/top.mk
