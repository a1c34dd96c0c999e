# Flat timing, clock report and clock-path slew

FLAT_TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
FLAT_BRANCH_NETLIST ?= build/branch/results/asap7/pimc_branch/eco/6_final.v
FLAT_TOP_SPEF ?= $(TOP_FINAL_RESULTS)/6_final.spef
FLAT_BRANCH_SPEF ?= build/branch/results/asap7/pimc_branch/eco/6_final.spef
FLAT_SDC_DIR ?= flow
FLAT_REPORTS ?= build/reports
FLAT_THREADS ?= 2
FLAT_TIMING_MODES ?= func shift
FLAT_TIMING_CORNERS ?= slow fast
CLOCK_REPORT_CORNERS ?= slow fast typ
CLOCK_SLEW_MODES ?= func shift
CLOCK_SLEW_CORNERS ?= slow fast typ
FLAT_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Cell Liberty of each corner
# Take the platform's own lists for the partition's threshold voltages, which the top shares.
flat_platform_libs = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/branch/config.mk WORK_HOME=build/branch print-$(1)_NLDM_LIB_FILES \
  | sed -n 's/^$(1)_NLDM_LIB_FILES: //p')
# Each list is asked for once, on first use, because the platform's make takes seconds.
FLAT_LIBS_slow = $(eval FLAT_LIBS_slow := $(call flat_platform_libs,WC) $(FLAT_SRAM_LIB))$(FLAT_LIBS_slow)
FLAT_LIBS_fast = $(eval FLAT_LIBS_fast := $(call flat_platform_libs,BC) $(FLAT_SRAM_LIB))$(FLAT_LIBS_fast)
FLAT_LIBS_typ = $(eval FLAT_LIBS_typ := $(call flat_platform_libs,TC) $(FLAT_SRAM_LIB))$(FLAT_LIBS_typ)

# One sta session for a mode and a corner: script, mode, corner, report folder
# Several corners in one session would mix the generated clocks' latencies.
define flat_session
mkdir -p $(4) && \
FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_WORK=$(4) FLAT_LIBS='$(FLAT_LIBS_$(3))' \
FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BRANCH_NETLIST=$(FLAT_BRANCH_NETLIST) \
FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BRANCH_SPEF=$(FLAT_BRANCH_SPEF) \
FLAT_TOP_SDC=$(FLAT_SDC_DIR)/top/$(2).sdc FLAT_BRANCH_SDC=$(FLAT_SDC_DIR)/branch/$(2).sdc \
sta -no_splash -threads $(FLAT_THREADS) -exit flow/report/$(1).tcl 2>&1 | tee $(4)/$(1)_$(2)_$(3).log \
|| { echo "FAIL: $(1) $(2) $(3)"; status=1; };
endef

.PHONY: flat-timing clock-report clock-slew
flat-timing:
	@status=0; \
	$(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS),$(call flat_session,flat_timing,$(mode),$(corner),$(FLAT_REPORTS)/timing))) \
	exit $$status

clock-report:
	@status=0; \
	$(foreach corner,$(CLOCK_REPORT_CORNERS),$(call flat_session,clock_report,func,$(corner),$(FLAT_REPORTS)/clocks)) \
	exit $$status

clock-slew:
	@status=0; \
	$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(call flat_session,clock_slew,$(mode),$(corner),$(FLAT_REPORTS)/clock_slew))) \
	exit $$status
