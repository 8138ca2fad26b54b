set checkpoint placed.odb
source flow/load.tcl
estimate_parasitics -placement
set reports $build_dir/reports
set block [ord::get_db_block]

# PARTITIONS
set partitions {}
set slice_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend partitions [$inst getName]
  set box [$inst getBBox]
  set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq "sjf_reorder"} {
    set reorder_box $edges
  } else {
    lappend slice_boxes $edges
  }
}
set partitions [lsort $partitions]
set slice_boxes [lsort -integer -index 0 $slice_boxes]

# CHANNELS
# Each region is named with its bounds in database units. The north channel
# and the south margin run the full width, and the rest lie between them.
set core [$block getCoreArea]
set row_bottom [tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 1}] [lindex $reorder_box 1]]
set row_top [tcl::mathfunc::max {*}[lmap box $slice_boxes {lindex $box 3}] [lindex $reorder_box 3]]
set regions {}
lappend regions [list "north channel" [$core xMin] $row_top [$core xMax] [$core yMax]]
lappend regions [list "south margin" [$core xMin] [$core yMin] [$core xMax] $row_bottom]
lappend regions [list "west strip" [$core xMin] $row_bottom [lindex $slice_boxes 0 0] $row_top]
for {set index 1} {$index < 4} {incr index} {
  lappend regions [list "channel Q$index" [lindex $slice_boxes [expr {$index - 1}] 2] $row_bottom \
    [lindex $slice_boxes $index 0] $row_top]
}
lappend regions [list "channel Q4" [lindex $slice_boxes 3 2] $row_bottom [lindex $reorder_box 0] $row_top]
lappend regions [list "east strip" [lindex $reorder_box 2] [lindex $reorder_box 1] [$core xMax] $row_top]
lappend regions [list "below reorder" [lindex $reorder_box 0] $row_bottom [$core xMax] [lindex $reorder_box 1]]

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set report [open $reports/top_channels.rpt w]
puts $report [format "%-14s %9s %9s %10s %10s %6s" region width_um height_um rows_um2 cells_um2 util]
set total_cells 0.0
set total_rows 0.0
foreach region $regions {
  lassign $region name x0 y0 x1 y1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([overlap $x0 $x1 [$box xMin] [$box xMax]]) \
      * [overlap $y0 $y1 [$box yMin] [$box yMax]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set scale [expr {pow([$block getDbUnitsPerMicron], 2)}]
  set total_cells [expr {$total_cells + $cell_area}]
  set total_rows [expr {$total_rows + $row_area}]
  puts $report [format "%-14s %9.2f %9.2f %10.0f %10.0f %5.1f%%" $name \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]] \
    [expr {$row_area / $scale}] [expr {$cell_area / $scale}] \
    [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
}
puts $report [format "%-14s %9s %9s %10.0f %10.0f %5.1f%%" total "" "" \
  [expr {$total_rows / $scale}] [expr {$total_cells / $scale}] [expr {100.0 * $total_cells / $total_rows}]]
close $report

# PATHS THROUGH THE PARTITION VIEWS
# Into a partition the path ends on the setup arc of its view, and out of one
# it starts on the view's clock-to-output arc.
set report_file $reports/top_partition_paths.rpt
close [open $report_file w]
proc heading {text} {
  set report [open $::report_file a]
  puts $report "\n$text"
  close $report
}
foreach name $partitions {
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  heading "PATHS INTO $name"
  report_checks -path_delay max -to $inputs -group_path_count 5 -format end >> $report_file
  heading "PATHS OUT OF $name"
  report_checks -path_delay max -through $outputs -group_path_count 5 -format end >> $report_file
}
heading "WORST PATH THROUGH A PARTITION"
report_checks -path_delay max -through [get_pins -of_objects [get_cells $partitions] -filter "direction != inout"] \
  -fields {slew cap fanout} -format full_clock_expanded >> $report_file

# SUMMARY
set summary [open $reports/top_summary.rpt w]
puts $summary [format "WNS %.1f ps" [sta::worst_slack -max]]
puts $summary [format "TNS %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "top cells %.0f um2 in %.0f um2 of rows (%.1f%%)" [expr {$total_cells / $scale}] \
  [expr {$total_rows / $scale}] [expr {100.0 * $total_cells / $total_rows}]]
close $summary
puts [format "TOP %s: WNS %.1f ps, TNS %.1f ps, channels %.1f%% used" $design \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [expr {100.0 * $total_cells / $total_rows}]]
