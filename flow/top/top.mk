# pimc_top build

TOP_CONFIG := flow/top/config.mk
TOP_WORK := build/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/pimc_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/pimc_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
# The partitions are black boxes here, so their RTL is no input of the top's stages.
TOP_RTL := $(filter-out rtl/branch/% rtl/adaptation/%, \
  $(shell python3 flow/common/design_files.py designs/pimc_top.json))

# Partition views
# The top is synthesized and placed on the views of the partition's clock tree database, and
# its tree and routing are built on the routed partition's views. Their content is part of the
# keys of those stages.
BRANCH_EARLY_VIEWS ?= build/branch/views_cts
BRANCH_VIEWS ?= build/branch/views
TOP_EARLY_VIEWS := $(BRANCH_EARLY_VIEWS)/pimc_branch.lef $(BRANCH_EARLY_VIEWS)/pimc_branch_slow.lib \
  $(BRANCH_EARLY_VIEWS)/pimc_branch_fast.lib
TOP_VIEWS := $(BRANCH_VIEWS)/pimc_branch.lef $(BRANCH_VIEWS)/pimc_branch_slow.lib \
  $(BRANCH_VIEWS)/pimc_branch_fast.lib

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_EARLY_VIEWS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

# The design file is keyed by its file list alone, as in the partition's synthesis.
TOP_SYNTH_INPUTS := $(TOP_RTL) $(TOP_EARLY_VIEWS) \
  $(TOP_CONFIG) flow/top/func.sdc flow/top/flow.sdc flow/common/synth.tcl flow/common/design_files.py
TOP_FLOORPLAN_INPUTS := flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
  flow/top/post_floorplan.tcl flow/top/fences.tcl \
  flow/common/scan_swap.tcl
TOP_PLACE_INPUTS := flow/top/clock_cells.tcl flow/top/post_place.tcl flow/top/stack_columns.tcl

TOP_SYNTH_KEY := $(call content_key,$(TOP_SYNTH_INPUTS),$(BRANCH_DONT_USE) $(TOP_RTL))
TOP_FLOORPLAN_KEY := $(call content_key,$(TOP_FLOORPLAN_INPUTS),$(TOP_SYNTH_KEY))
TOP_PLACE_KEY := $(call content_key,$(TOP_PLACE_INPUTS),$(TOP_FLOORPLAN_KEY))

.PHONY: top-early-views top-views
top-early-views: VIEWS_NEEDED = $(TOP_EARLY_VIEWS)
top-views: VIEWS_NEEDED = $(TOP_VIEWS)
top-early-views top-views:
	@for view in $(VIEWS_NEEDED); do \
	  test -f $$view || { echo "Missing partition view $$view: build the partition first"; exit 1; }; \
	done

# CI synthesizes the top on views of its own and leaves this empty.
TOP_EARLY_VIEWS_BUILD ?= $(BRANCH_STAMPS)/early-views-$(BRANCH_CTS_KEY)

