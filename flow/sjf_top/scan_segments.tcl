source flow/scan_stitch.tcl

# CLOCK OF A FLOP
# The clock pin is traced back through clock gates and buffers to its port.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 210 "no clock port found for [$flop getName]"
}

# STITCHING
# A segment runs from a net (a port buffer or a partition's scan_out pin)
# through its flops, SI to QN, into the pin that ends it. The net left on the
# end pin is returned, so the caller can check what it reached.
proc stitch_segment {block start_net flops end_iterm} {
  set previous_net $start_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous_net
    set qn [$flop findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block [$flop getName]_scan_qn]
    }
    set previous_net [$qn getNet]
  }
  if {[$end_iterm getNet] ne "NULL"} {
    $end_iterm disconnect
  }
  $end_iterm connect $previous_net
  return $previous_net
}

# Net on a partition's scan_out pin, made if the pin is open.
proc partition_out_net {block partition chain} {
  set iterm [[$block findInst $partition] findITerm "scan_out\[$chain\]"]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block ${partition}_scan_out_$chain]
  }
  return [$iterm getNet]
}

# Stitches one core chain from its segments, west to east: the flops ahead of
# the first partition, then those after each partition in turn.
proc stitch_core_chain {block chain segments partitions} {
  set start [$block findNet scan_in_buffered_$chain]
  foreach flops $segments partition [concat $partitions {{}}] {
    if {$partition eq ""} {
      set end [[$block findInst scan_out_buffer_$chain] findITerm A]
    } else {
      set end [[$block findInst $partition] findITerm "scan_in\[$chain\]"]
    }
    stitch_segment $block $start $flops $end
    if {$partition ne ""} {
      set start [partition_out_net $block $partition $chain]
    }
  }
}

# CHAIN FILE
# One row a flop or partition in shift order, and one for the chain's output
# port. The inverted column counts the QN outputs of the top's own flops ahead
# of that row, and a partition row gives its parity at the partition's
# scan_in pin, since the partition's own flops are listed in its own report.
# Positions count the top's rows only.
proc write_top_chain_file {file_name chains} {
  set chain_file [open $file_name w]
  puts $chain_file "chain position instance inverted"
  foreach {chain members out_port} $chains {
    set position 0
    set flops 0
    foreach member $members {
      puts $chain_file [format "%s %d %s %s" $chain $position [string map {\\ ""} [$member getName]] \
        [expr {$flops % 2 ? "yes" : "no"}]]
      if {![[$member getMaster] isBlock]} {
        incr flops
      }
      incr position
    }
    puts $chain_file [format "%s %d %s %s" $chain $position $out_port [expr {$flops % 2 ? "yes" : "no"}]]
  }
  close $chain_file
}

# Members of each chain as read back from the chain file, with the
# partitions kept in their places.
proc read_top_chain_file {block file_name} {
  set by_name {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]]} {
      dict set by_name [string map {\\ ""} [$inst getName]] $inst
    }
  }
  set chains {}
  set chain_file [open $file_name]
  gets $chain_file
  while {[gets $chain_file line] >= 0} {
    lassign [split $line " "] chain position instance
    if {[dict exists $by_name $instance]} {
      dict lappend chains $chain [dict get $by_name $instance]
    } elseif {![string match scan_*out* $instance]} {
      utl::error FLW 211 "$instance of chain $chain is not in the design"
    }
  }
  close $chain_file
  return $chains
}

# Splits a chain's members at its partitions into segments of flops.
proc split_at_partitions {members} {
  set segments {}
  set current {}
  foreach member $members {
    if {[[$member getMaster] isBlock]} {
      lappend segments $current
      set current {}
    } else {
      lappend current $member
    }
  }
  lappend segments $current
  return $segments
}

# Joins segments and partitions back into one member list.
proc join_segments {segments partitions block} {
  set members {}
  foreach flops $segments partition [concat $partitions {{}}] {
    lappend members {*}$flops
    if {$partition ne ""} {
      lappend members [$block findInst $partition]
    }
  }
  return $members
}

# CHAIN SUMMARY
proc report_top_chains {chains} {
  foreach {chain members out_port} $chains {
    set flops 0
    set length 0
    set clock_changes 0
    set previous ""
    foreach member $members {
      if {[[$member getMaster] isBlock]} {
        set previous ""
        continue
      }
      incr flops
      if {$previous ne ""} {
        lassign [centre $member] x y
        lassign [centre $previous] previous_x previous_y
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        if {[[$member findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          incr clock_changes
        }
      }
      set previous $member
    }
    utl::info FLW 212 [format "chain %s: %d top flops, %.0f um between them, %d clock net changes" \
      $chain $flops [ord::dbu_to_microns $length] $clock_changes]
  }
}
