# pimc_top clock tree settings

include flow/top/config.mk

# Parasitic estimates
# The flow's stages read LAYER_PARASITICS_FILE, and ignore SET_RC_TCL. With SET_RC_TCL alone,
# every stage estimated clock wires at the platform's 51 ohm/um, which read the partition's
# routed clock arrivals 46 ps late on average, against 0.6 ps early on M5.
export LAYER_PARASITICS_FILE = flow/common/set_rc.tcl

# Clock tree
# The partitions' clock pins carry their own tree's latency in the timing view, which the
# tree builder balances against the top's flops. Buffers, the pin buffer and the clustering
# of clock gates follow the partition's tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL \
  -macro_clustering_size 8 -macro_clustering_max_diameter 40
export PRE_CTS_TCL = flow/top/cts_prepare.tcl
export CLOCK_PORT = clk
export CLOCK_PIN_BUFFER = BUFx16f_ASAP7_75t_SL
export SRAM_CLOCK_PINS =
export CLOCK_BALANCE_BUFFER = BUFx12_ASAP7_75t_SL
# The balancing step reads each partition's clock pin as a flop, and would delay its root gate
# by the partition's own latency, so at the top it inserts nothing.
export CLOCK_BALANCE_TOLERANCE = 1000
export CLOCK_BALANCE_REMOVE = 0
# The clock gates are sized to ICGx3 in SLVT before the tree, as in the partition, where the
# ICGx1's clock-to-output ran from 37 to 71 ps by load.
export CLOCK_GATE_CELL = ICGx3_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SETUP_ITERATIONS = 150
export POST_CTS_TCL = flow/top/cts_finish.tcl
# The north strip's clock pins hang on a chain of repeaters along the strip, one every 70 um,
# fed by a spine up the middle channel (flow/top/clock_north.tcl).
export NORTH_REPEATER_PITCH = 70
# Leaves whose flops lie more than 50 um apart are split (flow/top/clock_trim.tcl).
export CLOCK_LEAF_SPAN = 50
# Clock nets of the top with a pin over this slew at SS on the estimated wires get a repeater
# (ps). The constraints allow 75, and routed, the long clock nets read up to 28% over their estimate.
export CLOCK_NET_SLEW = 60
# Hold is repaired in full. Before the forwarded AXI clock lost its delay chain and the cancel
# fences left room in the north band, a full repair took 7,000 buffers that did not fit.
export HOLD_SLACK_MARGIN = 0
export FLOW_SDC_FILES = flow/top/flow.sdc
# Hold on the AXI clocks' paths is repaired after the tree stage with the fast corner alone
# (flow/top/axi_hold.tcl), to a margin for the few ps that flat timing reads worse.
export AXI_HOLD_MARGIN = 5

# Global routing
export MIN_CLK_ROUTING_LAYER = M5
