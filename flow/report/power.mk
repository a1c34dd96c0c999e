# Idle to full-load power ratio

# Databases, netlists and parasitics of both levels
POWER_BRANCH_RESULTS ?= build/branch/results/asap7/pimc_branch/eco
POWER_BRANCH_ODB ?= $(POWER_BRANCH_RESULTS)/6_final.odb
POWER_BRANCH_NETLIST ?= $(POWER_BRANCH_RESULTS)/6_final.v
POWER_BRANCH_SDC ?= $(POWER_BRANCH_RESULTS)/6_final.sdc
POWER_BRANCH_SPEF ?= $(POWER_BRANCH_RESULTS)/6_final.spef
POWER_BRANCH_LIB ?= build/branch/views/pimc_branch_slow.lib
POWER_TOP_RESULTS ?= $(TOP_FINAL_RESULTS)
POWER_TOP_ODB ?= $(POWER_TOP_RESULTS)/6_final.odb
POWER_TOP_NETLIST ?= $(POWER_TOP_RESULTS)/6_final.v
POWER_TOP_SDC ?= $(POWER_TOP_RESULTS)/6_final.sdc
POWER_TOP_SPEF ?= $(POWER_TOP_RESULTS)/6_final.spef

# Activity windows and results
POWER_ACTIVITY ?= build/power/activity
POWER_FULL ?= $(POWER_ACTIVITY)/full
POWER_IDLE ?= $(POWER_ACTIVITY)/idle
POWER_LIMIT ?= 0.18
POWER_REPORTS ?= build/reports/power
POWER_RESULT ?= $(POWER_REPORTS)/power_ratio.json

.PHONY: power-activity power-ratio

# Record both windows from the RTL bench
power-activity:
	POWER_ACTIVITY_DIR=$(POWER_ACTIVITY) tb/power/run.sh full:workload idle:idle

$(POWER_FULL).saif $(POWER_IDLE).saif:
	$(MAKE) --no-print-directory power-activity

# Leave a SPEF variable empty to use placement parasitics on that level
power-ratio: | $(POWER_FULL).saif $(POWER_IDLE).saif
	python3 flow/report/power_ratio.py \
	  --branch-odb $(POWER_BRANCH_ODB) --branch-netlist $(POWER_BRANCH_NETLIST) \
	  --branch-sdc $(POWER_BRANCH_SDC) $(if $(POWER_BRANCH_SPEF),--branch-spef $(POWER_BRANCH_SPEF)) \
	  --branch-lib $(POWER_BRANCH_LIB) \
	  --top-odb $(POWER_TOP_ODB) --top-netlist $(POWER_TOP_NETLIST) \
	  --top-sdc $(POWER_TOP_SDC) $(if $(POWER_TOP_SPEF),--top-spef $(POWER_TOP_SPEF)) \
	  --full $(POWER_FULL) --idle $(POWER_IDLE) --limit $(POWER_LIMIT) \
	  --work $(POWER_REPORTS)/work --result $(POWER_RESULT)
