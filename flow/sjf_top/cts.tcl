set checkpoint chains.odb
set tree_built 0
source flow/sjf_top/load_corners.tcl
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

# TOP GROUPS
# The top's registers and clock gates stand in the west strip, in the
# channels between the partitions and in the strip that holds the reorder
# partition. A stock tree over all of them spanned the die, and its sinks
# arrived 652 to 974 ps after the clock pin at the slow corner; scan shift
# paths between them then wanted 7,900 hold buffers and more. Each flop now
# joins the gap nearest it in x, and each clock gate is a group of its own,
# since a gate's tree adds 150 to 270 ps below it by its size. Every group has
# a tap in the north channel, fed from the nearest trunk branch through a pad
# of its own, and a tree of its own below.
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

set group_nets {}
set group_x {}
proc add_group {name x} {
  global group_nets group_x tap_buffer trunk_y
  dict set group_nets $name [add_clock_buffer $tap_buffer $name $x $trunk_y [nearest_branch $x]]
  dict set group_x $name $x
}
foreach gap_x $gaps {
  add_group clk_region_[lsearch $gaps $gap_x]f $gap_x
}
set gate_count 0
set group_sinks {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name clk_gate_$gate_count
    incr gate_count
    add_group $name $x
  } else {
    set region [lindex [lsort -integer -index 1 [lmap gap_x $gaps {
      list [lsearch $gaps $gap_x] [expr {abs($gap_x - $x)}]
    }]] 0 0]
    set name clk_region_${region}f
  }
  $iterm connect [dict get $group_nets $name]
  dict incr group_sinks $name
}
set group_taps {}
dict for {name net} $group_nets {
  set tap [$block findInst $name]
  if {![dict exists $group_sinks $name]} {
    odb::dbInst_destroy $tap
    odb::dbNet_destroy $net
    dict unset group_nets $name
    continue
  }
  lappend group_taps [list $name [$tap findITerm A] [dict get $group_x $name]]
}
utl::info FLW 247 "[llength $group_taps] top clock groups: [dict size $group_sinks] taps for \
  [tcl::mathop::+ {*}[dict values $group_sinks]] sinks, $gate_count of them clock gates"

# PADS
# A pad is a chain of buffers between a trunk branch and one tap. Every top
# group and every partition has its own number of stages.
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
  set net $start_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer $pad_buffer clk_pad_${name}_$stage $x $y $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

proc set_pads {stages} {
  global group_taps partition_taps partition_order trunk_y pad_stages pad_stage_limit
  dict for {name count} $stages {
    if {$count > $pad_stage_limit} {
      utl::error FLW 244 "balance wants $count pad stages for $name"
    }
  }
  foreach tap $group_taps {
    lassign $tap name iterm x
    set_pad $name [dict get $stages $name] [nearest_branch $x] $x $trunk_y [list $iterm]
  }
  foreach partition $partition_order tap $partition_taps {
    lassign $tap iterm x
    set_pad $partition [dict get $stages $partition] [nearest_branch $x] $x $trunk_y [list $iterm]
  }
  set pad_stages $stages
}

set pad_stages {}
foreach partition $partition_order {
  dict set pad_stages $partition 0
}
foreach tap $group_taps {
  dict set pad_stages [lindex $tap 0] 0
}
set_pads $pad_stages

# TREES
# Only the group nets, the clock gates' outputs and the ring clock get trees;
# the trunk, taps and pads stay as placed.
set tree_nets [lmap name [dict keys $group_nets] {[dict get $group_nets $name] getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]
# The tree builder moves a clock gate towards its registers, away from the
# tap that was placed above it, and leaves the tap's net of one sink
# unbuffered: 47 gates ended over 50 um from their taps, the ingress gates
# 155 to 171 um, and a gate's clock pin saw 969 ps of wire at global route
# (run 07). The gates stay where the placer put them while the trees are
# built, and long wires on every clock net get buffers afterwards.
set gate_insts {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend gate_insts $inst
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware
foreach inst $gate_insts {
  $inst setPlacementStatus PLACED
}
repair_clock_nets
detailed_placement {*}$legalize_args

# BALANCE
# The partitions' port flops see their clock pin's arrival plus the insertion
# delay that the view gives, and each top group its flops' mean arrival. Pads
# bring every group and the partitions to the latest of them. Pads are sized
# at the slow corner.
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

# The group of each top register: the tap found by walking up its clock net
# through buffers and clock gates.
proc register_groups {} {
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
      if {[regexp {^clk_(region_[0-9]+f|gate_[0-9]+)$} [get_full_name $cell]]} {
        dict set groups $pin [get_full_name $cell]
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

detailed_placement {*}$legalize_args
set register_group [register_groups]
utl::info FLW 248 "[dict size $register_group] top registers in [llength [lsort -unique [dict values $register_group]]] groups"
set stage_delay $pad_stage_guess
set rounds [expr {$repair_timing_enabled ? 4 : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  set balance [measure_balance]
  lassign [dict get $balance slow] top mean partitions spread groups
  set latencies {}
  dict for {partition times} $partitions {
    dict set latencies $partition [tcl::mathop::+ {*}$times]
  }
  dict for {group values} $groups {
    dict set latencies $group [lindex $values 0]
  }
  set target [tcl::mathfunc::max {*}[dict values $latencies]]
  set worst [tcl::mathfunc::max {*}[lmap {name latency} $latencies {expr {$target - $latency}}]]
  utl::info FLW 243 [format "balance round %d: latest %.1f ps, earliest %.1f ps before it, at the slow corner" \
    $round $target $worst]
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
  if {$worst < $stage_delay / 2 || $round == $rounds - 1} {
    break
  }
  set last_latencies $latencies
  set last_stages $pad_stages
  set stages {}
  dict for {name latency} $latencies {
    dict set stages $name [expr {[dict get $pad_stages $name] + int(round(($target - $latency) / $stage_delay))}]
  }
  set fewest [tcl::mathfunc::min {*}[dict values $stages]]
  dict for {name count} $stages {
    dict set stages $name [expr {$count - $fewest}]
  }
  set_pads $stages
  detailed_placement {*}$legalize_args
}
write_balance $reports/cts_balance.rpt $balance

# The trunk, taps and pads stay where they are from here on.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|pad|region|gate)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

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
