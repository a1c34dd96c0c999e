# Branch partition routing and finishing settings

include flow/branch/layout.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/common/grt_prepare.tcl
export GRT_SETUP_ITERATIONS = 300
