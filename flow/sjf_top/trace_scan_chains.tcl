# SCAN CHAIN TRACE
# Each chain is walked back from its output port through buffers, inverters,
# flops and partitions to its input port, and must match the chain file in
# order and inversion. A partition is entered at scan_out[k] and left at its
# own scan_in[k]. Every top scan flop must lie on exactly one chain.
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
    utl::error FLW 270 "chain $chain has no output port in $chain_file_name"
  }
  set out_name [dict get $out_ports $chain]
  set in_name [string map {out in} $out_name]
  set out_port [$block findBTerm $out_name]
  if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
    utl::error FLW 271 "$out_name or $in_name is missing"
  }

  set path {}
  set net [$out_port getNet]
  while {1} {
    if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $in_name] >= 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 272 "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set pin_name [[$driver getMTerm] getName]
      if {$pin_name ne "scan_out\[$chain\]"} {
        utl::error FLW 273 "chain $chain leaves [$inst getName] at $pin_name"
      }
      lappend path [list partition [$inst getName]]
      set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    } elseif {[string match SDF* $master_name]} {
      lappend path [list flop [string map {\\ ""} [$inst getName]]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master_name]} {
      lappend path [list inverter [$inst getName]]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 274 "chain $chain passes through [$inst getName] ($master_name)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 275 "chain $chain ends on an open pin of [$inst getName]"
    }
  }

  set traced {}
  set inversions 0
  foreach step [lreverse $path] {
    lassign $step kind name
    if {$kind eq "inverter"} {
      incr inversions
      continue
    }
    lappend traced [list $name [expr {$inversions % 2 ? "yes" : "no"}]]
    if {$kind eq "flop"} {
      dict incr traced_flops $name
      incr inversions
    }
  }
  lappend traced [list $out_name [expr {$inversions % 2 ? "yes" : "no"}]]

  if {[llength $traced] != [llength $rows]} {
    utl::error FLW 276 "chain $chain has [llength $traced] positions, the chain file [llength $rows]"
  }
  set position 0
  foreach found $traced wanted $rows {
    if {$found ne $wanted} {
      utl::error FLW 277 "chain $chain position $position is $found, the chain file says $wanted"
    }
    incr position
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $traced_flops [string map {\\ ""} [$inst getName]]]} {
      utl::error FLW 278 "[$inst getName] is on no chain"
    }
  }
}
dict for {name count} $traced_flops {
  if {$count != 1} {
    utl::error FLW 279 "$name lies on $count chains"
  }
}
utl::info FLW 280 "[dict size $expected] scan chains traced, $scan_flops top flops, all as in $chain_file_name"
