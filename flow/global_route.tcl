set checkpoint cts.odb
set tree_built 1
source flow/load_corners.tcl

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_corners grt_first

# REPAIR ON ROUTED WIRES
# Extraction adds 3 to 5% to the slews that global-route estimates give, and
# repair without a margin left pins just over the sign-off limit (runs 06
# and 07): the margins are per level.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin_post_cts -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt
check_placement -verbose -report_file_name $reports/grt_legality.rpt
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this only confirms that
# nothing is flagged.
check_antennas -report_file $reports/grt_antennas.rpt

# REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
if {$loop_pins ne ""} {
  report_checks -path_delay max -through [get_pins $loop_pins] -group_path_count 10 \
    -format end > $reports/grt_loop.rpt
}
report_design_area
report_corners grt
write_db $build_dir/grt.odb
