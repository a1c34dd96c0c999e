# Branch partition clock tree, routing and finishing settings

include flow/branch/config.mk

# Parasitic estimates
export SET_RC_TCL = flow/common/set_rc.tcl

# Clock tree
# The tree is built on BUFx12 in LVT, with wires estimated on M5. The SRAM clock pins join it after it is built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/common/cts_prepare.tcl
export SRAM_CLOCK_PINS = wclk rclk
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/common/cts_finish.tcl
export FLOW_SDC_FILES = flow/branch/func.sdc

# Global routing
export MIN_CLK_ROUTING_LAYER = M5
