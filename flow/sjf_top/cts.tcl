set checkpoint chains.odb
set tree_built 0
source flow/load_corners.tcl
source flow/sjf_top/scan_segments.tcl

set db [ord::get_db]
set block [ord::get_db_block]
estimate_parasitics -placement

# PARTITION CLOCK PINS OFF THE TREE
# The tree builder would give the partitions a macro tree of their own. Their
# clock pins leave the net here and are fed from the trunk afterwards.
set core_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
foreach partition $partition_order {
  set iterm [[$block findInst $partition] findITerm clk]
  if {[$iterm getNet] ne $core_net} {
    utl::error FLW 240 "$partition/clk is not on clk_core"
  }
  $iterm disconnect
  dict set partition_pins $partition $iterm
}

# TRUNK
# The trunk runs west and east from clk_core along the middle of the north
# channel in two balanced levels, and a tap above each partition's clock pin
# feeds that pin alone.
set core_box [$block getCoreArea]
set core_left [$core_box xMin]
set core_width [expr {[$core_box xMax] - $core_left}]
set partition_top 0
foreach partition $partition_order {
  set partition_top [expr {max($partition_top, [[[$block findInst $partition] getBBox] yMax])}]
}
set trunk_y [expr {($partition_top + [$core_box yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

proc add_clock_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# Clock buffers placed by this script are legalized once and then held, so
# that later legalization does not walk them away from their sinks.
proc hold_clock_buffers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|tap|pad|region|root|free)_} [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

proc nearest_branch {x} {
  global branch_nets
  return [lindex [lsort -integer -index 1 [lmap branch $branch_nets {
    list [lindex $branch 0] [expr {abs([lindex $branch 1] - $x)}]
  }]] 0 0]
}

# The top's own sinks come off clk_core before the trunk takes it.
set top_sinks [$core_net getITerms]
foreach iterm $top_sinks {
  $iterm disconnect
}
set trunk_net [add_clock_buffer $trunk_buffer clk_trunk_root $root_x $trunk_y $core_net]

set branch_nets {}
foreach {side eighths} {west {1 3} east {5 7}} {
  set side_x [expr {$core_left + $core_width * ([lindex $eighths 0] + 1) / 8}]
  set side_buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] clk_trunk_$side]
  set side_net [odb::dbNet_create $block clk_trunk_${side}_net]
  $side_net setSigType CLOCK
  [$side_buffer findITerm Y] connect $side_net
  $side_buffer setLocation [expr {int($side_x)}] [expr {int($trunk_y)}]
  $side_buffer setPlacementStatus PLACED
  lappend side_inputs [$side_buffer findITerm A]
  foreach eighth $eighths {
    set x [expr {$core_left + $core_width * $eighth / 8}]
    lappend branch_nets [list [add_clock_buffer $trunk_buffer clk_trunk_$eighth $x $trunk_y $side_net] $x]
  }
}
foreach iterm $side_inputs {
  $iterm connect $trunk_net
}

foreach partition $partition_order {
  set iterm [dict get $partition_pins $partition]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  $iterm connect [add_clock_buffer $tap_buffer clk_tap_$partition $pin_x $trunk_y [nearest_branch $pin_x]]
  lappend partition_taps [list [[$block findInst clk_tap_$partition] findITerm A] $pin_x]
}

# CLOCK GATE COPIES
# A gate's clock pin leads its registers by the gate and the tree below it,
# 150 to 270 ps for the queue entries of 177 to 365 registers, and the
# enables from the slices' in_ready missed setup by that much (run 14). A
# core clock gate with more registers than the limit, or with registers in
# more than one zone of 40 um, is copied with the same clock, enable and test enable.
# Its registers are shared out by zone and then in runs along their longer
# spread, so that each copy drives a small tree of its own. Shared out along
# one axis only, three Q0 registers 160 um away from the rest of their entry
# gave its gate a 270 ps tree (run 15).
set zone_size [ord::microns_to_dbu 40.0]
set gate_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [lsearch -exact $top_sinks [$inst findITerm CLK]] < 0} {
    continue
  }
  set zones {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side [expr {$y >= $partition_top ? "north" : "row"}]
      dict lappend zones "$side [expr {$x / $zone_size}]" [list $iterm $x $y]
    }
  }
  set parts {}
  foreach zone [lsort [dict keys $zones]] {
    set sinks [dict get $zones $zone]
    set count [expr {int(ceil([llength $sinks] / double($gate_register_limit)))}]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set share [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      lappend parts [lrange $sinks [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
    }
  }
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set copy [odb::dbInst_create $block $master "[$inst getName]_copy$part"]
    foreach pin {ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block "[$gated getName]_copy$part"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink [lindex $parts $part] {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    lappend top_sinks [$copy findITerm CLK]
    incr gate_copies
  }
}
utl::info FLW 249 "$gate_copies clock gate copies added"

# CLOCK GATES BESIDE THEIR REGISTERS
# The placer left gates up to 228 um from the registers they clock, pulled
# by their enables with nothing on the clock side (run 09). Each gate moves
# to the middle of its registers. Left where the placer put it, inside its
# registers' box, the port gate stood above the west strip, its tree set the
# top's latency at 705 ps and its enable missed setup by 211 ps (run 13c);
# moved, its enable wire is long but latency falls by about 100 ps.
set gate_insts {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    continue
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lappend gate_insts $inst
}
detailed_placement {*}$legalize_args

# REGIONS
# The top's registers stand in the west strip, in the channels between the
# partitions, in the strip and the space around the reorder partition, and
# in the north channel. Every register and clock gate joins the region it
# stands in: one for each strip or channel, and one for each trunk branch
# along the north channel. A region has a root in the north channel on the
# nearest trunk branch, and its clock gates and one free tap, which carries
# the ungated registers, are the sinks of the region's tree. Run 09 gave
# every clock gate a root of its own, and balancing stacked 730 pad stages
# at the roots.
set gaps {}
set left [$core_box xMin]
foreach partition $partition_order {
  set box [[$block findInst $partition] getBBox]
  if {[$box xMin] > $left} {
    lappend gaps [expr {($left + [$box xMin]) / 2}]
  }
  set left [expr {max($left, [$box xMax])}]
}
lappend gaps [expr {($left + [$core_box xMax]) / 2}]
set branch_x [lmap branch $branch_nets {lindex $branch 1}]

proc nearest_index {values x} {
  return [lindex [lsort -integer -index 1 [lmap value $values {
    list [lsearch $values $value] [expr {abs($value - $x)}]
  }]] 0 0]
}

proc region_of {inst} {
  global gaps branch_x partition_top
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] >= $partition_top} {
    return north[nearest_index $branch_x $x]
  }
  return strip[nearest_index $gaps $x]
}