$(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY): | $(TOP_EARLY_VIEWS_BUILD) top-early-views
	rm -f $(TOP_STAMPS)/*
	$(TOP_ORFS) do-yosys do-1_synth
	python3 flow/common/cell_count.py $(TOP_RESULTS)/1_2_yosys.v
	@mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY): | $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
	rm -f $(TOP_STAMPS)/floorplan-* $(TOP_STAMPS)/*place-* $(TOP_LAYOUT_STAMPS)
	$(TOP_ORFS) do-floorplan
	@mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/global-place-$(TOP_PLACE_KEY): | $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
	rm -f $(TOP_STAMPS)/*place-* $(TOP_LAYOUT_STAMPS)
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/place-$(TOP_PLACE_KEY): | $(TOP_STAMPS)/global-place-$(TOP_PLACE_KEY)
	rm -f $(TOP_STAMPS)/place-* $(TOP_LAYOUT_STAMPS)
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(@D) && touch $@

.PHONY: synth-top floorplan-top global-place-top place-top
synth-top: $(TOP_STAMPS)/synth-$(TOP_SYNTH_KEY)
floorplan-top: $(TOP_STAMPS)/floorplan-$(TOP_FLOORPLAN_KEY)
global-place-top: $(TOP_STAMPS)/global-place-$(TOP_PLACE_KEY)
place-top: $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)

# Stitch the top's own scan chains
# The partitions' 32 chains reach their ports through the RTL. The top's four take ports 32 to 35.
TOP_SCAN_KEY := $(call content_key,flow/common/scan_stitch.tcl,$(TOP_PLACE_KEY) $(SCAN_ORDER_ARGS))
TOP_LAYOUT_STAMPS = $(addprefix $(TOP_STAMPS)/,scan-* cts-* grt-* route-* final-*)

$(TOP_STAMPS)/scan-$(TOP_SCAN_KEY): | $(TOP_STAMPS)/place-$(TOP_PLACE_KEY)
	rm -f $(TOP_LAYOUT_STAMPS)
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/scan_stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch \
	  SCAN_INPUT_ODB=$(TOP_RESULTS)/3_5_place_dp.odb SCAN_OUTPUT_ODB=$(TOP_RESULTS)/3_place.odb \
	  SCAN_CHAINS=4 SCAN_FIRST_PORT=32 SCAN_PORT_BUFFER=BUFx2_ASAP7_75t_R SCAN_SYNC_FIRST_STAGES='*first_stage*' \
	  $(SCAN_ORDER_ARGS)
	@mkdir -p $(@D) && touch $@

# Clock tree, routing and finishing use the layout settings
TOP_LAYOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/top/layout.mk WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_VIEWS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'
TOP_CTS_KEY := $(call content_key,flow/top/layout.mk flow/common/set_rc.tcl $(TOP_VIEWS) \
  flow/common/cts_prepare.tcl flow/common/cts_finish.tcl flow/common/clock_balance.tcl \
  flow/top/cts_prepare.tcl flow/top/cts_finish.tcl flow/top/clock_north.tcl flow/top/clock_trunk.tcl \
  flow/top/clock_trim.tcl flow/top/repair_limits.tcl flow/top/axi_hold.tcl,$(TOP_SCAN_KEY))

# A top built on a kept partition database may leave the partition's build out (empty).
TOP_VIEWS_BUILD ?= $(BRANCH_STAMPS)/views-$(BRANCH_VIEWS_KEY)

$(TOP_STAMPS)/cts-$(TOP_CTS_KEY): | $(TOP_STAMPS)/scan-$(TOP_SCAN_KEY) $(TOP_VIEWS_BUILD) top-views
	rm -f $(TOP_STAMPS)/cts-* $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_LAYOUT_ORFS) do-4_1_cts do-4_cts
	$(TOP_LAYOUT_ORFS) run CORNERS=fast RUN_SCRIPT=flow/top/axi_hold.tcl RUN_LOG_NAME_STEM=4_2_axi_hold \
	  AXI_HOLD_ODB=$(TOP_RESULTS)/4_cts.odb
	@mkdir -p $(@D) && touch $@

TOP_ROUTE_KEY := $(call content_key,flow/top/route.mk flow/common/grt_prepare.tcl flow/top/grt_prepare.tcl,$(TOP_CTS_KEY))
TOP_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  BRANCH_RESULTS=$(BRANCH_FINAL_RESULTS) \
  DESIGN_CONFIG=flow/top/route.mk WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_VIEWS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

$(TOP_STAMPS)/grt-$(TOP_ROUTE_KEY): | $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
	rm -f $(TOP_STAMPS)/grt-* $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_ROUTE_ORFS) do-5_1_grt
	@mkdir -p $(@D) && touch $@

TOP_FINISH_KEY := $(call content_key,flow/top/finish.mk,$(TOP_ROUTE_KEY))
TOP_FINISH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  BRANCH_RESULTS=$(BRANCH_FINAL_RESULTS) \
  DESIGN_CONFIG=flow/top/finish.mk WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_VIEWS) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

$(TOP_STAMPS)/route-$(TOP_FINISH_KEY): | $(TOP_STAMPS)/grt-$(TOP_ROUTE_KEY)
	rm -f $(TOP_STAMPS)/route-* $(TOP_STAMPS)/final-*
	$(TOP_FINISH_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(@D) && touch $@

$(TOP_STAMPS)/final-$(TOP_FINISH_KEY): | $(TOP_STAMPS)/route-$(TOP_FINISH_KEY)
	rm -f $(TOP_STAMPS)/final-*
	$(TOP_FINISH_ORFS) do-finish do-gds
	@mkdir -p $(@D) && touch $@

.PHONY: scan-top cts-top grt-top route-top final-top
scan-top: $(TOP_STAMPS)/scan-$(TOP_SCAN_KEY)
cts-top: $(TOP_STAMPS)/cts-$(TOP_CTS_KEY)
grt-top: $(TOP_STAMPS)/grt-$(TOP_ROUTE_KEY)
route-top: $(TOP_STAMPS)/route-$(TOP_FINISH_KEY)
final-top: $(TOP_STAMPS)/final-$(TOP_FINISH_KEY)

# Clock ECO on the routed top
# Routed, the top's own tree came out 55 to 68 ps later than the partitions' flops and its
# groups spread by 130 ps at SS, so hold failed into the top and setup inside it. Each corner's
# groups are measured on the extracted parasitics in a session of its own, a plan takes the
# trim chain out and moves each group by the stages that the two corners ask for on average,
# and only the changed clock nets are routed again. The result is a flow variant of its own
# (eco), finished and streamed like the base.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/pimc_top/eco
TOP_ECO_KEY := $(call content_key,flow/top/eco_clock.tcl flow/top/eco_plan.py,$(TOP_FINISH_KEY))
TOP_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/top/finish.mk WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_VIEWS) FLOW_VARIANT=eco \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'
TOP_ECO_INPUTS = ECO_INPUT_ODB=$(TOP_RESULTS)/5_route.odb ECO_INPUT_SDC=$(TOP_RESULTS)/5_route.sdc \
  ECO_INPUT_SPEF=$(TOP_RESULTS)/6_final.spef

$(TOP_STAMPS)/eco-$(TOP_ECO_KEY): | $(TOP_STAMPS)/final-$(TOP_FINISH_KEY)
	rm -f $(TOP_STAMPS)/eco-*
	mkdir -p $(TOP_ECO_RESULTS)
	for corner in slow fast; do \
	  $(TOP_ECO_ORFS) run CORNERS=$$corner RUN_SCRIPT=flow/top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock_measure_$$corner \
	    $(TOP_ECO_INPUTS) ECO_BRANCH_LIB=$(BRANCH_VIEWS)/pimc_branch_$$corner.lib \
	    ECO_REPORT=$(TOP_ECO_RESULTS)/clock_groups_$$corner.csv || exit 1; \
	done
	python3 flow/top/eco_plan.py --slow $(TOP_ECO_RESULTS)/clock_groups_slow.csv \
	  --fast $(TOP_ECO_RESULTS)/clock_groups_fast.csv --out $(TOP_ECO_RESULTS)/clock_plan.csv
	$(TOP_ECO_ORFS) run CORNERS=fast RUN_SCRIPT=flow/top/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock_eco \
	  $(TOP_ECO_INPUTS) ECO_BRANCH_LIB=$(BRANCH_VIEWS)/pimc_branch_fast.lib ECO_APPLY=1 \
	  ECO_PLAN=$(TOP_ECO_RESULTS)/clock_plan.csv ECO_OUTPUT_ODB=$(TOP_ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	$(TOP_ECO_ORFS) do-finish do-gds
	@mkdir -p $(@D) && touch $@

.PHONY: eco-top
eco-top: $(TOP_STAMPS)/eco-$(TOP_ECO_KEY)

# Hold ECO on the routed top
# One repair pass for each mode and corner that sign-off times hold in, each in a session of its
# own with sign-off's constraints and the extracted parasitics: func at FF (the AXI clocks' paths
# first) and at SS, then shift at SS and at FF, after a clock pass, a slew pass and a setup pass.
# The AXI root delay makes SS the worst hold corner on core-to-AXI paths, so func has an SS pass. Only the
# changed nets are routed again. The result is a flow variant of its own (hold), finished and
# streamed like the base.
TOP_HOLD_RESULTS := $(TOP_WORK)/results/asap7/pimc_top/hold
TOP_HOLD_MARGIN := 5
# The AXI clocks' paths once took 40 ps in the func pass, to cover shift ahead of its own passes.
# On build/top_s10 that margin put 177 of the func pass's 246 cells into the AXI corner, where the
# route of the earlier ECO ended with 124 violations; with 5 ps the func pass added 103 cells and
# the shift passes 25 and 24 (24 and 20 before), each mode ending at +5 ps or more.
TOP_AXI_HOLD_MARGIN := 5
TOP_HOLD_PASSES := clock:slow slew:slow setup:slow func:fast func:slow shift:slow shift:fast recover:slow
# The hold passes leave alone the nets of paths with less setup slack than this at SS (ps), about
# what one HB1 takes there; the recover pass then swaps thresholds for what setup is left.
TOP_SETUP_GUARD := 120
# The setup and recover passes repair to this much setup slack at SS (ps).
TOP_SETUP_MARGIN := 10
# Flops further than this (um) from their leaf's driver get a buffer of their own (clock pass).
TOP_CLOCK_REACH := 40
# Drivers are swapped to a faster threshold or upsized until their nets' routed slew at SS is
# under this (ps; the limit is 320). With 290, the route of the ECO on build/top_s10 took 4 nets
# that the pass had left under it over 320 (up to 337.6 ps on an INVx1 driving a partition 98 um
# away). With 260 one of them still came out at 336.3 ps: its wire was kept, but new wires beside
# it raised its capacitance from 12.4 to 20.2 fF; the pass had read it at 217.6 ps. At 200 ps
# the pass swaps 189 drivers to a faster threshold and resizes 210 (239 at 260 ps without swaps).
TOP_SLEW_TARGET := 200
# The clock pass delays the AXI tree at its root by this chain (cell, count).
# One stage: on the top of the repaired RTL, four put the AXI registers at 556.7 to 597.0 ps at
# SS, after the partitions' latest flop (553.9 ps), and each stage took 15.7 to 18.2 ps there
# (flat clock report and timing of the hold ECO with four).
TOP_AXI_ROOT_DELAY := BUFx2_ASAP7_75t_SL 1
# The partitions' clock pins get this much more hold uncertainty (ps) in the hold passes, for
# what flat timing reads worse than the partitions' views at their inputs.
TOP_PARTITION_HOLD_EXTRA := 10
# Registers on clock nets that the ECO changed get this much more hold uncertainty (ps) in the
# timing passes, for the estimate of their rerouted clock wires.
TOP_CLOCK_HOLD_EXTRA := 10
# The stream outputs get this much more hold margin (ps) in the hold passes. Flat, their budgets
# count from a partition flop that is clocked 35 ps after the top register that the top alone
# counts from (339.5 against 304.5 ps at FF), so 20 ps left flat hold at FF at -8.5 ps on eight
# cancel outputs. A trial with 40 read +0.2 ps flat, but its route left one shift path of the
# top at -0.04 ps of hold in sign-off, so the signed-off 20 stays until the north strip's clock
# is moved (runs/31_partition_vt_eco_and_top.rst).
TOP_OUTPUT_HOLD_EXTRA := 20
# The timing passes read the kit's SEQ Liberty with the clock gates' CLK to GCLK condition left
# out, as sign-off reads it (flow/top/gate_liberty.py).
TOP_GATE_LIBERTY := $(foreach threshold,RVT LVT SLVT,$(foreach corner,SS FF,\
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(threshold)_$(corner)_nldm_220123.lib))
TOP_HOLD_KEY := $(call content_key,flow/top/hold_eco.tcl flow/top/gate_liberty.py flow/top/spef_merge.py \
  flow/top/func.sdc flow/top/shift.sdc,$(TOP_FINISH_KEY) $(TOP_HOLD_MARGIN) $(TOP_AXI_HOLD_MARGIN) \
  $(TOP_HOLD_PASSES) $(TOP_CLOCK_REACH) $(TOP_SLEW_TARGET) $(TOP_AXI_ROOT_DELAY) $(TOP_CLOCK_HOLD_EXTRA) $(TOP_PARTITION_HOLD_EXTRA) $(TOP_OUTPUT_HOLD_EXTRA) $(TOP_SETUP_GUARD) $(TOP_SETUP_MARGIN))
TOP_HOLD_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  BRANCH_RESULTS=$(BRANCH_FINAL_RESULTS) \
  DESIGN_CONFIG=flow/top/finish.mk WORK_HOME=$(TOP_WORK) BRANCH_VIEWS=$(BRANCH_VIEWS) FLOW_VARIANT=hold \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(BRANCH_DONT_USE)'

$(TOP_STAMPS)/hold-$(TOP_HOLD_KEY): | $(TOP_STAMPS)/final-$(TOP_FINISH_KEY)
	rm -f $(TOP_STAMPS)/hold-* $(TOP_HOLD_RESULTS)/5_4_*
	mkdir -p $(TOP_HOLD_RESULTS)
	python3 flow/top/gate_liberty.py --out $(TOP_HOLD_RESULTS)/liberty $(TOP_GATE_LIBERTY)
	input=$(TOP_RESULTS)/5_route.odb; \
	for pass in $(TOP_HOLD_PASSES); do \
	  mode=$${pass%%:*}; corner=$${pass##*:}; \
	  $(TOP_HOLD_ORFS) run CORNERS=$$corner RUN_SCRIPT=flow/top/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_$${mode}_$$corner \
	    ECO_STEP=repair ECO_MODE=$$mode ECO_INPUT_ODB=$$input ECO_INPUT_SPEF=$(TOP_RESULTS)/6_final.spef \
	    ECO_STATE=$(TOP_HOLD_RESULTS)/5_4_state.tcl ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
	    ECO_AXI_HOLD_MARGIN=$(TOP_AXI_HOLD_MARGIN) ECO_CLOCK_REACH=$(TOP_CLOCK_REACH) ECO_SLEW_TARGET=$(TOP_SLEW_TARGET) \
	    ECO_AXI_ROOT_DELAY='$(TOP_AXI_ROOT_DELAY)' ECO_CLOCK_HOLD_EXTRA=$(TOP_CLOCK_HOLD_EXTRA) ECO_PARTITION_HOLD_EXTRA=$(TOP_PARTITION_HOLD_EXTRA) \
	    ECO_OUTPUT_HOLD_EXTRA=$(TOP_OUTPUT_HOLD_EXTRA) \
	    ECO_SETUP_GUARD=$(TOP_SETUP_GUARD) ECO_SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	    ECO_LIBERTY=$(TOP_HOLD_RESULTS)/liberty \
	    ECO_OUTPUT_ODB=$(TOP_HOLD_RESULTS)/5_4_$${mode}_$$corner.odb || exit 1; \
	  input=$(TOP_HOLD_RESULTS)/5_4_$${mode}_$$corner.odb; \
	done; \
	$(TOP_HOLD_ORFS) run RUN_SCRIPT=flow/top/hold_eco.tcl RUN_LOG_NAME_STEM=5_4_hold_route ECO_STEP=route \
	  ECO_INPUT_ODB=$$input ECO_STATE=$(TOP_HOLD_RESULTS)/5_4_state.tcl ECO_OUTPUT_ODB=$(TOP_HOLD_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_HOLD_RESULTS)/5_route.sdc
	$(TOP_HOLD_ORFS) do-finish do-gds
	@mkdir -p $(@D) && touch $@

.PHONY: hold-eco-top
hold-eco-top: $(TOP_STAMPS)/hold-$(TOP_HOLD_KEY)

# Final top database
# From the hold ECO, or from the routed base with TOP_FINAL=base
TOP_FINAL ?= hold
TOP_FINAL_RESULTS := $(TOP_WORK)/results/asap7/pimc_top/$(TOP_FINAL)
ifeq ($(TOP_FINAL),hold)
TOP_FINAL_STAMP := $(TOP_STAMPS)/hold-$(TOP_HOLD_KEY)
else
TOP_FINAL_STAMP := $(TOP_STAMPS)/final-$(TOP_FINISH_KEY)
endif

# The stages' keys hold the partition views' content, which make reads as it starts. A make that
# built the views and then the stages keyed the stages on the views before the build, so the next
# make built the top again from synthesis. The views are built in a make of their own first.
.PHONY: top-final top-views-built top-final-stages
top-final:
	$(MAKE) --no-print-directory top-views-built
	$(MAKE) --no-print-directory top-final-stages
top-views-built: | $(TOP_EARLY_VIEWS_BUILD) $(TOP_VIEWS_BUILD)
top-final-stages: $(TOP_FINAL_STAMP)

# Checks of the placed top
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_SDC_func := flow/top/func.sdc
TOP_SDC_shift := flow/top/shift.sdc

.PHONY: check-top-func check-top-shift timing-top-func timing-top-shift early-top picture-top
check-top-func check-top-shift: check-top-%: place-top
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$* \
	  CHECK_ODB=$(TOP_PLACED_ODB) CHECK_SDC='$(TOP_SDC_$*)'
	@! grep -E "^\[WARNING STA-[0-9]+\].*(not found|matches no)" $(TOP_LOGS)/ci_checks_$*.log

timing-top-func timing-top-shift: timing-top-%: place-top
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  CHECK_ODB=$(TOP_PLACED_ODB) CHECK_SDC='$(TOP_SDC_$*)'

early-top: place-top
	signoff run signoff/pimc_top.toml --early $(TOP_PLACED_ODB)

# Layout picture
picture-top: place-top
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture \
	  CHECK_ODB=$(TOP_PLACED_ODB) PICTURE=$(abspath doc/images/pimc_top_placed.png) PICTURE_HEIGHT=500

# Picture of the routed top
.PHONY: picture-top-routed
picture-top-routed: top-final
	$(TOP_ORFS) run RUN_SCRIPT=flow/common/save_picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  CHECK_ODB=$(TOP_FINAL_RESULTS)/6_final.odb PICTURE=$(abspath doc/images/pimc_top_routed.png) PICTURE_HEIGHT=500
