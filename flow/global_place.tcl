set checkpoint pdn.odb
source flow/load.tcl

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $setup_messages -> verb count]} {
  utl::error FLW 51 "$count endpoints are unconstrained"
}

# GLOBAL PLACEMENT
# Synthesis buffers are taken out first, and the timing-driven passes put back
# what the placed wires need.
remove_buffers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement
global_connect

# REPORTS
report_design_area
report_wns
report_tns

write_db $build_dir/gpl.odb
