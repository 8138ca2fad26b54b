set checkpoint placed.odb
set tree_built 0
source flow/load_corners.tcl
source flow/sjf_top/scan_segments.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $buffer_cell]

# PARTITIONS
# Their x centres divide the top's core flops into six segments: ahead of
# slice 0, between each pair of partitions, and after the reorder partition.
set boundaries {}
foreach partition $partition_order {
  set inst [$block findInst $partition]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    utl::error FLW 220 "partition $partition is missing"
  }
  lappend boundaries [lindex [centre $inst] 0]
}
if {$boundaries ne [lsort -integer $boundaries]} {
  utl::error FLW 221 "the partitions do not stand west to east in the order $partition_order"
}

# SCAN FLOPS
set scan_tie_net [$block findNet scan_tie_low]
if {$scan_tie_net eq "NULL"} {
  utl::error FLW 222 "no scan_tie_low net, the scan flops were not swapped"
}
$scan_tie_net setDoNotTouch 0
set segment_points {}
set ring_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  if {![string match SDFH* $master_name]} {
    utl::error FLW 223 "[$inst getName] ($master_name) is not a rising-edge scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne $scan_tie_net} {
    utl::error FLW 224 "[$inst getName]/SI is already stitched"
  }
  set point [list $inst {*}[centre $inst]]
  set clock [clock_port $inst]
  if {$clock eq "clk_ring"} {
    lappend ring_flops $point
  } elseif {$clock eq "clk_core"} {
    set segment 0
    foreach boundary $boundaries {
      if {[lindex $point 1] >= $boundary} {
        incr segment
      }
    }
    dict lappend segment_points $segment $point
  } else {
    utl::error FLW 225 "[$inst getName] is clocked from $clock"
  }
}
set segment_flops {}
for {set segment 0} {$segment <= [llength $partition_order]} {incr segment} {
  set flops [expr {[dict exists $segment_points $segment] ? [dict get $segment_points $segment] : {}}]
  utl::info FLW 226 "segment $segment: [llength $flops] core flops"
  lappend segment_flops $flops
}
utl::info FLW 227 "[llength $ring_flops] ring flops"

# PORT BUFFERS
# Each chain gets a buffer at its input pin and one at its output end. The
# tie cells that held the outputs low in the RTL are removed.
proc add_in_buffer {block master port_name net_name buffer_name} {
  set port [$block findBTerm $port_name]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm A] connect [$port getNet]
  [$buffer findITerm Y] connect [odb::dbNet_create $block $net_name]
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc add_out_buffer {block master port_name buffer_name} {
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 228 "$port_name is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm Y] connect $net
  return $buffer
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 229 "port $port is missing"
    }
  }
  add_in_buffer $block $buffer_master "scan_in\[$chain\]" scan_in_buffered_$chain scan_in_buffer_$chain
  add_out_buffer $block $buffer_master "scan_out\[$chain\]" scan_out_buffer_$chain
}
add_in_buffer $block $buffer_master scan_ring_in scan_ring_in_buffered scan_ring_in_buffer
set ring_out_buffer [add_out_buffer $block $buffer_master scan_ring_out scan_ring_out_buffer]

# CORE CHAINS
# In each segment the flops are split into eight bands of equal count by
# height. Chain k takes the band at the height rank of the pin that ends the
# segment (a partition's scan_in[k], or scan_out[k] after the reorder
# partition), and walks it in columns from west to east.
proc end_pin_height {block partition chain} {
  if {$partition eq ""} {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  } else {
    set box [[[$block findInst $partition] findITerm "scan_in\[$chain\]"] getBBox]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_segments [dict create]
foreach flops $segment_flops partition [concat $partition_order {{}}] {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set heights {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heights [list $chain [end_pin_height $block $partition $chain]]
  }
  set rank 0
  foreach entry [lsort -integer -index 1 $heights] {
    set chain [lindex $entry 0]
    set band [lrange $flops [expr {$rank * $count / $chain_count}] \
      [expr {($rank + 1) * $count / $chain_count - 1}]]
    set ordered [order_by_columns $band]
    if {[llength $ordered] > 0} {
      set ordered [keep_sync_off_end $chain $ordered $sync_first_stage]
    }
    dict lappend chain_segments $chain $ordered
    incr rank
  }
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set segments [dict get $chain_segments $chain]
  set last_segment [lindex $segments end]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {[llength $last_segment] > 0} {
    $out_buffer setLocation {*}[[lindex $last_segment end] getLocation]
  } else {
    $out_buffer setLocation {*}[lrange [centre [$block findInst [lindex $partition_order end]]] 0 1]
  }
  $out_buffer setPlacementStatus PLACED
  stitch_core_chain $block $chain $segments $partition_order
  lappend chains $chain [join_segments $segments $partition_order $block] "scan_out\[$chain\]"
}

# RING CHAIN
# The ring-clock flops stand at the north-west and the north-east, and form
# one chain from scan_ring_in to scan_ring_out.
set ring_ordered [keep_sync_off_end ring [order_by_columns $ring_flops] $sync_first_stage]
$ring_out_buffer setLocation {*}[[lindex $ring_ordered end] getLocation]
$ring_out_buffer setPlacementStatus PLACED
stitch_segment $block [$block findNet scan_ring_in_buffered] $ring_ordered [$ring_out_buffer findITerm A]
lappend chains ring $ring_ordered scan_ring_out

# SCAN TIE AND LEFTOVERS
# Buffers that placement put on the old partition-to-partition scan nets now
# drive nothing.
if {[llength [$scan_tie_net getITerms]] != 1} {
  utl::error FLW 230 "scan_tie_low still has [expr {[llength [$scan_tie_net getITerms]] - 1}] loads"
}
odb::dbInst_destroy [[lindex [$scan_tie_net getITerms] 0] getInst]
odb::dbNet_destroy $scan_tie_net
utl::info FLW 231 "[remove_dead_buffers $block] buffers left on the old scan nets removed"
# The tree stage reads this order and writes its own to scan_chains.txt, so
# that a second run of that stage starts from the same input.
write_top_chain_file $reports/scan_chains_placed.txt $chains
report_top_chains $chains

# PORT BUFFERS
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
