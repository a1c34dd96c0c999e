# Branch partition detailed routing and finishing settings

include flow/branch/route.mk

# Detailed routing
# With the SRAMs off the M4 and M5 tracks, the router's misses beside their pins stopped falling
# after the first passes (10,390 after three, 7,194 after fifteen). With the SRAMs on track the
# router runs until it is clean, for 24 passes at most, so that a run that does not converge
# still ends. Antennas are left to sign-off, which passed them.
export DETAILED_ROUTE_END_ITERATION = 23
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
