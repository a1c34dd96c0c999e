# pimc_top, flow-only constraints
# The flow reads the functional constraints with scan_en left free, so that repair buffers its
# 3,300 loads and repairs hold on the scan paths. Sign-off's modes hold it by case analysis.
source flow/top/func.sdc
unset_case_analysis [get_ports scan_en]

# Drop setup from scan_en
# scan_en is held at 0 in functional mode and is timed against the 10 ns scan clock in shift, so
# its setup at the core period belongs to neither mode.
set_false_path -setup -from [get_ports scan_en]
