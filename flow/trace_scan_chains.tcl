# SCAN CHAIN TRACE
# Each chain is walked back from its output port to its input port
# (flow/scan_walk.tcl) and must match the order written when it was stitched,
# inversions included. At a level with partitions, a chain runs through them
# and the partitions' own chains are traced in their own builds. Every scan
# flop of the level must lie on exactly one chain.
source flow/scan_walk.tcl
set chain_file [open $chain_file_name]
gets $chain_file
set expected {}
set out_ports {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line " "] chain position instance inverted
  if {[string match scan_*out* $instance]} {
    dict set out_ports $chain $instance
  }
  dict lappend expected $chain [list $instance $inverted]
}
close $chain_file

set block [ord::get_db_block]
set traced_flops {}
dict for {chain rows} $expected {
  if {![dict exists $out_ports $chain]} {
    utl::error FLW 123 "chain $chain has no output port in $chain_file_name"
  }
  set out_name [dict get $out_ports $chain]
  set steps [walk_scan_chain $block $chain $out_name [string map {out in} $out_name]]
  foreach step $steps {
    lassign $step kind name
    if {$kind eq "flop"} {
      dict incr traced_flops $name
    }
  }
  set traced [scan_chain_rows $steps $out_name]
  if {[llength $traced] != [llength $rows]} {
    utl::error FLW 114 "chain $chain has [llength $traced] positions, the chain file [llength $rows]"
  }
  foreach found $traced wanted $rows position [lsearch -all $rows *] {
    if {$found ne $wanted} {
      utl::error FLW 115 "chain $chain position $position is $found, the chain file says $wanted"
    }
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $traced_flops [string map {\\ ""} [$inst getName]]]} {
      utl::error FLW 116 "[$inst getName] is on no chain"
    }
  }
}
dict for {name count} $traced_flops {
  if {$count != 1} {
    utl::error FLW 117 "$name lies on $count chains"
  }
}
utl::info FLW 118 "[dict size $expected] scan chains traced, $scan_flops flops, all as in $chain_file_name"
