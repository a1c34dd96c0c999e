# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed
# The platform's clock estimate is about 51 ohm/um, more than twice M5's.
set_wire_rc -clock -layer M5
