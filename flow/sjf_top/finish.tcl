set checkpoint [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "eco"}].odb
set tree_built 1
source flow/load_corners.tcl

# FILL
# Plain fillers only, since the decap cells carry M1 obstructions that the
# router never saw. Repair left cells of every Vt at the top, and the filler
# placer wants fillers of each one's implant.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $reports/final_legality.rpt
global_connect

# FINAL DATABASE, DEF AND NETLIST
source flow/port_nets.tcl
rename_port_named_nets [ord::get_db_block]
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $tap_cell $fillers] $build_dir/final.v

# SCAN CHAINS
set chain_file_name $reports/scan_chains.txt
source flow/trace_scan_chains.tcl

# PARASITICS
# One extraction rule set serves both corners, and each corner reads it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef

# REPORTS
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/final_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/final_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.rpt
report_clock_skew > $reports/final_skew.rpt
report_cell_usage -file $reports/final_cells.rpt
report_design_area
report_corners final
