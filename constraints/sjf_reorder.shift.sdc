# CLOCK
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeregfile view is the same at every corner, so its delays are derated
# by 10% each way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST INPUTS
# Shift mode holds scan_en high, so every scan mux takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: ALL LINKS
set core [at_mean_arrival clk_core]
set link_inputs [get_ports {rst_n scan_in* in0_valid in0_row* in1_valid in1_row* drop_valid* drop_tag* beat_space ring_in_valid ring_in_data*}]
set link_outputs [get_ports {scan_out* beat_valid beat_data* beat_keep* beat_last release_ptr* ring_out_valid ring_out_data*}]
set_input_delay {*}$core -max 5000 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 6500 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# CLK_CORE: INPUT READY
set_output_delay {*}$core -max 7500 [get_ports {in0_ready in1_ready}]
set_output_delay {*}$core -min 0 [get_ports {in0_ready in1_ready}]
