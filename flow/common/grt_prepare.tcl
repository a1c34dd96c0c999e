# Global route preparation

# Bound setup repair after global routing
# With every failing endpoint in scope the repair ran for half an hour on paths that the tree's
# skew decides, without moving the worst slack, so setup gets a fixed number of iterations and
# hold is repaired in full after it.
rename repair_timing_helper repair_timing_unbounded
proc repair_timing_helper { args } {
  repair_timing_unbounded -setup -max_iterations $::env(GRT_SETUP_ITERATIONS) {*}$args
  repair_timing_unbounded -hold {*}$args
}
