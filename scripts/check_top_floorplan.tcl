set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# INPUTS
if {![info exists ::env(ODB)]} {
  puts "FAIL: ODB is not set"
  exit 2
}
if {![file readable $::env(ODB)]} {
  puts "FAIL: cannot read $::env(ODB)"
  exit 2
}
if {[catch {read_db $::env(ODB)} message]} {
  puts "FAIL: $::env(ODB) is not a database: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "sjf_top"} {
  puts "FAIL: $::env(ODB) holds no block named sjf_top"
  exit 2
}

proc plain {name} {
  return [string map {\\ ""} $name]
}
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set max_channel 10.0

# PARTITIONS
set slices {}
set reorder ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sjf_slice"} {
    lappend slices $inst
  } elseif {$master eq "sjf_reorder"} {
    set reorder $inst
  } elseif {[[$inst getMaster] isBlock]} {
    fail "[plain [$inst getName]] ($master) is not a partition of the top"
  }
}
if {[llength $slices] != 4 || $reorder eq ""} {
  puts "FAIL: found [llength $slices] slices and [expr {$reorder eq "" ? 0 : 1}] reorder partitions, expected 4 and 1"
  exit 1
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]

# ASPECT RATIOS
# Each outline within 10% of its planned ratio: the top 3.5:1 across, a slice
# 1:1.5 and the reorder partition 1:1, both taken up their height.
proc check_ratio {name ratio low high} {
  puts [format "%-12s aspect %.3f (allowed %.2f to %.2f)" $name $ratio $low $high]
  if {$ratio < $low || $ratio > $high} {
    fail [format "%s aspect ratio %.3f is outside %.2f to %.2f" $name $ratio $low $high]
  }
}
check_ratio sjf_top [expr {double([$die dx]) / [$die dy]}] 3.15 3.85
set slice_master [[lindex $slices 0] getMaster]
check_ratio sjf_slice [expr {double([$slice_master getHeight]) / [$slice_master getWidth]}] 1.35 1.65
set reorder_master [$reorder getMaster]
check_ratio sjf_reorder [expr {double([$reorder_master getHeight]) / [$reorder_master getWidth]}] 0.9 1.1

# CHANNEL WIDTHS
# Strips and channels between the core edges and the partitions, west to east
# along the row and north and south of it.
foreach inst [concat $slices [list $reorder]] {
  if {[$inst getOrient] ne "R0"} {
    fail "[plain [$inst getName]] is [$inst getOrient], expected R0"
  }
}
set channels {}
set left [$core xMin]
set left_name "west core edge"
foreach inst [concat $slices [list $reorder]] {
  set box [$inst getBBox]
  lappend channels [list "$left_name to [plain [$inst getName]]" [expr {[$box xMin] - $left}]]
  set left [$box xMax]
  set left_name [plain [$inst getName]]
}
lappend channels [list "$left_name to east core edge" [expr {[$core xMax] - $left}]]
set row_top 0
set row_bottom [$core yMax]
foreach inst [concat $slices [list $reorder]] {
  set box [$inst getBBox]
  set row_top [expr {max($row_top, [$box yMax])}]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
}
lappend channels [list "north channel" [expr {[$core yMax] - $row_top}]]
lappend channels [list "south margin" [expr {$row_bottom - [$core yMin]}]]
# The reorder top may sit up to one M6 pitch below the slices, because both
# are placed on the M6 tracks.
if {[microns [expr {$row_top - [[$reorder getBBox] yMax]}]] > 0.064} {
  fail "u_reorder is not directly under the north channel"
}

# The strips at the west and east core edges are no channels: together they
# take at most two channel widths, so that the die stays that of a 10 um
# strip at each end.
set edge_strips 0.0
foreach channel $channels {
  lassign $channel name width
  set width [microns $width]
  puts [format "%-32s %7.3f um" $name $width]
  if {$width < 0} {
    fail "$name is negative, the outlines overlap"
  } elseif {[string match "west core edge*" $name] || [string match "*east core edge" $name]} {
    set edge_strips [expr {$edge_strips + $width}]
  } elseif {$width > $max_channel} {
    fail [format "%s is %.3f um wide, more than %.1f um" $name $width $max_channel]
  }
}
puts [format "%-32s %7.3f um" "edge strips together" $edge_strips]
if {$edge_strips > 2 * $max_channel} {
  fail [format "the edge strips are %.3f um together, more than %.1f um" $edge_strips [expr {2 * $max_channel}]]
}

# TOP PINS
# Side of each port, and for the north edge the part of it, in fifths of the
# die width counted from the west.
proc side_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box yMin] <= [$die yMin]} {
    return south
  }
  return inside
}

set port_rules {
  s_axis_* west any
  scan_in* west any
  m_axis_* east any
  scan_out* east any
  ring_in_* north west
  scan_ring_in north west
  ring_out_* north east
  scan_ring_out north east
  clk_core north centre
  clk_ring north any
  rst_core_n north any
  rst_ring_n north any
  scan_en north any
  scan_mode north any
}
set checked 0
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND"} {
    continue
  }
  set rule {}
  foreach {pattern side part} $port_rules {
    if {[string match $pattern $name]} {
      set rule [list $side $part]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no side in the rules"
    continue
  }
  lassign $rule wanted part
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name is not placed"
    continue
  }
  incr checked
  set box [[lindex $pins 0] getBBox]
  set side [side_of $box]
  if {$side ne $wanted} {
    fail "port $name is on the $side edge, not $wanted"
    continue
  }
  set fifth [expr {5.0 * (([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx]}]
  if {$part eq "west" && $fifth > 1 || $part eq "east" && $fifth < 4 ||
      $part eq "centre" && ($fifth < 2 || $fifth > 3)} {
    fail "port $name is not in the $part part of the north edge"
  }
}
puts "$checked top ports checked"

# PARTITION PINS
# Every partition pin faces the neighbour it connects to: rows, ring and scan
# in from the west and out to the east, drop tags, release pointer, clock,
# reset and scan enable to the north channel.
set partition_rules {
  sjf_slice {
    in0_* west in1_* west ring_in_* west scan_in* west
    out0_* east out1_* east ring_out_* east scan_out* east
    drop* north clk north rst_n north scan_en north
  }
  sjf_reorder {
    in0_* west in1_* west ring_in_* west scan_in* west
    beat_* south scan_out* south
    drop_* north release_ptr* north ring_out_* north clk north rst_n north scan_en north
  }
}
set partition_pins 0
foreach inst [concat $slices [list $reorder]] {
  set rules [dict get $partition_rules [[$inst getMaster] getName]]
  set inst_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set name [plain [$mterm getName]]
    set wanted ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq ""} {
      fail "[plain [$inst getName]]/$name has no side in the rules"
      continue
    }
    set box [$iterm getBBox]
    if {[$box xMin] <= [$inst_box xMin]} {
      set side west
    } elseif {[$box xMax] >= [$inst_box xMax]} {
      set side east
    } elseif {[$box yMax] >= [$inst_box yMax]} {
      set side north
    } elseif {[$box yMin] <= [$inst_box yMin]} {
      set side south
    } else {
      set side inside
    }
    incr partition_pins
    if {$side ne $wanted} {
      fail "[plain [$inst getName]]/$name faces $side, not $wanted"
    }
  }
}
puts "$partition_pins partition pins checked"

# VERDICT
if {[llength $failures] > 0} {
  puts "check_top_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_top_floorplan sjf_top: passed"
