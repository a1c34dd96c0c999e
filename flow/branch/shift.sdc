# Branch partition, scan shift mode

# Units are ps and fF, from the ASAP7 Liberty.

# Hold the scan controls in shift. Every clock gate then opens through its test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Scan clock
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Clock slew
# The sign-off bar is 60 ps at the typical corner, which is about 75 ps at the slow one, where the tree is built.
set_max_transition -clock_path 75 [get_clocks clk_scan]

# Port drivers and loads
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs get twice the cell derate and its setup and hold checks grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_64x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]

# Scan inputs and the held data inputs
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 20 $data_inputs

# Scan outputs and the held data outputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min -20 [all_outputs]
