# SCAN CHAIN WALK
# walk_scan_chain walks one chain back from its output port out_name through
# buffers, inverters, scan flops and partitions to its input port in_name. A
# partition is entered at its scan_out[chain] and left at its own
# scan_in[chain]. It returns the steps from in_name forward, each
# {kind name}, kind being flop, partition or inverter; flop names are kept as
# in the netlist, without the database's escapes.
proc walk_scan_chain {block chain out_name in_name} {
  set out_port [$block findBTerm $out_name]
  if {$out_port eq "NULL" || [$block findBTerm $in_name] eq "NULL"} {
    utl::error FLW 110 "$out_name or $in_name is missing"
  }
  set path {}
  set seen {}
  set net [$out_port getNet]
  while {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] $in_name] < 0} {
    if {[dict exists $seen [$net getName]]} {
      utl::error FLW 119 "chain $chain loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 111 "chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set pin_name [[$driver getMTerm] getName]
      if {$pin_name ne "scan_out\[$chain\]"} {
        utl::error FLW 122 "chain $chain leaves [$inst getName] at $pin_name"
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
      utl::error FLW 112 "chain $chain passes through [$inst getName] ($master_name)"
    }
    if {$net eq "NULL"} {
      utl::error FLW 113 "chain $chain ends on an open pin of [$inst getName]"
    }
  }
  return [lreverse $path]
}

# scan_chain_rows gives the chain file's rows of a walked chain: each flop and
# partition in order from the input port, then the output port, each with
# whether the bit arrives there inverted. Every inverter and every scan flop
# (SDFH has only QN) inverts the bits behind it; a partition's own inversions
# are in its own chain file.
proc scan_chain_rows {steps out_name} {
  set rows {}
  set inversions 0
  foreach step $steps {
    lassign $step kind name
    if {$kind eq "inverter"} {
      incr inversions
      continue
    }
    lappend rows [list $name [expr {$inversions % 2 ? "yes" : "no"}]]
    if {$kind eq "flop"} {
      incr inversions
    }
  }
  lappend rows [list $out_name [expr {$inversions % 2 ? "yes" : "no"}]]
  return $rows
}
