set checkpoint gpl.odb
source flow/load.tcl
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired on the legal placement and the few moved cells are
# legalized again, so the final figures are those of the legal placement.
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/place_legality.rpt
estimate_parasitics -placement

# SUPPLY
global_connect
check_power_grid -net VDD -error_file $build_dir/reports/place_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/place_vss.rpt

# REPORTS
set reports $build_dir/reports
report_wns > $reports/place_wns.rpt
report_tns > $reports/place_tns.rpt
report_worst_slack -max >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_worst_paths.rpt
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 \
  -format end > $reports/place_reg2reg.rpt
if {$loop_pins ne ""} {
  report_checks -path_delay max -through [get_pins $loop_pins] -group_path_count 10 \
    -format end > $reports/place_loop.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt
report_cell_usage -file $reports/place_cells.rpt
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "PLACE %s: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $design \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $cells [expr {100.0 * $slvt_cells / $cells}]]

write_db $build_dir/placed.odb
