set checkpoint placed.odb
set tree_built 0
source flow/load_corners.tcl
source flow/scan_stitch.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 8
set sync_first_stage {*sync*.meta*}
set buffer_master [$db findMaster $buffer_cell]

# SCAN FLOPS
# Every flop is a rising-edge SDFH from the swap at the floorplan, with SI on
# the one tie net. A falling-edge flop would need a lockup latch, so it stops
# the stage.
set scan_tie_net [$block findNet scan_tie_low]
if {$scan_tie_net eq "NULL"} {
  utl::error FLW 80 "no scan_tie_low net, the scan flops were not swapped"
}
$scan_tie_net setDoNotTouch 0
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    utl::error FLW 81 "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne $scan_tie_net} {
    utl::error FLW 82 "[$inst getName]/SI is already stitched"
  }
  lappend flops [list $inst {*}[centre $inst]]
}
set flop_count [llength $flops]
utl::info FLW 83 "$flop_count scan flops in $chain_count chains"

# BANDS
# The chains run west to east with the data, each in a horizontal band of
# equal flop count, so the lengths differ by one flop at most.
set flops [lsort -integer -index 2 $flops]
set bands {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend bands [lrange $flops $first $last]
}

# Chain k takes the band at the height rank of its own scan_in pin, so the
# pins and bands pair up in order.
set pin_heights {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    utl::error FLW 84 "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  lappend pin_heights [list $chain [[[lindex [$port getBPins] 0] getBBox] yMin]]
}
set rank 0
foreach entry [lsort -integer -index 1 $pin_heights] {
  dict set chain_order [lindex $entry 0] [order_by_columns [lindex $bands $rank]]
  incr rank
}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [keep_sync_off_end $chain [dict get $chain_order $chain] $sync_first_stage]
}

# SCAN PORT BUFFERS
# Each chain gets a buffer at its scan_in pin, and one at its last flop for
# scan_out. The last flop is often a port register, whose functional output
# should see no long wire. The tie cells that held scan_out low in the RTL
# are removed.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect [odb::dbNet_create $block scan_in_buffered_$chain]
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 86 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation {*}[[lindex $chains $chain end] getLocation]
  $out_buffer setPlacementStatus PLACED
}

# STITCHING
set chain 0
foreach ordered $chains {
  stitch_chain $block $chain $ordered
  incr chain
}
if {[llength [$scan_tie_net getITerms]] != 1} {
  utl::error FLW 87 "scan_tie_low still has [expr {[llength [$scan_tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [[lindex [$scan_tie_net getITerms] 0] getInst]
odb::dbNet_destroy $scan_tie_net
# The tree stage reads this order and writes its own to scan_chains.txt, so
# that a second run of that stage starts from the same input.
write_chain_file $reports/scan_chains_placed.txt $chains
report_chains $chains

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. The
# scan_in ports already have theirs, and each scan_out port gets a second one
# at its pin.
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# LEGALIZATION AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/chains_legality.rpt
global_connect
estimate_parasitics -placement

report_corners chains
write_db $build_dir/chains.odb
