set check_name flat-timing
source scripts/sta_check_procs.tcl

# SESSION
# One corner and one mode a session, so that no corner's clock latency leaks
# into another's.
foreach name {CORNER MODE FLAT_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set flat_dir $::env(FLAT_DIR)
if {$corner ni {slow fast} || $mode ni {func shift}} {
  fail "corner $corner and mode $mode, expected slow or fast and func or shift"
}
set reports $flat_dir/$corner.$mode
file mkdir $reports

# LIBRARIES
read_kit_libraries $corner

# NETLISTS AND PARASITICS
# A finished level brings its own netlist and extracted SPEF. A level that is
# only placed brings the netlist and the wire estimate written from its
# placed database into the flat folder.
set levels {sjf_slice sjf_reorder sjf_top}
set routed_levels 0
foreach level $levels {
  if {[file exists build/$level/final.v]} {
    dict set netlists $level build/$level/final.v
    dict set parasitics $level build/$level/final.spef
    incr routed_levels
  } else {
    dict set netlists $level $flat_dir/$level.v
    dict set parasitics $level $flat_dir/$level.spef
  }
  need_file [dict get $netlists $level]
  need_file [dict get $parasitics $level]
  puts "flat-timing: $level from [dict get $netlists $level] and [dict get $parasitics $level]"
}

foreach level $levels {
  read_verilog [dict get $netlists $level]
}
set warnings [caught_warnings {link_design sjf_top}]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings while linking sjf_top"
}

# Each partition copy takes its level's SPEF under its instance path.
set problems {}
set warnings [caught_warnings {read_spef [dict get $parasitics sjf_top]}]
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend warnings {*}[caught_warnings {read_spef -path $instance [dict get $parasitics sjf_slice]}]
}
lappend warnings {*}[caught_warnings {read_spef -path u_reorder [dict get $parasitics sjf_reorder]}]
if {[llength $warnings] > 0} {
  lappend problems "[llength $warnings] warnings while reading the SPEF files"
}

# A driver counts as unannotated only where its net has a load. An input
# port that reaches nothing yet (scan_ring_in before the ring chain is
# stitched) has no wire to annotate.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set channel [open $reports/annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set unannotated {}
set partial {}
set section ""
foreach line $annotation {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $driver]]
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    if {$section eq "full" && $loads > 1} {
      lappend unannotated $driver
    } elseif {$section eq "partial"} {
      lappend partial $driver
    }
  }
}
if {[llength $unannotated] > 0} {
  lappend problems "[llength $unannotated] drivers without parasitics ([join [lrange $unannotated 0 4] {, }])"
}
if {[llength $partial] > 0} {
  lappend problems "[llength $partial] drivers with loads outside their parasitics ([join [lrange $partial 0 4] {, }])"
}

# CONSTRAINTS
# The top's own constraints with the test inputs held by the mode, and the
# clocks propagated only once every level has its tree.
set ::env(SJF_SCAN_FREE) 0
set ::clock_tree_built [expr {$routed_levels == [llength $levels]}]
set sdc constraints/sjf_top.$mode.sdc
need_file $sdc
set warnings [caught_warnings {read_sdc $sdc}]
set unmatched [lsearch -all -inline -regexp $warnings {not found|no valid objects}]
if {[llength $unmatched] > 0} {
  lappend problems "$sdc names objects that do not exist ([llength $unmatched] warnings)"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The SRAM views are typical only. Their delays take the same 10% derate
# each way as in the partition constraints, which the flat run does not read.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.rpt

# PATHS ACROSS PARTITION BOUNDARIES
# The worst setup and hold paths through the ports of each partition copy.
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3 u_reorder} {
  set boundary [get_pins $instance/*]
  report_checks -path_delay max -through $boundary -group_path_count 3 \
    -format full_clock_expanded > $reports/${instance}_setup.rpt
  report_checks -path_delay min -through $boundary -group_path_count 3 \
    -format full_clock_expanded > $reports/${instance}_hold.rpt
  foreach side {max min} check {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -through $boundary] 0]
    if {$path eq ""} {
      fail "no $check path through the ports of $instance"
    }
    puts [format "flat-timing: %s %s, worst %s through %s: %.1f ps at %s" $corner $mode $check $instance \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

# CLOCK TREE ACROSS THE HIERARCHY
# Insertion delay and skew of clk_core at every register and SRAM clock pin,
# by level copy, with the bank arbiter loop's registers of each slice apart.
# The sign-off command counts only one level's registers, so this report is
# the only view of the whole tree. It needs every level's tree.
if {$::clock_tree_built && $mode eq "func"} {
  set loop_patterns {u_queue0.g_slot* u_queue0.window_valid* u_queue1.g_slot* u_queue1.window_valid*
    u_arbiter.* u_inserts.* u_banks.*}
  set groups {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrival clk_core]} {
      continue
    }
    set time [sta::time_sta_ui [lindex [dict values [dict get $arrival clk_core]] 0]]
    set level top
    set local $name
    regexp {^(u_slice[0-3]|u_reorder)/(.*)$} $name -> level local
    set kind [expr {[string match fake* $master] ? "sram" : "flop"}]
    dict lappend groups "$level $kind" $time
    if {[string match u_slice* $level] && $kind eq "flop"} {
      foreach pattern $loop_patterns {
        if {[string match $pattern $local]} {
          dict lappend groups "$level loop" $time
          dict lappend groups "all_slices loop" $time
          break
        }
      }
    }
    if {$kind eq "flop"} {
      dict lappend groups "all flop" $time
    }
  }
  if {![dict exists $groups "all flop"]} {
    fail "no clk_core arrival at any register clock pin"
  }
  set channel [open $reports/clock_tree.rpt w]
  puts $channel "# clk_core at register and SRAM clock pins, $corner corner, ps (make flat-timing)"
  puts $channel [format "%-22s %7s %9s %9s %9s %9s" group pins min mean max skew]
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f" $key [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
    puts $channel $line
    if {[lindex $key 0] in {all all_slices top}} {
      puts "flat-timing: clock $corner $line"
    }
  }
  close $channel
}

set summary [format "FLAT %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $corner $mode $setup_wns $setup_tns $hold_wns $hold_tns]
puts $summary
set channel [open $reports/summary.txt w]
puts $channel $summary
close $channel
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend problems "negative slack"
}
if {[llength $problems] > 0} {
  fail "[join $problems {; }], see $reports"
}
puts "flat-timing: $corner $mode PASS"
