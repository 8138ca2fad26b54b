# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST INPUTS
if {![info exists ::env(SJF_SCAN_FREE)] || !$::env(SJF_SCAN_FREE)} {
  # Functional mode holds both test inputs low, which keeps the scan muxes,
  # the clock gates' test enables and the reset bypass out of the timing.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # The flow leaves the test inputs free so that shift paths get hold repair.
  # They only change at the shift rate, so their own paths are bounded by the
  # 5 ns shift budget instead of the core period, with no hold check.
  # An input delay gives the ports a clock, so check_setup sees their paths as timed.
  set_input_delay 0 -clock clk_core [get_ports {scan_en scan_mode}]
  set_max_delay 5000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
  set_false_path -hold -from [get_ports {scan_en scan_mode}]
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE: INGRESS
set core [at_mean_arrival clk_core]
set ingress [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core -max 410 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 365 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# CLK_CORE: EGRESS
set egress [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core -max 365 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 410 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# CLK_CORE: SCAN CHAINS
set_input_delay {*}$core -max 410 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 365 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# CLK_RING: REGISTER RING
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CLK_RING: SCAN CHAIN
set_input_delay {*}$ring -max 5000 [get_ports scan_ring_in]
set_input_delay {*}$ring -min 0 [get_ports scan_ring_in]
set_output_delay {*}$ring -max 5000 [get_ports scan_ring_out]
set_output_delay {*}$ring -min 0 [get_ports scan_ring_out]

# ASYNCHRONOUS RESETS
# Both reset pins are asynchronous and end on the first stage of their own
# synchronizer. The minimum reset length allows one core cycle from the pin to
# that stage, so the pin path is bounded at one core period and not held.
# An input delay gives the pins a clock, so check_setup sees their paths as
# timed, while the bound and the hold false path still decide them.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_ring_n}]
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLK_CORE AND CLK_RING CROSSINGS
# The two clocks are asynchronous. Every path between them ends on a two-flop
# synchronizer (ring FIFO Gray pointers, reset handshakes) or is a ring FIFO
# word read behind a synchronized pointer. Setup is replaced by a data-path
# bound of one core period, which keeps the skew between Gray bits far below
# either period, and hold is not checked.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
