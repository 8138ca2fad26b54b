set checkpoint grt.odb
set tree_built 1
source flow/load_corners.tcl

# DETAILED ROUTE
if {![grt::have_routes]} {
  utl::error FLW 100 "$checkpoint has no global routes"
}
set_propagated_clock [all_clocks]
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build_dir/logs/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 101 "nets are left unrouted"
}
report_design_area
write_db $build_dir/route.odb
