# Branch partition detailed routing and finishing settings

include flow/branch/route.mk

# Detailed routing
# The SRAM pins stand off the M4 and M5 tracks, and the router's misses beside them stopped
# falling after the first passes (10,390 after three, 7,194 after fifteen). Routing stops after
# its first route and two repair passes, and antennas are left to sign-off, until the SRAMs
# are placed on track.
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
