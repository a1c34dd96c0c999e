# Four-state reset check

# Each level takes its final netlist once it exists, else its synthesized one.
XCHECK_TOP_NETLIST ?=
XCHECK_BRANCH_NETLIST ?=

.PHONY: xcheck
xcheck:
	FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(XCHECK_TOP_NETLIST) BRANCH_NETLIST=$(XCHECK_BRANCH_NETLIST) \
	  tb/xcheck/run.sh
