# Branch partition routing and finishing settings

include flow/branch/layout.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/common/grt_prepare.tcl
export GRT_SETUP_ITERATIONS = 300
# Less of M2 and M3 and more of M4 to M6 than the platform's 0.25 on every layer
export GRT_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.2 M5 0.15 M6 0.1
# Clock nets between tree buffers on M4 to M6
# With the floorplan's M5 and M6 alone, global routing did not converge: three rounds of 30
# extra iterations, with the tree's non-default rule dropped on four nets, against one round of
# 80 s with M4 to M6 on the partition's earlier build.
export GRT_CLOCK_LAYERS = M4-M6
