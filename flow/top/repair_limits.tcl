# Top repair limits

# Carry on past the buffer limit
# Hold at the top's port registers and cancel stations follows the spread of the top's tree.
# A full repair took 7,000 buffers that the south strip could not place, so hold is repaired
# to a negative margin, and a repair that reaches the resizer's buffer limit stops there.
rename repair_timing_helper repair_timing_default
proc repair_timing_helper { args } {
  if { [catch { repair_timing_default {*}$args } message] } {
    if { ![string match "*RSZ-0060*" $message] } {
      error $message
    }
    utl::warn FLW 541 "Repair stopped at the resizer's buffer limit."
  }
}
