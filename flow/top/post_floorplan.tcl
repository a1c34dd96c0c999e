# pimc_top post-floorplan steps

# Swap in scan flops
source flow/common/scan_swap.tcl

# Fence the station groups
# The fences come after the swap, because the swap replaces every register instance.
source flow/top/fences.tcl
