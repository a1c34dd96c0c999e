# pimc_top functional mode

# Units are ps and fF, from the ASAP7 Liberty.

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk_core -period 941 [get_ports clk]

# AXI clock
# Define clk_axi on the bypass mux output, one cell after the divider flop. The tree builder
# fails on a generated clock at the divider flop's own output.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 \
  [get_pins u_clock_divider.u_axi_clock_mux.u_and_or/Y]

# Forwarded AXI clock
# The master is clocked from s_axi_aclk, so the AXI port budgets count from this pin.
create_generated_clock -name clk_axi_out -source [get_pins u_clock_divider.u_axi_clock_mux.u_and_or/Y] \
  -divide_by 1 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Clock slew
# The sign-off bar is 60 ps at the typical corner, which is about 75 ps at the slow one, where the tree is built.
set_max_transition -clock_path 75 [all_clocks]

# Mode selects
# Hold test_mode low so that the bypass mux passes the divided clock and not clk.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low so that every scan flop takes its functional input and every clock gate
# follows its own enable. Timed as data, scan_en would need 3,300 loads across the die
# within one core period, which it never has to meet.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# Front-end and fronthaul streams
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 400 [get_ports {tx_* rx_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {tx_* rx_*}]
set_output_delay {*}$core_outside -max 470 [get_ports cancel_*]
set_output_delay {*}$core_outside -min 0 [get_ports cancel_*]

# Scan ports
# The chains carry nothing in this mode, but the partition views still time their scan
# pins, so the ports get the stream budgets.
set_input_delay {*}$core_outside -max 400 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 470 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awprot* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
  s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arprot* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set_input_delay -clock clk_axi_out -max 1035 $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max 1035 $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# Resets
# rst_n and axi_rst_n are asynchronous and each enters a two-flop synchronizer on clk. A zero
# input delay starts their paths, which are bounded to one core period without clock latency
# and carry no hold check.
set_input_delay -clock clk_core 0 [get_ports {rst_n axi_rst_n}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
