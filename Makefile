# Hodder-PIMC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
# Global and detailed routing of the partition run alone and take more threads.
ROUTE_CORES := 12

# Each stage is keyed on the content of its inputs, never on file dates.
# A stage runs when no stamp carries its key, and later stages fold in the key before them.
# A stage that runs first removes its own stamps and those after it, because the results no longer match them.
# A file that is not built yet is left out of the key, so make the views ahead of the stages that read them.
content_key = $(shell (echo '$(2)'; sha256sum $(sort $(wildcard $(1)))) | sha256sum | cut -c1-16)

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

# Synthesis reads only the file list of the design file, so the key takes the list in its order
# and not the whole file, whose bench settings would otherwise start the layout again.
BRANCH_SYNTH_INPUTS := $(BRANCH_RTL) flow/branch/synth.mk flow/common/synth.tcl flow/common/design_files.py
BRANCH_FLOORPLAN_INPUTS := $(BRANCH_CONFIG) flow/branch/func.sdc flow/branch/pins.tcl \
  flow/branch/macros.tcl flow/branch/pdn.tcl flow/common/scan_swap.tcl
BRANCH_PLACE_INPUTS := $(BRANCH_CONFIG) flow/common/connect_supplies.tcl

BRANCH_LAYOUT_STAMPS = $(addprefix $(BRANCH_STAMPS)/,scan-* cts-* early-views-* grt-* route-* final-* views-*)
BRANCH_LATER_STAMPS = $(BRANCH_STAMPS)/*place-* $(BRANCH_LAYOUT_STAMPS)

BRANCH_SYNTH_KEY := $(call content_key,$(BRANCH_SYNTH_INPUTS),$(BRANCH_DONT_USE) $(BRANCH_RTL))
BRANCH_FLOORPLAN_KEY := $(call content_key,$(BRANCH_FLOORPLAN_INPUTS),$(BRANCH_SYNTH_KEY))
BRANCH_PLACE_KEY := $(call content_key,$(BRANCH_PLACE_INPUTS),$(BRANCH_FLOORPLAN_KEY))

$(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY):
	rm -f $(BRANCH_STAMPS)/*
	$(BRANCH_ORFS) do-yosys do-1_synth
	python3 flow/common/cell_count.py $(BRANCH_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D) && touch $@

# The netlist's database is rewritten with the current SDC, so a change of constraints needs no synthesis.
$(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY): | $(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY)
	rm -f $(BRANCH_STAMPS)/floorplan-* $(BRANCH_LATER_STAMPS)
	cp flow/branch/func.sdc $(BRANCH_RESULTS)/1_2_yosys.sdc
	$(BRANCH_ORFS) do-1_synth do-floorplan
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY)
	rm -f $(BRANCH_LATER_STAMPS)
	$(BRANCH_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY)
	rm -f $(BRANCH_STAMPS)/place-* $(BRANCH_STAMPS)/repair-place-* $(BRANCH_LAYOUT_STAMPS)
	$(BRANCH_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(@D) && touch $@

# Repair setup after detailed placement, with placement parasitics
$(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY): | $(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY)
	rm -f $(BRANCH_STAMPS)/repair-place-* $(BRANCH_LAYOUT_STAMPS)
	$(BRANCH_ORFS) do-3_6_place_repair_timing
	@mkdir -p $(@D) && touch $@

# Stitch the scan chains of the repaired placement
# The flops of a clock group are kept together along each chain, cut where the group leaves more
# than SCAN_GROUP_GAP um along y, and a hop longer than SCAN_HOP_BUFFER_LENGTH um is buffered.
SCAN_ORDER_ARGS := SCAN_GROUP_GAP=10 SCAN_HOP_BUFFER_LENGTH=20
BRANCH_SCAN_KEY := $(call content_key,flow/common/scan_stitch.tcl,$(BRANCH_PLACE_KEY) $(SCAN_ORDER_ARGS))
$(BRANCH_STAMPS)/scan-$(BRANCH_SCAN_KEY): | $(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY)
	rm -f $(BRANCH_LAYOUT_STAMPS)
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch \
	  SCAN_INPUT_ODB=$(BRANCH_RESULTS)/3_6_place_repair_timing.odb SCAN_OUTPUT_ODB=$(BRANCH_RESULTS)/3_place.odb \
	  SCAN_CHAINS=4 SCAN_FIRST_PORT=0 SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_R SCAN_SYNC_FIRST_STAGES='*first_stage*' \
	  $(SCAN_ORDER_ARGS)
	@mkdir -p $(@D) && touch $@

# Clock tree, routing and finishing use the layout settings
BRANCH_LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/branch/layout.mk WORK_HOME=$(BRANCH_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'
BRANCH_CTS_KEY := $(call content_key,flow/branch/layout.mk flow/common/set_rc.tcl \
  flow/common/cts_prepare.tcl flow/common/cts_finish.tcl flow/common/clock_balance.tcl \
  flow/common/clock_gate_clone.tcl flow/branch/flow.sdc,$(BRANCH_SCAN_KEY))
BRANCH_ROUTE_KEY := $(call content_key,flow/branch/route.mk flow/common/grt_prepare.tcl flow/branch/grt_prepare.tcl,$(BRANCH_CTS_KEY) $(ROUTE_CORES))
BRANCH_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/branch/route.mk WORK_HOME=$(BRANCH_WORK) \
  NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'
BRANCH_FINISH_KEY := $(call content_key,flow/branch/finish.mk,$(BRANCH_ROUTE_KEY))
BRANCH_FINISH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/branch/finish.mk WORK_HOME=$(BRANCH_WORK) \
  NUM_CORES=$(ROUTE_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

$(BRANCH_STAMPS)/cts-$(BRANCH_CTS_KEY): | $(BRANCH_STAMPS)/scan-$(BRANCH_SCAN_KEY)
	rm -f $(BRANCH_STAMPS)/cts-* $(BRANCH_STAMPS)/grt-* $(BRANCH_STAMPS)/route-* $(BRANCH_STAMPS)/final-* \
	  $(BRANCH_STAMPS)/early-views-* $(BRANCH_STAMPS)/views-*
	$(BRANCH_LAYOUT_ORFS) do-4_1_cts do-4_cts
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/grt-$(BRANCH_ROUTE_KEY): | $(BRANCH_STAMPS)/cts-$(BRANCH_CTS_KEY)
	rm -f $(BRANCH_STAMPS)/grt-* $(BRANCH_STAMPS)/route-* $(BRANCH_STAMPS)/final-* $(BRANCH_STAMPS)/views-*
	$(BRANCH_ROUTE_ORFS) do-5_1_grt
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/route-$(BRANCH_FINISH_KEY): | $(BRANCH_STAMPS)/grt-$(BRANCH_ROUTE_KEY)
	rm -f $(BRANCH_STAMPS)/route-* $(BRANCH_STAMPS)/final-* $(BRANCH_STAMPS)/views-*
	$(BRANCH_FINISH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(@D) && touch $@

$(BRANCH_STAMPS)/final-$(BRANCH_FINISH_KEY): | $(BRANCH_STAMPS)/route-$(BRANCH_FINISH_KEY)
	rm -f $(BRANCH_STAMPS)/final-* $(BRANCH_STAMPS)/views-*
	$(BRANCH_FINISH_ORFS) do-finish do-gds
	@mkdir -p $(@D) && touch $@

# Clock ECO on the routed partition
# The routed groups are measured on the extracted parasitics at the slow corner, the early ones
# are delayed by buffer stages ahead of their clock gate or leaf buffer, hold is repaired on the
# paths into them, and only the changed nets are routed again. The result is a flow variant of
# its own (eco), finished and streamed like the base.
BRANCH_ECO_RESULTS := $(BRANCH_WORK)/results/asap7/pimc_branch/eco
BRANCH_ECO_SPREAD := 60
BRANCH_ECO_HOLD_MARGIN := 10
BRANCH_ECO_SETUP_ITERATIONS := 100
BRANCH_ECO_KEY := $(call content_key,flow/branch/clock_eco.tcl flow/branch/clock_eco_plan.py,$(BRANCH_FINISH_KEY) $(BRANCH_ECO_SPREAD) $(BRANCH_ECO_HOLD_MARGIN) $(BRANCH_ECO_SETUP_ITERATIONS))
ECO_CORES ?= $(ROUTE_CORES)
BRANCH_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/branch/finish.mk WORK_HOME=$(BRANCH_WORK) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'
BRANCH_ECO_INPUTS = ECO_INPUT_ODB=$(BRANCH_RESULTS)/5_route.odb ECO_INPUT_SDC=$(BRANCH_RESULTS)/5_route.sdc \
  ECO_INPUT_SPEF=$(BRANCH_RESULTS)/6_final.spef

$(BRANCH_STAMPS)/eco-$(BRANCH_ECO_KEY): | $(BRANCH_STAMPS)/final-$(BRANCH_FINISH_KEY)
	rm -f $(BRANCH_STAMPS)/eco-*
	mkdir -p $(BRANCH_ECO_RESULTS)
	$(BRANCH_ECO_ORFS) run CORNERS=slow RUN_SCRIPT=flow/branch/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_measure_slow \
	  $(BRANCH_ECO_INPUTS) ECO_REPORT=$(BRANCH_ECO_RESULTS)/clock_groups_slow.csv
	python3 flow/branch/clock_eco_plan.py --measure $(BRANCH_ECO_RESULTS)/clock_groups_slow.csv \
	  --spread $(BRANCH_ECO_SPREAD) --out $(BRANCH_ECO_RESULTS)/clock_plan.csv
	$(BRANCH_ECO_ORFS) run CORNERS='slow fast' RUN_SCRIPT=flow/branch/clock_eco.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	  $(BRANCH_ECO_INPUTS) ECO_APPLY=1 ECO_PLAN=$(BRANCH_ECO_RESULTS)/clock_plan.csv ECO_HOLD_MARGIN=$(BRANCH_ECO_HOLD_MARGIN) \
	  ECO_SETUP_ITERATIONS=$(BRANCH_ECO_SETUP_ITERATIONS) \
	  ECO_OUTPUT_ODB=$(BRANCH_ECO_RESULTS)/5_route.odb
	cp $(BRANCH_RESULTS)/5_route.sdc $(BRANCH_ECO_RESULTS)/5_route.sdc
	$(BRANCH_ECO_ORFS) do-finish do-gds
	cp $(BRANCH_ECO_RESULTS)/5_route.odb $(BRANCH_ECO_RESULTS)/5_4_clock_eco.odb
	cp $(BRANCH_ECO_RESULTS)/6_final.spef $(BRANCH_ECO_RESULTS)/5_4_clock_eco.spef
	@mkdir -p $(@D) && touch $@

# Vt ECO on the clock ECO's routed result
# The clock ECO sizes on its placement estimate and then routes the changed nets again, which
# left the worst paths up to a few ps short at SS. Cells of the paths within the margin (ps) are
# swapped to a faster threshold voltage of the same outline and pin shapes, on the clock ECO's
# own extraction, with hold held at the floor (ps); no wire changes, and the result is finished
# and streamed again in the same variant.
BRANCH_VT_ECO_MARGIN := 2
BRANCH_VT_ECO_HOLD_FLOOR := 5
BRANCH_VT_KEY := $(call content_key,flow/common/vt_eco.tcl,$(BRANCH_ECO_KEY) $(BRANCH_VT_ECO_MARGIN) $(BRANCH_VT_ECO_HOLD_FLOOR))
$(BRANCH_STAMPS)/vt-$(BRANCH_VT_KEY): | $(BRANCH_STAMPS)/eco-$(BRANCH_ECO_KEY)
	rm -f $(BRANCH_STAMPS)/vt-*
	$(BRANCH_ECO_ORFS) run CORNERS='slow fast' RUN_SCRIPT=flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_5_vt_eco \
	  VT_ECO_INPUT_ODB=$(BRANCH_ECO_RESULTS)/5_4_clock_eco.odb VT_ECO_INPUT_SDC=$(BRANCH_ECO_RESULTS)/5_route.sdc \
	  VT_ECO_INPUT_SPEF=$(BRANCH_ECO_RESULTS)/5_4_clock_eco.spef VT_ECO_OUTPUT_ODB=$(BRANCH_ECO_RESULTS)/5_route.odb \
	  VT_ECO_SETUP_MARGIN=$(BRANCH_VT_ECO_MARGIN) VT_ECO_HOLD_FLOOR=$(BRANCH_VT_ECO_HOLD_FLOOR) VT_ECO_PASSES=20
	$(BRANCH_ECO_ORFS) do-finish do-gds
	@mkdir -p $(@D) && touch $@

.PHONY: eco-branch vt-eco-branch
eco-branch: $(BRANCH_STAMPS)/eco-$(BRANCH_ECO_KEY)
vt-eco-branch: $(BRANCH_STAMPS)/vt-$(BRANCH_VT_KEY)

.PHONY: scan-branch cts-branch grt-branch route-branch final-branch
scan-branch: $(BRANCH_STAMPS)/scan-$(BRANCH_SCAN_KEY)
cts-branch: $(BRANCH_STAMPS)/cts-$(BRANCH_CTS_KEY)
grt-branch: $(BRANCH_STAMPS)/grt-$(BRANCH_ROUTE_KEY)
route-branch: $(BRANCH_STAMPS)/route-$(BRANCH_FINISH_KEY)
final-branch: $(BRANCH_STAMPS)/final-$(BRANCH_FINISH_KEY)

# Early partition views from the clock tree database
# The top is synthesized and placed on these, so that it need not wait for the partition's
# routing. Its outline and pins are those of the routed partition.
$(BRANCH_STAMPS)/early-views-$(BRANCH_CTS_KEY): flow/branch/write_views.tcl | $(BRANCH_STAMPS)/cts-$(BRANCH_CTS_KEY)
	mkdir -p $(BRANCH_WORK)/views_cts
	for corner in slow fast typ; do \
	  $(BRANCH_LAYOUT_ORFS) run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/branch/write_views.tcl RUN_LOG_NAME_STEM=views_cts_$$corner \
	    VIEW_ODB=$(BRANCH_RESULTS)/4_cts.odb VIEW_TREE=1 VIEW_DIR=$(BRANCH_WORK)/views_cts \
	    VIEW_CORNER=$$corner || exit 1; \
	done
	@mkdir -p $(@D) && touch $@

.PHONY: views-cts-branch
views-cts-branch: $(BRANCH_STAMPS)/early-views-$(BRANCH_CTS_KEY)

# Partition views for the top, one corner per session
# From the partition's ECOs (clock, then Vt), or from the routed base with BRANCH_FINAL=base
BRANCH_FINAL ?= eco
BRANCH_FINAL_RESULTS := $(BRANCH_WORK)/results/asap7/pimc_branch/$(BRANCH_FINAL)
ifeq ($(BRANCH_FINAL),eco)
BRANCH_VIEWS_KEY := $(BRANCH_VT_KEY)
BRANCH_FINAL_STAMP := $(BRANCH_STAMPS)/vt-$(BRANCH_VT_KEY)
else
BRANCH_VIEWS_KEY := $(BRANCH_FINISH_KEY)
BRANCH_FINAL_STAMP := $(BRANCH_STAMPS)/final-$(BRANCH_FINISH_KEY)
endif
BRANCH_VIEW_ODB := $(BRANCH_FINAL_RESULTS)/6_final.odb
BRANCH_VIEW_SPEF := $(BRANCH_FINAL_RESULTS)/6_final.spef
$(BRANCH_STAMPS)/views-$(BRANCH_VIEWS_KEY): flow/branch/write_views.tcl | $(BRANCH_FINAL_STAMP)
	mkdir -p $(BRANCH_WORK)/views
	for corner in slow fast typ; do \
	  $(BRANCH_FINISH_ORFS) run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/branch/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_ODB=$(BRANCH_VIEW_ODB) VIEW_SPEF=$(BRANCH_VIEW_SPEF) VIEW_DIR=$(BRANCH_WORK)/views \
	    VIEW_CORNER=$$corner || exit 1; \
	done
	@mkdir -p $(@D) && touch $@

.PHONY: repair-place-branch views-branch
repair-place-branch: $(BRANCH_STAMPS)/repair-place-$(BRANCH_PLACE_KEY)
views-branch: $(BRANCH_STAMPS)/views-$(BRANCH_VIEWS_KEY)

.PHONY: synth-branch floorplan-branch global-place-branch place-branch
synth-branch: $(BRANCH_STAMPS)/synth-$(BRANCH_SYNTH_KEY)
floorplan-branch: $(BRANCH_STAMPS)/floorplan-$(BRANCH_FLOORPLAN_KEY)
global-place-branch: $(BRANCH_STAMPS)/global-place-$(BRANCH_PLACE_KEY)
place-branch: $(BRANCH_STAMPS)/place-$(BRANCH_PLACE_KEY)

# Checks of the partition's global placement
# CI builds in a folder of its own (BRANCH_WORK=build/ci_branch) and places without the timing
# and routability passes, which took 17 of the placement's minutes: the checks read the netlist,
# constraints, pins, macros, taps, grid and cell area, which those passes do not change. The
# quick placement that ignores the pins clumps the cells so that legalizing them did not end.
BRANCH_CHECK_ODB := $(BRANCH_RESULTS)/3_3_place_gp.odb

.PHONY: ci-place-branch
ci-place-branch: floorplan-branch
	$(BRANCH_ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: check-branch-flow check-branch-func check-branch-floorplan early-branch ci-flow
check-branch-flow check-branch-func: check-branch-%: ci-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* \
	  CHECK_ODB=$(BRANCH_CHECK_ODB) CHECK_SDC='$(BRANCH_SDC_$*)'
	@! grep -E "^\[WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(BRANCH_LOGS)/ci_checks_$*.log

# Shift is checked by sign-off alone. With scan_en held at 1, OpenSTA passes no clock through the clock gates.
BRANCH_SDC_flow := flow/branch/func.sdc
BRANCH_SDC_func := flow/branch/func_mode.sdc flow/branch/func.sdc
BRANCH_SDC_shift := flow/branch/shift.sdc

check-branch-floorplan: ci-place-branch
	openroad -exit -no_init -no_splash -python flow/check_floorplan.py \
	  --odb $(BRANCH_CHECK_ODB) --floorplan $(BRANCH_RESULTS)/2_floorplan.odb --config $(BRANCH_CONFIG)

early-branch: ci-place-branch
	signoff run signoff/pimc_branch.toml --early $(BRANCH_CHECK_ODB)

ci-flow: check-branch-flow check-branch-func check-branch-floorplan early-branch

# Views from the partition's floorplan, so that CI can synthesize the top and hold its
# constraints to the limits while the partition is placed
.PHONY: ci-views-branch ci-early-top ci
ci-views-branch: floorplan-branch
	mkdir -p $(BRANCH_WORK)/views_ci
	for corner in slow fast typ; do \
	  $(BRANCH_ORFS) run CORNERS=$$corner TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    RUN_SCRIPT=flow/branch/write_views.tcl RUN_LOG_NAME_STEM=ci_views_$$corner \
	    VIEW_ODB=$(BRANCH_RESULTS)/2_floorplan.odb VIEW_DIR=$(BRANCH_WORK)/views_ci VIEW_CORNER=$$corner || exit 1; \
	done

ci-early-top: ci-views-branch
	$(MAKE) --no-print-directory synth-top TOP_WORK=build/top_ci BRANCH_EARLY_VIEWS=$(BRANCH_WORK)/views_ci \
	  TOP_EARLY_VIEWS_BUILD=
	signoff run signoff/pimc_top.toml --early build/top_ci/results/asap7/pimc_top/base/1_2_yosys.v \
	  -D branch_views=$(BRANCH_WORK)/views_ci --out build/signoff/ci_top_early

# Every check of a landing
ci:
	flow/ci.sh

# Full sign-off of both levels from their sources, with the project's own figures
.PHONY: signoff
signoff:
	flow/signoff.sh

# Timing and picture of the placed partition
BRANCH_PLACED_ODB := $(BRANCH_RESULTS)/3_6_place_repair_timing.odb

.PHONY: timing-branch-func timing-branch-shift picture-branch
timing-branch-func timing-branch-shift: timing-branch-%: repair-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  CHECK_ODB=$(BRANCH_PLACED_ODB) CHECK_SDC='$(BRANCH_SDC_$*)'

picture-branch: repair-place-branch
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture \
	  CHECK_ODB=$(BRANCH_PLACED_ODB) PICTURE=doc/images/pimc_branch_placed.png

# Picture of the routed partition
.PHONY: picture-branch-routed
picture-branch-routed: $(BRANCH_FINAL_STAMP)
	$(BRANCH_ORFS) run RUN_SCRIPT=flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  CHECK_ODB=$(BRANCH_FINAL_RESULTS)/6_final.odb PICTURE=$(abspath doc/images/pimc_branch_routed.png)

.PHONY: help
help:
	@echo "make synth-branch | floorplan-branch | place-branch | ci-flow"

-include flow/top/top.mk flow/handoff/handoff.mk
-include flow/report/timing.mk flow/report/figures.mk flow/report/power.mk tb/xcheck/xcheck.mk tb/solver/solver.mk
