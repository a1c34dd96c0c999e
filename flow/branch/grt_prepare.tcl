# Partition global route preparation

source flow/common/grt_prepare.tcl

# Repair setup on the routes that the slew repair leaves
# The slew repair's buffers and the incremental routes after them took a few nets round the
# crowded band in the middle of the partition, and setup fell from -66.9 to -213.9 ps by the
# stage's end with no repair after it. The bounded setup repair runs once more on those routes.
rename repair_timing_helper repair_timing_and_slew
proc repair_timing_helper { args } {
  repair_timing_and_slew {*}$args

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  repair_timing_unbounded -setup -max_iterations $::env(GRT_SETUP_ITERATIONS) {*}$args
}
