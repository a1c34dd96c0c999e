# pimc_top post-placement steps

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

# Connect the supplies of the port and repair buffers
# Placement adds these cells after the power grid, and they come without supply connections.
global_connect
