set checkpoint cts.odb
set tree_built 1
source flow/load_corners.tcl

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# OVERFLOW
# The router's final congestion table is read back, and a run without one
# counts as failed.
proc route_globally {report_name} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $report_name
  set messages [utl::teeStringEnd]
  if {![regexp {\nTotal\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)} $messages -> overflow]} {
    utl::error FLW 250 "no congestion table in the global route output"
  }
  return $overflow
}

# An incremental pass prints no table. Its congestion report lists each
# overflowed gcell, and the router writes it only when there is one.
proc route_incrementally {report_name} {
  file delete $report_name
  global_route -start_incremental
  detailed_placement {*}$::legalize_args
  global_route -end_incremental -allow_congestion -congestion_report_file $report_name
  if {![file exists $report_name]} {
    return 0
  }
  set report [open $report_name]
  set overflow [regexp -all -line {^violation type} [read $report]]
  close $report
  return $overflow
}

# GLOBAL ROUTE
pin_access
file delete $reports/grt_congestion.rpt
set overflow [route_globally $reports/grt_congestion.rpt]
estimate_parasitics -global_routing
utl::info FLW 251 "GRT_FIRST $design: overflow $overflow"
report_corners grt_first

# REPAIR ON ROUTED WIRES
# Extraction adds 3 to 5% to the slews that global-route estimates give.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set overflow [route_incrementally $reports/grt_congestion_design.rpt]
estimate_parasitics -global_routing

if {$repair_timing_enabled} {
  # Hold is repaired after the tree only. Here, on the global routes, the
  # first hold pass over 1,798 endpoints (mostly scan inputs in the ingress)
  # ran for 35 minutes without finishing and was stopped (run 06).
  repair_timing -setup -setup_margin $setup_margin_post_cts -repair_tns 100
  set overflow [route_incrementally $reports/grt_congestion_timing.rpt]
} else {
  utl::warn FLW 255 "no timing repair against placed partition views"
}
check_placement -verbose -report_file_name $reports/grt_legality.rpt
global_connect
estimate_parasitics -global_routing

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules and the kit has no diode cell,
# so there is nothing to repair and the check must come back clean.
set antenna_nets [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antenna_nets > 0} {
  utl::error FLW 252 "$antenna_nets nets break antenna rules and no diode cell exists"
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/grt_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.rpt
report_design_area
utl::info FLW 253 "GRT $design: $overflow overflowed gcells after the last incremental pass"
report_corners grt

# Detailed routing starts only from a global route without overflow.
if {$overflow > 0} {
  write_db $build_dir/grt_overflow.odb
  utl::error FLW 254 "global route ends with $overflow overflowed gcells, kept as grt_overflow.odb"
}
write_db $build_dir/grt.odb
