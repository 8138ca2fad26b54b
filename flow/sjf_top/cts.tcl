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

# TOP TREES
# Both clocks get the stock tree over the top's own sinks. The ring clock
# reaches only the ring sides of the ring FIFOs and the ring reset logic.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -repair_clock_nets -obstruction_aware
detailed_placement

# TRUNK
# The trunk runs west and east from clk_core along the middle of the north
# channel in two balanced levels, and a tap above each partition's clock pin
# feeds that pin alone. The top trees hang on the trunk root through their own
# pad, so either side can be delayed to meet the other.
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

set top_tree_loads [$core_net getITerms]
foreach iterm $top_tree_loads {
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

foreach partition $partition_order {
  set iterm [dict get $partition_pins $partition]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest [lindex [lsort -integer -index 1 [lmap branch $branch_nets {
    list [lindex $branch 0] [expr {abs([lindex $branch 1] - $pin_x)}]
  }]] 0 0]
  $iterm connect [add_clock_buffer $tap_buffer clk_tap_$partition $pin_x $trunk_y $nearest]
}

# PADS
# A pad is a chain of buffers between the trunk root and one side's loads.
# The top side always keeps one stage, which is where its trees start.
proc set_pad {side stages loads} {
  global block db pad_buffer trunk_net root_x trunk_y
  foreach inst [$block getInsts] {
    if {[string match clk_pad_${side}_* [$inst getName]]} {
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
  set net $trunk_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer $pad_buffer clk_pad_${side}_$stage $root_x $trunk_y $net]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

set pad_stages [dict create top 1 partitions 0]
set_pad top 1 $top_tree_loads
set_pad partitions 0 $side_inputs

# BALANCE
# The partitions' port flops see their clock pin's arrival plus the insertion
# delay that the view gives, and the top's flops their mean arrival, which is
# also where the port budgets count from. Pads are sized at the slow corner.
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

proc measure_balance {} {
  global partition_order partition_libs
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk_core] name pins means
  set result {}
  foreach corner {slow fast} {
    set top [sta::time_sta_ui [dict get $means $corner]]
    set times [lmap {pin corners} $pins {sta::time_sta_ui [dict get $corners $corner]}]
    set spread [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    set partitions {}
    foreach partition $partition_order {
      set pin [pin_arrival $partition/clk $corner]
      set master [[[ord::get_db_block] findInst $partition] getMaster]
      set insertion [view_insertion [dict get $partition_libs $corner [$master getName]]]
      dict set partitions $partition [list $pin $insertion]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap {name times} $partitions {tcl::mathop::+ {*}$times}]] \
      / [llength $partition_order]}]
    dict set result $corner [list $top $mean $partitions $spread]
  }
  return $result
}

proc write_balance {file_name balance} {
  global pad_stages
  set report [open $file_name w]
  puts $report [format "pads: top %d stages, partitions %d stages" \
    [dict get $pad_stages top] [dict get $pad_stages partitions]]
  puts $report "corner sink pin_ps insertion_ps latency_ps minus_top_ps"
  dict for {corner values} $balance {
    lassign $values top mean partitions spread
    puts $report [format "%s top_flops_min - - %.1f %.1f" $corner [lindex $spread 0] [expr {[lindex $spread 0] - $top}]]
    puts $report [format "%s top_flops_mean - - %.1f 0.0" $corner $top]
    puts $report [format "%s top_flops_max - - %.1f %.1f" $corner [lindex $spread 1] [expr {[lindex $spread 1] - $top}]]
    dict for {partition times} $partitions {
      lassign $times pin insertion
      puts $report [format "%s %s %.1f %.1f %.1f %.1f" $corner $partition $pin $insertion \
        [expr {$pin + $insertion}] [expr {$pin + $insertion - $top}]]
    }
  }
  close $report
}

# Against placed views the pads keep their first sizes.
detailed_placement
set stage_delay $pad_stage_guess
set rounds [expr {$repair_timing_enabled ? 4 : 1}]
for {set round 0} {$round < $rounds} {incr round} {
  set balance [measure_balance]
  lassign [dict get $balance slow] top mean
  set gap [expr {$mean - $top}]
  utl::info FLW 243 [format "balance round %d: top flops %.1f ps, partition port flops %.1f ps at the slow corner" \
    $round $top $mean]
  if {abs($gap) < $stage_delay / 2 || $round == $rounds - 1} {
    break
  }
  if {[info exists last_gap] && $last_steps != 0} {
    set stage_delay [expr {max(5.0, abs(($last_gap - $gap) / $last_steps))}]
  }
  set steps [expr {int(round($gap / $stage_delay))}]
  set top_stages [dict get $pad_stages top]
  set partition_stages [dict get $pad_stages partitions]

  # Partition stages come off first when the top needs more, and the other
  # way round.
  if {$steps > 0} {
    set removed [expr {min($steps, $partition_stages)}]
    set partition_stages [expr {$partition_stages - $removed}]
    set top_stages [expr {$top_stages + $steps - $removed}]
  } else {
    set removed [expr {min(-$steps, $top_stages - 1)}]
    set top_stages [expr {$top_stages - $removed}]
    set partition_stages [expr {$partition_stages - $steps - $removed}]
  }
  if {$top_stages + $partition_stages > $pad_stage_limit} {
    utl::error FLW 244 "balance wants $top_stages top and $partition_stages partition pad stages"
  }
  set last_gap $gap
  set last_steps [expr {($top_stages - [dict get $pad_stages top]) - ($partition_stages - [dict get $pad_stages partitions])}]
  set_pad top $top_stages $top_tree_loads
  set_pad partitions $partition_stages $side_inputs
  dict set pad_stages top $top_stages
  dict set pad_stages partitions $partition_stages
  detailed_placement
}
write_balance $reports/cts_balance.rpt $balance

# The trunk, taps and pads stay where they are from here on.
foreach inst [$block getInsts] {
  if {[regexp {^clk_(trunk|tap|pad)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# SCAN ORDER BY LEAF
# Each segment between partitions is stitched again leaf by leaf, which keeps
# most shift paths on one leaf net.
set chain_members [read_top_chain_file $block $reports/scan_chains.txt]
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
  repair_timing -hold -hold_margin $hold_margin
} else {
  utl::warn FLW 246 "no timing repair against placed partition views"
}
detailed_placement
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
