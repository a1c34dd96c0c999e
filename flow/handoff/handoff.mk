# Hand-off views

PYTHON_EXE ?= python3
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/reports/handoff
HANDOFF_TOP ?= $(TOP_FINAL_RESULTS)
HANDOFF_BRANCH ?= build/branch/results/asap7/pimc_branch/eco
HANDOFF_VIEWS ?= build/branch/views
HANDOFF_VIEW_LOGS ?= $(dir $(patsubst %/,%,$(HANDOFF_VIEWS)))logs/asap7/pimc_branch/base
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS ?= slow fast typ
HANDOFF_CLOCK_CORNERS ?= slow fast

HANDOFF_INPUTS = $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc,$(HANDOFF_TOP)/$(file)) \
  $(foreach file,6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.def,$(HANDOFF_BRANCH)/$(file)) \
  $(HANDOFF_VIEWS)/pimc_branch.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/pimc_branch_$(corner).lib) \
  $(POWER_FULL).saif $(POWER_IDLE).saif

# A database is known to match the checkout only where the flow's stamp for its sources exists.
handoff_stamps = $(if $(filter $(TOP_FINAL_RESULTS),$(HANDOFF_TOP)),--top-stamp $(TOP_FINAL_STAMP)) \
  $(if $(filter $(BRANCH_FINAL_RESULTS),$(HANDOFF_BRANCH)),--branch-stamp $(BRANCH_STAMPS)/views-$(BRANCH_VIEWS_KEY))
handoff_folders = --out $(HANDOFF_DIR) --work $(HANDOFF_WORK) --top $(HANDOFF_TOP) --branch $(HANDOFF_BRANCH) \
  --views $(HANDOFF_VIEWS) --signoff $(HANDOFF_SIGNOFF) --corners $(HANDOFF_CORNERS)

.PHONY: handoff handoff-only handoff-inputs

# Build both levels and the power activity, then collect
handoff: top-final
	$(MAKE) --no-print-directory $(POWER_FULL).saif $(POWER_IDLE).saif
	$(MAKE) --no-print-directory handoff-only

# Collect from databases that already exist, without building anything
handoff-inputs:
	@missing=0; \
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "HANDOFF FAIL: missing input $$file"; missing=1; }; \
	done; \
	exit $$missing

handoff-only: handoff-inputs
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR)/top $(HANDOFF_DIR)/branch $(HANDOFF_WORK)/checks

# Copy the views of both levels
	$(PYTHON_EXE) flow/handoff/handoff.py copy $(handoff_folders)

# Write the top alone and read every GDS back
	$(PYTHON_EXE) flow/handoff/top_gds.py --flat $(HANDOFF_DIR)/top/pimc_top_flat.gds --top pimc_top \
	  --partition pimc_branch --out $(HANDOFF_DIR)/top/pimc_top.gds
	$(PYTHON_EXE) flow/handoff/check_gds.py --flat $(HANDOFF_DIR)/top/pimc_top_flat.gds \
	  --top-only $(HANDOFF_DIR)/top/pimc_top.gds --partition-gds $(HANDOFF_DIR)/branch/pimc_branch.gds \
	  --lef $(HANDOFF_DIR)/branch/pimc_branch.lef --result $(HANDOFF_WORK)/checks/gds.json

# Check the partition views against their database
	$(PYTHON_EXE) flow/handoff/check_views.py --views $(HANDOFF_VIEWS) --logs $(HANDOFF_VIEW_LOGS) \
	  --database $(HANDOFF_BRANCH)/6_final.odb --def $(HANDOFF_BRANCH)/6_final.def \
	  --netlist $(HANDOFF_BRANCH)/6_final.v --corners $(HANDOFF_CORNERS) --result $(HANDOFF_WORK)/checks/views.json

# Report the clock flat and the power of both workloads
# A report that misses a target still belongs to the set, so only a missing result stops the hand-off.
	$(MAKE) --no-print-directory clock-report FLAT_REPORTS=$(HANDOFF_WORK) CLOCK_REPORT_CORNERS='$(HANDOFF_CLOCK_CORNERS)' \
	  FLAT_TOP_NETLIST=$(HANDOFF_TOP)/6_final.v FLAT_BRANCH_NETLIST=$(HANDOFF_BRANCH)/6_final.v \
	  FLAT_TOP_SPEF=$(HANDOFF_TOP)/6_final.spef FLAT_BRANCH_SPEF=$(HANDOFF_BRANCH)/6_final.spef \
	  || echo "handoff: the clock report misses a target, see $(HANDOFF_WORK)/clocks"
	$(MAKE) --no-print-directory power-ratio POWER_REPORTS=$(HANDOFF_WORK)/power \
	  POWER_BRANCH_RESULTS=$(HANDOFF_BRANCH) POWER_TOP_RESULTS=$(HANDOFF_TOP) \
	  POWER_BRANCH_LIB=$(HANDOFF_VIEWS)/pimc_branch_slow.lib \
	  || echo "handoff: the power ratio misses its target or did not run, see $(HANDOFF_WORK)/power"

# Collect the reports and write the manifest
	$(PYTHON_EXE) flow/handoff/handoff.py manifest $(handoff_folders) --clock-corners $(HANDOFF_CLOCK_CORNERS) \
	  $(handoff_stamps)
