# pimc_top detailed routing and finishing settings

include flow/top/route.mk

# Detailed routing
# The router runs until it is clean, for 24 passes at most, so that a run that does not
# converge still ends. Antennas are left to sign-off, as in the partition.
export DETAILED_ROUTE_END_ITERATION = 23
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
