# SERPENTINE ORDER
# Points are {object x y}. Columns a little wider than the mean spacing are
# walked up and down in turn from west to east, which keeps each hop short.
proc order_by_columns {points} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set x_values [lsort -integer [lmap point $points {lindex $point 1}]]
  set y_values [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $x_values end] - [lindex $x_values 0] + 1}]
  set height [expr {[lindex $y_values end] - [lindex $y_values 0] + 1}]
  set column [expr {max(1, int(sqrt(2.0 * $width * $height / [llength $points])))}]
  set west [lindex $x_values 0]
  set columns {}
  foreach point $points {
    dict lappend columns [expr {([lindex $point 1] - $west) / $column}] $point
  }
  set ordered {}
  set upward 1
  foreach index [lsort -integer [dict keys $columns]] {
    set members [lsort -integer -index 2 [dict get $columns $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend ordered {*}[lmap point $members {lindex $point 0}]
    set upward [expr {!$upward}]
  }
  return $ordered
}

# LEAF ORDER
# Once the tree is built, a chain takes its flops leaf by leaf, so that most
# shift paths start and end on one leaf net and need no hold buffer.
proc order_by_leaf {flops} {
  set leaves {}
  foreach flop $flops {
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop {*}[centre $flop]]
  }
  set leaf_points {}
  dict for {net members} $leaves {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    lappend leaf_points [list $net [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set ordered {}
  foreach net [order_by_columns $leaf_points] {
    lappend ordered {*}[order_by_columns [dict get $leaves $net]]
  }
  return $ordered
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SYNCHRONIZER RULE
# A chain must not end on a synchronizer's first stage, whose output is not
# stable enough to shift out. Such a flop trades places with the last one
# before it that is not.
proc keep_sync_off_end {chain ordered pattern} {
  set last [expr {[llength $ordered] - 1}]
  if {![string match $pattern [[lindex $ordered $last] getName]]} {
    return $ordered
  }
  for {set swap [expr {$last - 1}]} {$swap >= 0} {incr swap -1} {
    if {![string match $pattern [[lindex $ordered $swap] getName]]} {
      break
    }
  }
  if {$swap < 0} {
    utl::error FLW 85 "chain $chain holds only synchronizer first stages"
  }
  set end_flop [lindex $ordered $last]
  lset ordered $last [lindex $ordered $swap]
  lset ordered $swap $end_flop
  return $ordered
}

# STITCHING
# The chain runs from the net of its scan_in buffer through each flop, SI to
# QN, into its scan_out buffer.
proc stitch_chain {block chain ordered} {
  set previous_net [$block findNet scan_in_buffered_$chain]
  foreach flop $ordered {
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
  set out_input [[$block findInst scan_out_buffer_$chain] findITerm A]
  if {[$out_input getNet] ne "NULL"} {
    $out_input disconnect
  }
  $out_input connect $previous_net
}

# Buffers that repair put on a scan net are left driving nothing once the
# chain is stitched again, and are removed. The dummy loads of the clock tree
# also drive nothing, and stay.
proc remove_dead_buffers {block} {
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match scan_*_buffer_* [$inst getName]]} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] eq "CLOCK"} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# CHAIN FILE
# The flops have only QN, so the bit in each one is the scan_in bit inverted
# once per flop before it. The last row of a chain is its scan_out port.
# Names are written as in the netlist, without the database's escapes.
proc write_chain_file {file_name chains} {
  set chain_file [open $file_name w]
  puts $chain_file "chain position instance inverted"
  set chain 0
  foreach ordered $chains {
    set position 0
    foreach flop $ordered {
      puts $chain_file [format "%d %d %s %s" $chain $position [string map {\\ ""} [$flop getName]] \
        [expr {$position % 2 ? "yes" : "no"}]]
      incr position
    }
    puts $chain_file [format "%d %d scan_out\[%d\] %s" $chain $position $chain \
      [expr {$position % 2 ? "yes" : "no"}]]
    incr chain
  }
  close $chain_file
}

# CHAIN SUMMARY
# A change of clock net along a chain is a shift path between two leaves of
# the tree, which hold repair has to cover.
proc report_chains {chains} {
  set chain 0
  foreach ordered $chains {
    set length 0
    set clock_changes 0
    set previous ""
    foreach flop $ordered {
      if {$previous ne ""} {
        lassign [centre $flop] x y
        lassign [centre $previous] previous_x previous_y
        incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        if {[[$flop findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          incr clock_changes
        }
      }
      set previous $flop
    }
    utl::info FLW 88 [format "chain %d: %d flops, %.0f um, %d clock net changes" \
      $chain [llength $ordered] [ord::dbu_to_microns $length] $clock_changes]
    incr chain
  }
}
