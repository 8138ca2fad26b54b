set checkpoint chains.odb
set tree_built 0
source flow/load_corners.tcl

set block [ord::get_db_block]
estimate_parasitics -placement

# SRAM CLOCK PINS OFF THE TREE
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers on every SRAM input. Their clock
# pins leave the net here and join the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
utl::info FLW 90 "[llength $macro_clock_pins] SRAM clock pins taken off the clock net"

# TREE
# A level's backend settings may name a smaller root buffer (cts_root_drive)
# and a non-default rule strategy (cts_apply_ndr). Both matter where many
# gated trees meet in a small core: each gated net gets a root buffer, and
# their root nets take double spacing.
set cts_buffers [lmap drive {4 8 12f} {format BUFx%s_ASAP7_75t_%s $drive $primary_vt}]
if {![info exists cts_root_drive]} {
  set cts_root_drive 16f
}
set cts_options {}
if {[info exists cts_apply_ndr]} {
  lappend cts_options -apply_ndr $cts_apply_ndr
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf BUFx${cts_root_drive}_ASAP7_75t_$primary_vt \
  -sink_clustering_enable -repair_clock_nets {*}$cts_options
detailed_placement

# SRAM CLOCK PINS ONTO THE REGISTER TREE
# Each SRAM clock pin (25 fF) gets a leaf buffer of its own, fed from the
# same net as the nearest ungated leaf of the register tree, so the SRAM is
# clocked with the flops around it.
proc ungated {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set flop_sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flop_sinks
    }
  }
  if {$flop_sinks > 0 && [ungated $net]} {
    lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 91 "the tree has no ungated leaf to take the SRAM clock pins"
}

set sram_leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_$primary_vt]
set sram_leaf 0
foreach iterm $macro_clock_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $sram_leaf_master clkbuf_sram_$sram_leaf]
  set net [odb::dbNet_create $block clknet_sram_$sram_leaf]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 92 [format "%s/%s on clkbuf_sram_%d, fed beside %s at %.1f um" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] $sram_leaf [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr sram_leaf
}
detailed_placement
estimate_parasitics -placement

# SCAN ORDER BY LEAF
# Each chain keeps its flops and its band, and is stitched again leaf by leaf.
# Ordered by place alone, most shift paths crossed between two leaves and
# needed a hold buffer.
source flow/scan_stitch.tcl
set sync_first_stage {*sync*.meta*}
set flops_by_name {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops_by_name [string map {\\ ""} [$inst getName]] $inst
  }
}
set chain_members {}
set chain_file [open $reports/scan_chains_placed.txt]
gets $chain_file
while {[gets $chain_file line] >= 0} {
  lassign [split $line " "] chain position instance
  if {[dict exists $flops_by_name $instance]} {
    dict lappend chain_members $chain [dict get $flops_by_name $instance]
  }
}
close $chain_file
set chains {}
dict for {chain members} $chain_members {
  set ordered [keep_sync_off_end $chain [order_by_leaf $members] $sync_first_stage]
  stitch_chain $block $chain $ordered
  lappend chains $ordered
}
utl::info FLW 93 "[remove_dead_buffers $block] repair buffers left on the old scan order removed"
write_chain_file $reports/scan_chains.txt $chains
report_chains $chains
estimate_parasitics -placement

# PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_built

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_post_cts -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports/cts_legality.rpt
global_connect
estimate_parasitics -placement

# CLOCK LATENCY
# Latency of each group of sinks at both corners, midway between early and
# late, as the port budgets take it.
set latency_groups [dict create flops {} sram {} loop {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict lappend latency_groups sram "$name/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[string match SDF* [$master getName]]} {
    dict lappend latency_groups flops $name/CLK
    foreach pattern $loop_sinks {
      if {[string match $pattern $name]} {
        dict lappend latency_groups loop $name/CLK
        break
      }
    }
  }
}
sta::worst_slack_cmd max
set latency_file [open $reports/cts_latency.rpt w]
puts $latency_file "group sinks corner min_ps mean_ps max_ps"
dict for {group pins} $latency_groups {
  if {[llength $pins] == 0} {
    continue
  }
  set times {}
  foreach pin_name $pins {
    set pin [sta::find_pin [string map {\\ ""} $pin_name]]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin $pin_name]
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner seconds} $corners {
        dict lappend times $corner [sta::time_sta_ui $seconds]
      }
    }
  }
  dict for {corner values} $times {
    puts $latency_file [format "%s %d %s %.1f %.1f %.1f" $group [llength $pins] $corner \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}
close $latency_file

# REPORTS
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/cts_worst_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt
report_cell_usage -file $reports/cts_cells.rpt
report_corners cts
write_db $build_dir/cts.odb
