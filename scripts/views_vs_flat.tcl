set check_name views-vs-flat
source scripts/sta_check_procs.tcl

# SESSION
# STEP views times the top against the partitions' final views, STEP flat
# times every level's netlist and SPEF together, and STEP compare reads the
# results of both at both corners. Setup is compared at the slow corner and
# hold at the fast one.
foreach name {STEP MODE VIEWS_DIR} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set step $::env(STEP)
set mode $::env(MODE)
set views_dir $::env(VIEWS_DIR)
if {$step ni {views flat compare} || $mode ni {func shift}} {
  fail "step $step and mode $mode, expected views, flat or compare and func or shift"
}
set checks {slow setup fast hold}
set partitions {u_slice0 sjf_slice u_slice1 sjf_slice u_slice2 sjf_slice u_slice3 sjf_slice u_reorder sjf_reorder}

# COMPARISON
# A difference above 6 ps fails. That is the top of the 4 to 6 ps by which
# hold inside a block has read worse flat than in the block's own session,
# the session the views are written from. It stays below the smallest effect
# that must not be lost or doubled, the 5% derate on the shortest
# clock-to-output arc of a view (161.6 ps in the fast reorder view, so
# 8.1 ps), and far below the clock port's driving cell (about 25 ps).
if {$step eq "compare"} {
  set tolerance 6.0

  proc read_results {file} {
    if {![file readable $file]} {
      fail "no results in $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {![regexp {^end (\d+)$} [lindex $lines end] -> count] || $count != [llength $lines] - 1} {
      fail "$file is incomplete"
    }
    set results {}
    foreach line [lrange $lines 0 end-1] {
      lassign $line group direction check slack start end
      dict set results $group [list $direction $check $slack $start $end]
    }
    return $results
  }

  # Every group with a path needs its section in the path report.
  proc report_sections {file} {
    if {![file readable $file]} {
      fail "no path report $file"
    }
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set sections {}
    set group ""
    foreach line $lines {
      if {[regexp {^GROUP (\S+) } $line -> group]} {
        continue
      }
      if {$group ne "" && [regexp {slack \((MET|VIOLATED)\)} $line]} {
        lappend sections $group
        set group ""
      }
    }
    return $sections
  }

  set problems {}
  set rows {}
  set over 0
  set worst_difference 0.0
  set worst_group ""
  foreach {corner check} $checks {
    set folder $views_dir/$corner.$mode
    set view_results [read_results $folder/views.slacks]
    set flat_results [read_results $folder/flat.slacks]
    set view_sections [report_sections $folder/views_paths.rpt]
    set flat_sections [report_sections $folder/flat_paths.rpt]
    set groups [lsort -unique [concat [dict keys $view_results] [dict keys $flat_results]]]
    foreach group $groups {
      if {![dict exists $view_results $group] || ![dict exists $flat_results $group]} {
        lappend problems "$group has no counterpart at the $corner corner"
        lappend rows [list $group - $check - - - unmatched]
        continue
      }
      lassign [dict get $view_results $group] direction - view_slack
      set flat_slack [lindex [dict get $flat_results $group] 2]
      if {$view_slack eq "none" && $flat_slack eq "none"} {
        lappend rows [list $group $direction $check - - - "no path"]
        continue
      }
      if {$view_slack eq "none" || $flat_slack eq "none"} {
        lappend problems "$group has a $check path in one timing only"
        lappend rows [list $group $direction $check $view_slack $flat_slack - unmatched]
        continue
      }
      foreach timing {views flat} sections [list $view_sections $flat_sections] {
        if {$group ni $sections} {
          lappend problems "no $check path section for $group in the $timing report"
        }
      }
      set difference [expr {$view_slack - $flat_slack}]
      set note ""
      if {abs($difference) > $tolerance} {
        set note over
        incr over
      }
      if {abs($difference) > abs($worst_difference)} {
        set worst_difference $difference
        set worst_group "$group $check"
      }
      lappend rows [list $group $direction $check [format %.1f $view_slack] [format %.1f $flat_slack] \
        [format %+.1f $difference] $note]
    }
  }
  if {[llength $rows] == 0} {
    fail "no port group in the results"
  }
  if {$over > 0} {
    lappend problems "$over port groups differ by more than $tolerance ps"
  }

  set table $views_dir/table.$mode.rpt
  set channel [open $table w]
  puts $channel "# worst slack through each partition port group, views against flat, $mode mode, ps"
  puts $channel "# setup at the slow corner, hold at the fast corner, difference = views - flat, tolerance $tolerance ps"
  puts $channel [format "%-26s %-9s %-6s %9s %9s %10s  %s" "port group" direction check views flat difference note]
  foreach row $rows {
    puts $channel [format "%-26s %-9s %-6s %9s %9s %10s  %s" {*}$row]
  }
  close $channel

  set summary [format "VIEWS-VS-FLAT %s: %d rows, worst difference %+.1f ps (%s), %d over %.1f ps" \
    $mode [llength $rows] $worst_difference $worst_group $over $tolerance]
  puts $summary
  if {[llength $problems] > 0} {
    fail "[join [lrange $problems 0 9] {; }], see $table"
  }
  puts "views-vs-flat: $mode PASS"
  exit 0
}

if {![info exists ::env(CORNER)] || $::env(CORNER) ni {slow fast}} {
  fail "CORNER must be slow or fast"
}
set corner $::env(CORNER)
set check [dict get $checks $corner]
set side [expr {$check eq "setup" ? "max" : "min"}]
set reports $views_dir/$corner.$mode
file mkdir $reports
file delete $reports/$step.slacks $reports/${step}_paths.rpt