set region_x {}
foreach gap_x $gaps {
  dict set region_x strip[lsearch $gaps $gap_x] $gap_x
}
foreach x $branch_x {
  dict set region_x north[lsearch $branch_x $x] $x
}

set region_gates {}
set region_free {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  set region [region_of $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict lappend region_gates $region $iterm
  } else {
    dict lappend region_free $region $iterm
  }
}

# Each region's root and its free tap. The free tap stands at the middle of
# its registers, and a pad of its own between it and the region's tree lets
# the ungated registers wait for the gated ones.
set region_nets {}
set free_taps {}
set group_taps {}
foreach region [lsort [dict keys $region_x]] {
  set gates [expr {[dict exists $region_gates $region] ? [dict get $region_gates $region] : {}}]
  set free [expr {[dict exists $region_free $region] ? [dict get $region_free $region] : {}}]
  if {[llength $gates] + [llength $free] == 0} {
    continue
  }
  set x [dict get $region_x $region]
  set name clk_region_$region
  set net [add_clock_buffer $tap_buffer $name $x $trunk_y [nearest_branch $x]]
  lappend group_taps [list $name [[$block findInst $name] findITerm A] $x]
  # A strip's tree starts from a root at the middle of its sinks, driven
  # down from the north channel. Rooted at the channel, the strips' trees
  # were 110 um from their sinks and their root nets detoured by up to
  # 300 ps at global route (run 13b).
  if {[string match strip* $region]} {
    set xs {}
    set ys {}
    foreach iterm [concat $gates $free] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set net [add_clock_buffer $cts_root_buffer clk_root_$region [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $net]
  }
  dict set region_nets $region $net
  foreach iterm $gates {
    $iterm connect $net
  }
  if {[llength $free] > 0} {
    set xs {}
    set ys {}
    foreach iterm $free {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set free_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set free_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set free_name clk_free_$region
    set free_net [add_clock_buffer $cts_root_buffer $free_name $free_x $free_y $net]
    foreach iterm $free {
      $iterm connect $free_net
    }
    lappend free_taps [list $free_name [[$block findInst $free_name] findITerm A] $free_x $free_y $region]
  }
  utl::info FLW 247 [format "region %s: %d clock gates, %d free registers" $region [llength $gates] [llength $free]]
}

# PADS
# A pad is a chain of buffers ahead of one tap. Region roots and partition
# taps take theirs from the nearest trunk branch in the north channel, and a
# free tap from its region's tree, beside itself.
proc set_pad {name stages start_net x y loads} {
  global block pad_buffer
  foreach inst [$block getInsts] {
    if {[string match clk_pad_${name}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  # Stages stand in a row rather than on one spot, so legalization moves
  # them little.
  set net $start_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer $pad_buffer clk_pad_${name}_$stage [expr {$x + $stage * 540}] $y $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

proc set_pads {stages} {
  global group_taps free_taps gate_taps partition_taps partition_order trunk_y pad_stages pad_stage_limit \
    region_nets
  dict for {name count} $stages {
    if {$count > $pad_stage_limit} {
      utl::error FLW 244 "balance wants $count pad stages for $name"
    }
  }
  foreach tap $group_taps {
    lassign $tap name iterm x
    set_pad $name [dict get $stages $name] [nearest_branch $x] $x $trunk_y [list $iterm]
  }
  foreach tap $free_taps {
    lassign $tap name iterm x y region
    set_pad $name [dict get $stages $name] [dict get $region_nets $region] $x $y [list $iterm]
  }
  foreach tap $gate_taps {
    lassign $tap name iterm x y start_net
    set_pad $name [dict get $stages $name] $start_net $x $y [list $iterm]
  }
  foreach partition $partition_order tap $partition_taps {
    lassign $tap iterm x
    set_pad $partition [dict get $stages $partition] [nearest_branch $x] $x $trunk_y [list $iterm]
  }
  set pad_stages $stages
}

set gate_taps {}
set pad_stages {}
foreach partition $partition_order {
  dict set pad_stages $partition 0
}
foreach tap [concat $group_taps $free_taps] {
  dict set pad_stages [lindex $tap 0] 0
}
set_pads $pad_stages
detailed_placement {*}$legalize_args
hold_clock_buffers

# TREES
# Only the region nets, the free taps, the clock gates' outputs and the ring
# clock get trees; the trunk, roots and pads stay as placed.
set tree_nets [lmap region [dict keys $region_nets] {[dict get $region_nets $region] getName}]
foreach tap $free_taps {
  lappend tree_nets [[[[$block findInst [lindex $tap 0]] findITerm Y] getNet] getName]
}
foreach inst $gate_insts {
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
# The tree builder would move the gates again, towards the roots in the
# north channel (run 07), so they stay put while the trees are built, and
# long wires on every clock net get buffers afterwards.
foreach inst $gate_insts {
  $inst setPlacementStatus FIRM
}
# No non-default rule on the clock nets: with the double spacing of the
# root rule, the first global route took 47 extra iterations to clear the
# west strip and detoured a region's root net to 387 ps (run 13b).
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware -apply_ndr none
foreach inst $gate_insts {
  $inst setPlacementStatus PLACED
}
repair_clock_nets

# RING CLOCK LEAVES
# The ring clock's registers stand in the north channel: the ring FIFOs at
# both ends and the ring output flops in the east. The tree builder placed
# some leaf buffers up to 110 um from their registers and gave others up to
# 20 registers over 116 um, so 111 clock pins had over 60 ps of slew at TT,
# up to 149.9 ps (run 17). A second call of the tree builder for the ring
# clock alone stops in its characterization (CTS-0065), so the leaves are
# mended here. A leaf whose sinks lie further than ring_cluster_diameter from
# its driver is reached through a chain of buffers at most
# ring_buffer_distance apart, and one whose sinks spread wider than
# ring_cluster_diameter, or number more than ring_cluster_size, has them in
# groups in order of x, each behind a buffer of its own at its centre.
proc ring_tree_leaves {block} {
  set queue [list [[$block findBTerm clk_ring] getNet]]
  set leaves {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0 && $driver ne ""} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  return $leaves
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mend_ring_leaves {block chain_master group_master max_size max_width step} {
  set max_width [ord::microns_to_dbu $max_width]
  set step [ord::microns_to_dbu $step]
  set added 0
  set mended 0
  foreach leaf [ring_tree_leaves $block] {
    lassign $leaf net driver sinks
    set placed {}
    foreach iterm $sinks {
      lappend placed [concat [inst_centre [$iterm getInst]] [list $iterm]]
    }
    set placed [lsort -integer -index 0 $placed]
    set xs [lmap entry $placed {lindex $entry 0}]
    set ys [lmap entry $placed {lindex $entry 1}]
    set hub_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set hub_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lassign [inst_centre $driver] driver_x driver_y
    set distance [expr {abs($hub_x - $driver_x) + abs($hub_y - $driver_y)}]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set far [expr {$distance > $max_width}]
    set wide [expr {$width > $max_width || [llength $placed] > $max_size}]
    if {!$far && !$wide} {
      continue
    }
    incr mended
    # The chain from the driver to the sinks' centre.
    set feed $net
    if {$far} {
      set links [expr {int(ceil(double($distance) / $step))}]
      for {set link 1} {$link <= $links} {incr link} {
        set x [expr {$driver_x + ($hub_x - $driver_x) * $link / $links}]
        set y [expr {$driver_y + ($hub_y - $driver_y) * $link / $links}]
        set feed [add_clock_buffer $chain_master clk_ring_mend_$added $x $y $feed]
        incr added
      }
    }
    # The groups, each behind a buffer where the leaf is wide.
    set groups {}
    set group {}
    foreach entry $placed {
      if {$wide && [llength $group] > 0 && ([llength $group] >= $max_size \
          || [lindex $entry 0] - [lindex $group 0 0] > $max_width)} {
        lappend groups $group
        set group {}
      }
      lappend group $entry
    }
    lappend groups $group
    foreach group $groups {
      set group_net $feed
      if {$wide} {
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
        set group_net [add_clock_buffer $group_master clk_ring_mend_$added $x $y $feed]
        incr added
      }
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $group_net
      }
    }
  }
  utl::info FLW 250 "ring clock: $mended leaves mended with $added buffers"
}
mend_ring_leaves $block [lindex $cts_buffers 2] [lindex $cts_buffers 1] \
  $ring_cluster_size $ring_cluster_diameter $ring_buffer_distance
detailed_placement {*}$legalize_args

# Each clock gate gets a pad of its own between its leaf of the region's
# tree and its clock pin, beside the gate, so that the gates of one region
# can be brought to the same arrival.
set gate_region {}
set gate_count 0
foreach tap $group_taps {
  set root [lindex $tap 0]
  set region [string range $root [string length clk_region_] end]
  if {![dict exists $region_gates $region]} {
    continue
  }
  foreach iterm [dict get $region_gates $region] {
    set gate [$iterm getInst]
    set name gate$gate_count
    incr gate_count
    set box [$gate getBBox]
    lappend gate_taps [list $name $iterm [$box xMin] [$box yMin] [$iterm getNet]]
    dict set gate_region [string map {\\ {}} [$gate getName]] [list $name $root]
    dict set pad_stages $name 0
  }
}
foreach tap $free_taps {
  dict set gate_region [lindex $tap 0] [list [lindex $tap 0] clk_region_[lindex $tap 4]]
}
set gate_report [open $reports/cts_groups.rpt w]
dict for {gate entry} $gate_region {
  puts $gate_report "[lindex $entry 0] [lindex $entry 1] $gate"
}
close $gate_report

# BALANCE
# The partitions' port flops see their clock pin's arrival plus the insertion
# delay that the view gives. In each region the pads of the gates and of the
# free tap bring every group of registers to the latest of them, and the pads
# ahead of the roots and partition taps bring every region and partition to
# the latest of those. Pads are sized at the slow corner.
proc view_insertion {lib_file} {
  set liberty [open $lib_file]
  set text [read $liberty]
  close $liberty
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    utl::error FLW 241 "$lib_file is not in ps"
  }
  set values {}
  foreach {match value} [regexp -all -inline \
      {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    utl::error FLW 242 "$lib_file gives [llength $values] clock tree path values, expected 2"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc pin_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrival clk_core $corner]]
}

# The group of each top register: the first clock gate or free tap found by
# walking up its clock net through buffers and pads.
proc register_groups {} {
  global gate_region
  set groups {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[regexp {^u_(slice[0-3]|reorder)/} [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    for {set level 0} {$level < 40 && $net ne ""} {incr level} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$driver eq ""} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set cell_name [string map {\\ {}} [get_full_name $cell]]
      if {[dict exists $gate_region $cell_name]} {
        dict set groups $pin [lindex [dict get $gate_region $cell_name] 0]
        break
      }
      set input ""
      foreach cell_pin [get_pins -of_objects $cell] {
        if {[get_property $cell_pin name] in {A CLK}} {
          set input $cell_pin
        }
      }
      if {$input eq ""} {
        break
      }
      set net [get_nets -quiet -of_objects $input]
    }
  }
  return $groups
}

proc measure_balance {} {
  global partition_order partition_libs register_group
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk_core] name pins means
  set result {}
  foreach corner {slow fast} {
    set top [sta::time_sta_ui [dict get $means $corner]]
    set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    set spread [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set group_times {}
    dict for {pin group} $register_group {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      dict lappend group_times $group [sta::time_sta_ui [dict get $arrival clk_core $corner]]
    }
    set groups {}
    dict for {group values} $group_times {
      dict set groups $group [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
    }
    set partitions {}
    foreach partition $partition_order {
      set pin [pin_arrival $partition/clk $corner]
      set master [[[ord::get_db_block] findInst $partition] getMaster]
      set insertion [view_insertion [dict get $partition_libs $corner [$master getName]]]
      dict set partitions $partition [list $pin $insertion]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name times} $partitions {tcl::mathop::+ {*}$times}]] \
      / [llength $partition_order]}]
    dict set result $corner [list $top $mean $partitions $spread $groups]
  }
  return $result
}

proc write_balance {file_name balance} {
  global pad_stages
  set report [open $file_name w]
  puts $report "pads: [lmap {name count} $pad_stages {format %s=%d $name $count}]"
  puts $report "corner sink pin_ps insertion_ps latency_ps minus_top_ps"
  dict for {corner values} $balance {
    lassign $values top mean partitions spread groups
    puts $report [format "%s top_flops_min - - %.1f %.1f" $corner [lindex $spread 0] [expr {[lindex $spread 0] - $top}]]
    puts $report [format "%s top_flops_mean - - %.1f 0.0" $corner $top]
    puts $report [format "%s top_flops_max - - %.1f %.1f" $corner [lindex $spread 1] [expr {[lindex $spread 1] - $top}]]
    dict for {group values} $groups {
      lassign $values group_mean low high count
      puts $report [format "%s %s(%d,min=%.1f,max=%.1f) - - %.1f %.1f" $corner $group $count $low $high \
        $group_mean [expr {$group_mean - $top}]]
    }
    dict for {partition times} $partitions {
      lassign $times pin insertion
      puts $report [format "%s %s %.1f %.1f %.1f %.1f" $corner $partition $pin $insertion \
        [expr {$pin + $insertion}] [expr {$pin + $insertion - $top}]]
    }
  }
  close $report
}

set register_group [register_groups]
utl::info FLW 248 "[dict size $register_group] top registers in [llength [lsort -unique [dict values $register_group]]] groups"
set stage_delay $pad_stage_guess
set rounds [expr {$repair_timing_enabled ? 6 : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  set balance [measure_balance]
  lassign [dict get $balance slow] top mean partitions spread groups

  # Inside each region: the latest group of registers sets the region.
  set region_latency {}
  dict for {gate entry} $gate_region {
    lassign $entry name root
    if {[dict exists $groups $name]} {
      set latency [lindex [dict get $groups $name] 0]
      if {![dict exists $region_latency $root] || $latency > [dict get $region_latency $root]} {
        dict set region_latency $root $latency
      }
    }
  }
  set inner {}
  dict for {gate entry} $gate_region {
    lassign $entry name root
    if {[dict exists $groups $name]} {
      dict set inner $name [expr {[dict get $region_latency $root] - [lindex [dict get $groups $name] 0]}]
    }
  }
  set latencies $region_latency
  dict for {partition times} $partitions {
    dict set latencies $partition [tcl::mathop::+ {*}$times]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set worst [tcl::mathfunc::max {*}[lmap {name latency} $latencies {expr {$target - $latency}}]]
  set inner_worst [tcl::mathfunc::max {*}[dict values $inner]]
  utl::info FLW 243 [format "balance round %d: latest %.1f ps, earliest %.1f ps before it, groups up to %.1f ps early in their region, at the slow corner" \
    $round $target $worst $inner_worst]
  # The stage delay is measured from the previous round's changes.
  if {[info exists last_latencies]} {
    set ratios {}
    dict for {name latency} $latencies {
      set added [expr {[dict get $pad_stages $name] - [dict get $last_stages $name]}]
      if {$added != 0 && [dict exists $last_latencies $name]} {
        lappend ratios [expr {($latency - [dict get $last_latencies $name]) / $added}]
      }
    }
    if {[llength $ratios] > 0} {
      set stage_delay [expr {max(5.0, [tcl::mathop::+ {*}$ratios] / [llength $ratios])}]
    }
  }
  if {($worst < $stage_delay / 2 && $inner_worst < $stage_delay / 2) || $round == $rounds - 1} {
    break
  }
  # Corrections are damped, since legalization moves the pads a little and
  # the full step overshot by up to 100 ps (run 13a).
  set last_latencies $latencies
  set last_stages $pad_stages
  set stages $pad_stages
  dict for {name latency} $latencies {
    dict set stages $name [expr {[dict get $pad_stages $name] + int(round(0.7 * ($target - $latency) / $stage_delay))}]
  }
  set fewest [tcl::mathfunc::min {*}[lmap name [dict keys $latencies] {dict get $stages $name}]]
  foreach name [dict keys $latencies] {
    dict set stages $name [expr {[dict get $stages $name] - $fewest}]
  }
  dict for {name offset} $inner {
    dict set stages $name [expr {[dict get $pad_stages $name] + int(round(0.7 * $offset / $stage_delay))}]
  }
  set inner_fewest {}
  dict for {gate entry} $gate_region {
    lassign $entry name root
    set count [dict get $stages $name]
    if {![dict exists $inner_fewest $root] || $count < [dict get $inner_fewest $root]} {
      dict set inner_fewest $root $count
    }
  }
  dict for {gate entry} $gate_region {
    lassign $entry name root
    dict set stages $name [expr {[dict get $stages $name] - [dict get $inner_fewest $root]}]
  }
  set_pads $stages
  detailed_placement {*}$legalize_args
  hold_clock_buffers
}
write_balance $reports/cts_balance.rpt $balance

hold_clock_buffers

# SCAN ORDER BY LEAF
# Each segment between partitions is stitched again leaf by leaf, which keeps
# most shift paths on one leaf net.
set chain_members [read_top_chain_file $block $reports/scan_chains_placed.txt]
set chains {}
dict for {chain members} $chain_members {
  if {$chain eq "ring"} {
    set ordered [keep_sync_off_end ring [order_by_leaf $members] $sync_first_stage]
    stitch_segment $block [$block findNet scan_ring_in_buffered] $ordered \
      [[$block findInst scan_ring_out_buffer] findITerm A]
    lappend chains ring $ordered scan_ring_out
    continue
  }
  set segments {}
  foreach flops [split_at_partitions $members] {
    if {[llength $flops] > 0} {
      set flops [keep_sync_off_end $chain [order_by_leaf $flops] $sync_first_stage]
    }
    lappend segments $flops
  }
  stitch_core_chain $block $chain $segments $partition_order
  lappend chains $chain [join_segments $segments $partition_order $block] "scan_out\[$chain\]"
}
utl::info FLW 245 "[remove_dead_buffers $block] repair buffers left on the old scan order removed"
write_top_chain_file $reports/scan_chains.txt $chains
report_top_chains $chains
estimate_parasitics -placement

# RESET DISTRIBUTION
# top_rst_n feeds the synchronous reset of about 290 top registers along the
# whole die, some through inverters. The repair buffers that placement left
# on it ran from the middle of the north channel down a slice channel and
# back up before turning west, and the reset arrived 607 ps late at the
# ingress at global route (run 15). The flop and the inverters move to the
# middle of the north channel, the old buffers go, and on each net of the
# reset each region's loads hang on a buffer of their own at their middle,
# fed straight from the net's driver, so that the design repair after global
# route buffers a few straight wires. In the trial run 16 this took the reset
# loads off the worst list at global route.
# A strip's buffer is fed in turn by a buffer of its own in the north
# channel, above the strip's gap, as the strip's clock root is. Fed straight
# from the driver, the strips' buffers at the middle of the die made the net's
# Steiner tree run across the partitions, where no buffer stands: on the
# RTL with six-entry queues between the slices the repair laid the reset
# down strip 2, east along the die's south edge and up strip 4, 740 ps from
# the register to the egress clock gates' enables (-135.7 ps at global
# route, run 25).
set reset_flop [$block findInst {top_rst_n$_DFF_P_}]
if {$reset_flop eq "NULL"} {
  utl::error FLW 256 "no top_rst_n register"
}
$reset_flop setLocation [expr {int($root_x)}] [expr {int($trunk_y)}]
set reset_nets [list [[$reset_flop findITerm QN] getNet]]
set removed 0
set regrouped 0
set buffer_count 0
set feeds 0
while {[llength $reset_nets] > 0} {
  set reset_net [lindex $reset_nets 0]
  set reset_nets [lrange $reset_nets 1 end]
  set buffers {}
  set sinks {}
  set pending [list $reset_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
        if {[string match INV* $master_name]} {
          $inst setLocation [expr {int($root_x)}] [expr {int($trunk_y)}]
          lappend reset_nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set groups {}
  foreach iterm $sinks {
    dict lappend groups [region_of [$iterm getInst]] $iterm
  }
  dict for {region group} $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set name reset_${buffer_count}_$region
    incr buffer_count
    set feed_net $reset_net
    if {[string match strip* $region]} {
      set feed [odb::dbInst_create $block [$db findMaster $trunk_buffer] reset_feed_$name]
      set feed_net [odb::dbNet_create $block reset_feed_${name}_net]
      [$feed findITerm A] connect $reset_net
      [$feed findITerm Y] connect $feed_net
      $feed setLocation [expr {int([dict get $region_x $region])}] [expr {int($trunk_y)}]
      $feed setPlacementStatus PLACED
      incr feeds
    }
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm connect $net
    }
  }
  incr removed [llength $buffers]
  incr regrouped [llength $sinks]
}
utl::info FLW 257 "reset: $removed repair buffers removed, $regrouped loads behind $buffer_count region buffers, $feeds fed from the north channel"
detailed_placement {*}$legalize_args
global_connect

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_built

# TIMING REPAIR
if {$repair_timing_enabled} {
  repair_timing -setup -setup_margin $setup_margin_post_cts -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
} else {
  utl::warn FLW 246 "no timing repair against placed partition views"
}
detailed_placement {*}$legalize_args
check_placement -verbose -report_file_name $reports/cts_legality.rpt
global_connect
estimate_parasitics -placement

# REPORTS
write_balance $reports/cts_balance_repaired.rpt [measure_balance]
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_cell_usage -file $reports/cts_cells.rpt
report_corners cts
write_db $build_dir/cts.odb
