# pimc_top post-placement steps

# Connect the supplies of the port and repair buffers
# Placement adds these cells after the power grid, and they come without supply connections.
global_connect