# TOP NETLIST
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/sjf_top/final.v"}]
set top_parasitics [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "build/sjf_top/final.spef"}]
need_file $top_netlist
need_file $top_parasitics
puts "views-vs-flat: sjf_top from $top_netlist and $top_parasitics"

# LIBRARIES
read_kit_libraries $corner

# NETLISTS AND PARASITICS
if {$step eq "views"} {
  foreach level {sjf_slice sjf_reorder} variable {SLICE_VIEWS REORDER_VIEWS} {
    set folder [expr {[info exists ::env($variable)] ? $::env($variable) : "build/$level/views"}]
    set lib $folder/${level}_final_$corner.lib
    need_file $lib
    puts "views-vs-flat: $level from $lib"
    read_liberty $lib
  }
  read_verilog $top_netlist
} else {
  foreach level {sjf_slice sjf_reorder} {
    need_file build/$level/final.v
    need_file build/$level/final.spef
    puts "views-vs-flat: $level from build/$level/final.v and build/$level/final.spef"
    read_verilog build/$level/final.v
  }
  read_verilog $top_netlist
}
set warnings [caught_warnings {link_design sjf_top}]
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings while linking sjf_top"
}
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne $level} {
    fail "no $level at $instance"
  }
  if {[get_property $cell is_hierarchical] != ($step eq "flat")} {
    fail "$instance is linked to the wrong kind of $level"
  }
}

set warnings [caught_warnings {read_spef $top_parasitics}]
if {$step eq "flat"} {
  foreach {instance level} $partitions {
    lappend warnings {*}[caught_warnings {read_spef -path $instance build/$level/final.spef}]
  }
}
if {[llength $warnings] > 0} {
  fail "[llength $warnings] warnings while reading the SPEF files"
}

# A driver counts as unannotated only where its net has a load, as in the
# flat timing check.
report_parasitic_annotation -report_unannotated > $reports/${step}_annotation.rpt
set channel [open $reports/${step}_annotation.rpt]
set annotation [split [read $channel] \n]
close $channel
set unannotated {}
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
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
    if {$section eq "partial" || ($section eq "full" && $loads > 1)} {
      lappend unannotated $driver
    }
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers without full parasitics ([join [lrange $unannotated 0 4] {, }])"
}

# CONSTRAINTS
# The top's own constraints, with the test inputs held by the mode and every
# level's clock tree propagated. The views carry no derate of their own. Note
# that the top's 5% reaches their clock-to-output arcs but not their setup and
# hold arcs, since set_timing_derate -cell_delay leaves timing checks alone.
set ::env(SJF_SCAN_FREE) 0
set ::clock_tree_built 1
set sdc constraints/sjf_top.$mode.sdc
need_file $sdc
set warnings [caught_warnings {read_sdc $sdc}]
if {[llength [lsearch -all -inline -regexp $warnings {not found|no valid objects}]] > 0} {
  fail "$sdc names objects that do not exist"
}
set_propagated_clock [all_clocks]

# The SRAM views are typical only. As in the partitions' constraints and the
# flat timing check, their delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_* */fakeregfile_*}]

# PORT GROUPS
# Bits of a bus form one group. The clock port is no group, since its
# insertion delay shows in every path that crosses the partition. The views
# list the supply pins as inputs.
set groups {}
foreach {instance level} $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    regsub {\[\d+\]$} $name {} group
    if {[lindex [split $group /] end] in {clk VDD VSS}} {
      continue
    }
    dict set groups $group direction [get_property $pin direction]
    dict lappend groups $group pins $pin
  }
}

# WORST SLACK THROUGH EACH GROUP
# Into a view, the top's path ends on the view's setup or hold arc, which
# write_timing_model took from the worst internal path behind that port
# (internal data delay, less the capture clock's insertion delay, plus the
# register's margin). Flat, the same paths run on to that register, so the
# worst flat slack through the hierarchical pin stands against the slack at
# the view pin. Out of a view, the path starts on the clock-to-output arc,
# which holds the insertion delay, the launch register and the internal path
# to the port, and flat it starts at that register. Both assume that the
# view and the flat session see the same partition netlist, SPEF and corner,
# that the view's pin capacitance stands for the wire behind the pin, and
# that the top drives each input about as fast as the BUFx2 the view was
# written with, because the view's setup and hold arcs have no slew axis.
set results {}
set paths_file $reports/${step}_paths.rpt
close [open $paths_file w]
foreach group [lsort [dict keys $groups]] {
  set direction [dict get $groups $group direction]
  set pins [dict get $groups $group pins]
  set filter [expr {$step eq "views" && $direction eq "input" ? "-to" : "-through"}]
  set worst ""
  foreach path [find_timing_paths -path_delay $side $filter $pins -group_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    lappend results [list $group $direction $check none - -]
    continue
  }
  set start [get_full_name [[[$worst path] start_path] pin]]
  set end [get_full_name [$worst pin]]
  lappend results [list $group $direction $check [format %.2f [sta::time_sta_ui [$worst slack]]] $start $end]
  set channel [open $paths_file a]
  puts $channel "\nGROUP $group $check"
  close $channel
  report_checks -path_delay $side $filter $pins -format full_clock_expanded -fields {slew cap} >> $paths_file
}

set channel [open $reports/$step.slacks w]
foreach result $results {
  puts $channel $result
}
puts $channel "end [llength $results]"
close $channel
puts [format "views-vs-flat: %s %s %s %s, %d port groups" $step $corner $mode $check [llength $results]]
