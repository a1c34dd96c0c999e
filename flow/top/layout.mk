# pimc_top clock tree settings

include flow/top/config.mk

# Parasitic estimates
export SET_RC_TCL = flow/common/set_rc.tcl

# Clock tree
# The partitions' clock pins carry their own tree's latency in the timing view, which the
# tree builder balances against the top's flops. Buffers, the pin buffer and the clustering
# of clock gates follow the partition's tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40
export PRE_CTS_TCL = flow/common/cts_prepare.tcl
export CLOCK_PORT = clk
export CLOCK_PIN_BUFFER = BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_PINS =
export CLOCK_BALANCE_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_BALANCE_TOLERANCE = 15
export CLOCK_BALANCE_REMOVE = 0
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_ITERATIONS = 150
export POST_CTS_TCL = flow/common/cts_finish.tcl
export FLOW_SDC_FILES = flow/top/func.sdc

# Global routing
export MIN_CLK_ROUTING_LAYER = M5
