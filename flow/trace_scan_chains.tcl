# SCAN CHAIN TRACE
# Each chain is walked back from its scan_out port through buffers and
# inverters to its scan_in port, and must match the order written when it was
# stitched, inversions included. Names are kept as in the netlist, without
# the database's escapes. Every scan flop must lie on exactly one chain.
set chain_file [open $chain_file_name]
gets $chain_file
set expected {}
while {[gets $chain_file line] >= 0} {
  lassign [split $line " "] chain position instance inverted
  dict lappend expected $chain [list $instance $inverted]
}
close $chain_file

set block [ord::get_db_block]
set traced_flops {}
dict for {chain rows} $expected {
  set in_name "scan_in\[$chain\]"
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 110 "scan_out\[$chain\] is missing"
  }

  # Walk back, keeping each flop and each inverter in order from scan_out.
  set path {}
  set net [$out_port getNet]
  while {1} {
    if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $in_name] >= 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 111 "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend path [list flop [string map {\\ ""} [$inst getName]]]
      set net [[$inst findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      lappend path [list inverter [$inst getName]]
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 112 "chain $chain passes through [$inst getName] ($master)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 113 "chain $chain ends on an open pin of [$inst getName]"
    }
  }

  # Forward from scan_in, each flop holds the bit inverted once per flop and
  # inverter before it.
  set traced {}
  set inversions 0
  foreach step [lreverse $path] {
    lassign $step kind name
    if {$kind eq "flop"} {
      lappend traced [list $name [expr {$inversions % 2 ? "yes" : "no"}]]
      dict incr traced_flops $name
    }
    incr inversions
  }
  lappend traced [list "scan_out\[$chain\]" [expr {$inversions % 2 ? "yes" : "no"}]]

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
