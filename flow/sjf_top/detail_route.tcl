set checkpoint grt.odb
set tree_built 1
source flow/load_corners.tcl

# DETAILED ROUTE
# The layers are named again here, so no signal reaches M8 or M9, which carry
# only supply.
if {![grt::have_routes]} {
  utl::error FLW 260 "$checkpoint has no global routes"
}
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $clock_layers
# The router stops after route_last_iteration. Markers left then stay in the
# DRC report and fail sign-off's layout checks; they are not waived.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter $route_last_iteration
if {![design_is_routed]} {
  utl::error FLW 261 "nets are left unrouted"
}

# CHECKS
set antenna_nets [check_antennas -report_file $reports/route_antennas.rpt]
if {![file exists $reports/route_drc.rpt]} {
  utl::error FLW 262 "the router wrote no DRC report"
}
set drc_file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
report_design_area
utl::info FLW 263 "ROUTE $design: $violations DRC violations, $antenna_nets antenna nets"
write_db $build_dir/route.odb
