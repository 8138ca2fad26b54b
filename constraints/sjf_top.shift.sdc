# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
# Shift mode holds both test inputs high, so every scan mux takes its scan
# input and the raw reset pins replace the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: INGRESS, EGRESS AND SCAN CHAINS
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# CLK_RING: REGISTER RING AND SCAN CHAIN
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_ring_in}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_ring_out}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous. In shift mode they also reach the reset
# pipeline and the ring FIFO resets through the scan_mode bypass, so the pin
# paths are bounded by the 5 ns shift port budget and not held.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLK_CORE AND CLK_RING CROSSINGS
# Both clocks run at 10 ns in shift mode but stay asynchronous. The paths that
# end on the ring FIFO and reset handshake synchronizers, and the FIFO word
# reads, are bounded at half the shift period and not held.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
