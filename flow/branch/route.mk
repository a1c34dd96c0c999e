# Branch partition routing and finishing settings

include flow/branch/layout.mk

# Global routing
export PRE_GLOBAL_ROUTE_TCL = flow/branch/grt_prepare.tcl
export GRT_SETUP_ITERATIONS = 300
# Less of M2 and M3 and more of M4 to M6 than the platform's 0.25 on every layer
# M5 carries the vertical wires past the SRAM column, on the 20 um west of it: with 0.15 there,
# a trial global route ended with 22 units of M5 overflow at x = 40 to 44 um, y = 149 to 152 um,
# while M5 was 46% used over the whole partition.
export GRT_LAYER_ADJUSTMENTS = M2 0.55 M3 0.45 M4 0.2 M5 0.1 M6 0.1
# Buffer any net longer than this after the repairs, whatever its estimated slew. Two nets of 95
# and 106 um from small buffers routed to 204 and 178 um and missed the slew limit.
export GRT_MAX_WIRE_LENGTH = 50
