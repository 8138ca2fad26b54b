# Round 1 repairs the routed database, every later round the result of the
# one before, each on the parasitics extracted from its input.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set input [expr {$round == 1 ? "route" : ($round == 2 ? "eco" : "eco[expr {$round - 1}]")}]
set output [expr {$round == 1 ? "eco" : "eco$round"}]
set checkpoint $input.odb
set tree_built 1
source flow/load_corners.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![design_is_routed]} {
  utl::error FLW 130 "$checkpoint is not fully routed"
}

# NET SIGNATURES
# A net whose pins, or whose cells' masters and places, change loses its
# wires and is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}
set signatures {}
foreach net [$block getNets] {
  dict set signatures [$net getName] [net_signature $net]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# EXTRACTED PARASITICS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
proc read_extracted {} {
  read_spef -corner slow $::build_dir/$::input.spef
  read_spef -corner fast $::build_dir/$::input.spef
}
read_extracted
report_corners ${output}_before
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_before_drv.rpt
if {$loop_pins ne ""} {
  report_checks -path_delay max -through [get_pins $loop_pins] -group_path_count 10 \
    -format end > $reports/${output}_before_loop.rpt
}

# SLEW SPLITS
# The resizer judges slew on global-route estimates, which put the slice's
# long fan-outs up to a quarter under their extracted slew: repair on them
# found 32 of 145 pins over the limit, and 48 stayed over after routing
# (run 12a). The pins over the limit on the extracted layout leave their net
# for a buffer of their own, placed at their middle.
set slow_pins {}
set section ""
set report [open $reports/${output}_before_drv.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> section]} {
    continue
  }
  if {$section eq "slew" && [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]
      && [get_property [get_pins $pin] direction] eq "input"} {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend slow_pins $net $pin
  }
}
close $report
# The resizer places a new buffer through the legalizer, which must have
# seen the rows once.
detailed_placement
set split_count 0
dict for {net pins} $slow_pins {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_$primary_vt -net [get_nets $net] -load_pins [get_pins $pins] \
    -location $location -buffer_name ${output}_split_$split_count
  incr split_count
}
utl::info FLW 133 "[string toupper $output] $design: [tcl::mathop::+ 0 {*}[lmap {net pins} $slow_pins {llength $pins}]] pins over the slew limit on the extracted layout moved behind $split_count buffers"

# REPAIR
# Slew and capacitance, then setup and hold on the extracted parasitics,
# which stand for every net the repair left alone, with the margins of the
# repair after the tree. Changed nets are timed on their global routes.
# On a database that an earlier round changed, the resizer could not rebuild
# the global route of one net (RSZ-0074, run 12c), so a failed design repair
# is reported and the round goes on with the timing repair.
if {[catch {repair_design -slew_margin $slew_margin -cap_margin $cap_margin} message]} {
  utl::warn FLW 134 "[string toupper $output] $design: design repair stopped: $message"
}
read_extracted
# From round 3 on the setup repair keeps 15 ps more, because routing the
# changed nets again cost the lane front's hash path 11 ps in round 2
# (run 12c).
repair_timing -setup -setup_margin [expr {$setup_margin_post_cts + ($round >= 3 ? 15 : 0)}] -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
# Cells that the repair left alone are locked, so only new and resized cells
# move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/${output}_legality.rpt

# NETS ROUTED AGAIN
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
utl::info FLW 131 "[string toupper $output] $design: $added cells added, $changed nets to route again, [llength $locked] cells held"
global_route -end_incremental -congestion_report_file $reports/${output}_congestion.rpt
global_connect

# DETAILED ROUTE
# Retried on pins without access points (flow/eco_route.tcl).
source flow/eco_route.tcl
set route_args {}
if {[info exists route_last_iteration]} {
  lappend route_args -droute_end_iter $route_last_iteration
}
detailed_route -output_drc $reports/${output}_route_drc.rpt -verbose 1 {*}$route_args
check_antennas -report_file $reports/${output}_antennas.rpt
if {![design_is_routed]} {
  utl::error FLW 132 "nets are left unrouted after the ECO"
}

write_db $build_dir/$output.odb

# PARASITICS AFTER THE ROUND
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${output}_after.spef
read_spef -corner slow $build_dir/${output}_after.spef
read_spef -corner fast $build_dir/${output}_after.spef
report_check_types -max_slew -max_capacitance -violators > $reports/${output}_after_drv.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/${output}_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/${output}_hold_paths.rpt
if {$loop_pins ne ""} {
  report_checks -path_delay max -through [get_pins $loop_pins] -group_path_count 10 \
    -format end > $reports/${output}_loop.rpt
}
report_design_area
report_corners $output
