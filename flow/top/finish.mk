# pimc_top detailed routing and finishing settings

include flow/top/route.mk

# Detailed routing
# The first pass left 9,972 misses and took 32 minutes. This first full pass through the
# flow stops after it, so that the top reaches a GDS and sign-off can show its misses.
export DETAILED_ROUTE_END_ITERATION = 0
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
