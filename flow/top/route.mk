# pimc_top routing and finishing settings

include flow/top/layout.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/top/grt_prepare.tcl
export GRT_SETUP_ITERATIONS = 300
# Clock nets are routed on M5 to M7. With the floorplan's range the router put 72 um of the clock
# trunk's half net on M2, which read 81 ps of slew routed against 46 ps estimated.
export GRT_CLOCK_LAYERS = M5-M7

# Detailed routing
# Routing is bounded at ten passes, so that a route that does not converge still ends with a
# database whose misses can be read.
export DETAILED_ROUTE_END_ITERATION = 10

# Final report
# The flow's own drop analysis stops on M8 and M9, which the platform gives no resistance. Sign-off
# judges IR drop from the bump array.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# GDS
# Each partition's layout comes from its own routed GDS. The SRAMs inside it are abstract.
BRANCH_RESULTS ?= build/branch/results/asap7/pimc_branch/base
export ADDITIONAL_GDS = $(BRANCH_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
