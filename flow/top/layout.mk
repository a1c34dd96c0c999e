# pimc_top clock tree, routing and finishing settings

include flow/top/config.mk

# Parasitic estimates
export SET_RC_TCL = flow/common/set_rc.tcl

# Clock tree
# The partitions' clock pins carry their own tree's latency in the timing view, which the
# tree builder balances against the top's flops.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/common/cts_prepare.tcl
export SRAM_CLOCK_PINS =
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_finish.tcl
export FLOW_SDC_FILES = flow/top/func.sdc

# Global routing
export MIN_CLK_ROUTING_LAYER = M5

# GDS
# Each partition's layout comes from its own routed GDS. The SRAMs inside it are abstract.
BRANCH_RESULTS ?= build/branch/results/asap7/pimc_branch/base
export ADDITIONAL_GDS = $(BRANCH_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
