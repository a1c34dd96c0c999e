# pimc_top, flow-only constraints
# The flow reads the functional constraints with scan_en left free, so that repair buffers its
# 3,300 loads and repairs hold on the scan paths. Sign-off's modes hold it by case analysis.
source flow/top/func.sdc
unset_case_analysis [get_ports scan_en]

# Drop setup from scan_en
# scan_en is held at 0 in functional mode and is timed against the 10 ns scan clock in shift, so
# its setup at the core period belongs to neither mode.
set_false_path -setup -from [get_ports scan_en]

# Leave the AXI clocks' hold to sign-off
# With both corners loaded, OpenSTA takes the early source latency of the generated AXI clocks
# from the other corner and drops their reconvergence credit. Hold repair then chased up to
# 1.8 ns of misses at the AXI ports and registers, which a session with one corner does not
# show. Sign-off times each corner alone, with these paths.
set_false_path -hold -to [get_clocks {clk_axi clk_axi_out}]
set_false_path -hold -from [get_clocks {clk_axi clk_axi_out}]
