# CLOCK
create_clock -name clk_core -period 909 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are the same at every corner, so their delays are derated
# by 10% each way in place of a slow and a fast view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

# TEST INPUTS
if {![info exists ::env(SJF_SCAN_FREE)] || !$::env(SJF_SCAN_FREE)} {
  # Functional mode holds scan_en low, which keeps the scan muxes and the
  # clock gates' test enables out of the timing.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair. It only
  # changes at the shift rate, so its own paths are bounded by the 5 ns shift
  # budget instead of the core period, with no hold check.
  # An input delay gives the port a clock, so check_setup sees its paths as timed.
  set_input_delay 0 -clock clk_core [get_ports scan_en]
  set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
set_load 4 [all_outputs]

# The run that writes the partition's timing view sets SJF_VIEW, because
# write_timing_model would add this driver's delay to every arc of the view.
if {![info exists ::env(SJF_VIEW)] || !$::env(SJF_VIEW)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk]
}

source /opt/signoff/sdc.tcl

# CLK_CORE: ROWS IN AND SURVIVORS OUT
set core [at_mean_arrival clk_core]
set link_input 455     ;# top or neighbour flop and channel, 50%
set link_output 591    ;# channel and top capture logic, 65%
set ready_output 682   ;# channel and queue pop in the top, 75%
set row_inputs [get_ports {in0_valid in0_row* in1_valid in1_row* out0_space out1_space}]
set row_outputs [get_ports {out0_valid out0_row* out1_valid out1_row*}]
set_input_delay {*}$core -max $link_input $row_inputs
set_input_delay {*}$core -min 0 $row_inputs
set_output_delay {*}$core -max $link_output $row_outputs
set_output_delay {*}$core -min 0 $row_outputs

# CLK_CORE: INPUT READY
# The queue in front pops on this ready in the same cycle, so the slice gets
# only a quarter of the period from its register to the pin.
set_output_delay {*}$core -max $ready_output [get_ports {in0_ready in1_ready}]
set_output_delay {*}$core -min 0 [get_ports {in0_ready in1_ready}]

# CLK_CORE: DROP TAGS
set drop_outputs [get_ports {drop0_valid drop0_tag* drop1_valid drop1_tag*}]
set_output_delay {*}$core -max $link_output $drop_outputs
set_output_delay {*}$core -min 0 $drop_outputs

# CLK_CORE: REGISTER RING
set_input_delay {*}$core -max $link_input [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$core -max $link_output [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {ring_out_valid ring_out_data*}]

# CLK_CORE: RESET AND SCAN CHAINS
set_input_delay {*}$core -max $link_input [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core -max $link_output [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
