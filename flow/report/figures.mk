# Project figures and scan shift simulation

FLOW_HOME ?= /opt/orfs/flow
OPENROAD_PYTHON := openroad -exit -no_init -no_splash -threads 1 -python

FIGURES_BRANCH_RESULTS ?= build/branch/results/asap7/pimc_branch/eco
FIGURES_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
FIGURES_BRANCH_ODB ?= $(FIGURES_BRANCH_RESULTS)/6_final.odb
FIGURES_BRANCH_FLOORPLAN ?= build/branch/results/asap7/pimc_branch/base/2_floorplan.odb
FIGURES_BRANCH_NETLIST ?= $(FIGURES_BRANCH_RESULTS)/6_final.v
FIGURES_TOP_ODB ?= $(FIGURES_TOP_RESULTS)/6_final.odb
FIGURES_TOP_NETLIST ?= $(FIGURES_TOP_RESULTS)/6_final.v
FIGURES_DIR ?= build/reports/figures
SCAN_WORK ?= build/scan

# Every script runs even when one fails, and the target fails after the last.
.PHONY: figures scan-sim scan-sim-branch scan-sim-top
figures:
	@status=0; \
	$(OPENROAD_PYTHON) flow/report/utilization.py --partition $(FIGURES_BRANCH_ODB) \
	  --floorplan $(FIGURES_BRANCH_FLOORPLAN) --top $(FIGURES_TOP_ODB) --config flow/branch/config.mk \
	  --out $(FIGURES_DIR)/utilization.json || status=1; \
	$(OPENROAD_PYTHON) flow/report/hold_buffers.py --partition $(FIGURES_BRANCH_ODB) \
	  --top $(FIGURES_TOP_ODB) --out $(FIGURES_DIR)/hold_buffers.json || status=1; \
	$(OPENROAD_PYTHON) flow/report/vt_share.py --partition $(FIGURES_BRANCH_ODB) \
	  --top $(FIGURES_TOP_ODB) --out $(FIGURES_DIR)/vt_share.json || status=1; \
	exit $$status

scan-sim: scan-sim-branch scan-sim-top

scan-sim-branch:
	FLOW_HOME=$(FLOW_HOME) python3 tb/scan/scan_sim.py --top pimc_branch \
	  --netlist $(FIGURES_BRANCH_NETLIST) --work $(SCAN_WORK)/pimc_branch

scan-sim-top:
	FLOW_HOME=$(FLOW_HOME) python3 tb/scan/scan_sim.py --top pimc_top \
	  --netlist $(FIGURES_TOP_NETLIST) --netlist $(FIGURES_BRANCH_NETLIST) --work $(SCAN_WORK)/pimc_top
