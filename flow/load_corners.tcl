source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
source flow/$design/backend.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# PARTITION VIEWS BY CORNER
# A level with hardened partitions ($black_boxes) reads each partition's view
# of each corner, the routed partition's once it exists; its layout settings
# list only the slow view, for both corners.
if {[llength $black_boxes] > 0} {
  set view_kind $::env(PARTITION_VIEWS)
  if {$view_kind eq "final"} {
    set view_suffix _final
  } elseif {$view_kind eq "placed"} {
    set view_suffix ""
  } else {
    utl::error FLW 200 "PARTITION_VIEWS is $view_kind, expected final or placed"
  }
  # A placed view has no clock tree inside. Its clock pin carries every flop's
  # clock pin unbuffered (about 2.5 pF) and its insertion delay reads zero, so
  # paths across a partition edge are off by up to 1.5 ns against it. Timing
  # repair then runs only against the routed views.
  set repair_timing_enabled [expr {$view_kind eq "final"}]
  set macro_libs [lsearch -all -inline -not -glob $macro_libs build/*]
  set partition_libs {}
  foreach partition $black_boxes {
    foreach corner {slow fast} {
      set lib build/$partition/views/${partition}${view_suffix}_$corner.lib
      if {![file exists $lib]} {
        utl::error FLW 201 "missing partition view $lib"
      }
      dict set partition_libs $corner $partition $lib
    }
  }
}

# LIBRARIES AT BOTH CORNERS
# The SRAM views are typical only, so the same file serves both corners and
# the SDC derates those cells.
source $platform_dir/liberty_suppressions.tcl

# The FF views of the XOR, XNOR and half-adder cells carry a newer library
# date and split their arcs differently from SS. Those arcs take the slow
# view's shape at the fast corner.
suppress_message STA 1111
define_corners slow fast
foreach lib $corner_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
foreach lib $macro_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
if {[llength $black_boxes] > 0} {
  foreach corner {slow fast} {
    dict for {partition lib} [dict get $partition_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $build_dir/$checkpoint
set_dont_use $dont_use_place

# The floorplan placed the partitions from their placed abstracts. A routed
# partition of another size needs a new floorplan, not just new timing.
if {[llength $black_boxes] > 0 && $view_kind eq "final"} {
  foreach partition $black_boxes {
    lassign [view_size build/$partition/views/${partition}_final.lef] width height
    set master [[ord::get_db] findMaster $partition]
    set placed_width [ord::dbu_to_microns [$master getWidth]]
    set placed_height [ord::dbu_to_microns [$master getHeight]]
    if {abs($width - $placed_width) > 0.001 || abs($height - $placed_height) > 0.001} {
      utl::error FLW 202 "$partition is $width x $height um routed and $placed_width x $placed_height um in the floorplan"
    }
  }
}

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CONSTRAINTS
# Port budgets count from the mean clock arrival once ::clock_tree_built is
# set, so the SDC is read again whenever the tree changes.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    utl::error FLW 70 "$::env(SDC_FILE) names objects that do not exist ($unmatched warnings)"
  }
  # A fanout limit for the flow alone, where the level's back-end settings
  # give max_fanout: repair estimated a BUFx6f on 59 loads under the slew
  # limit on global routes, and extraction put its loads at 333 ps (run 07).
  # The tree builder clusters sinks by it too, and crashed on a limit above
  # every net (run 10).
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
}
set ::clock_tree_built $tree_built
read_constraints

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# SLACK AT BOTH CORNERS
# One line a stage for the run table, in ps, naming the partition views that
# a level with partitions was timed with.
proc report_corners {stage} {
  if {[info exists ::view_kind]} {
    set line "[string toupper $stage] $::design ($::view_kind views):"
  } else {
    set line "[string toupper $stage] $::design:"
  }
  foreach corner {slow fast} {
    append line [format " %s setup %.1f / %.1f, hold %.1f / %.1f;" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 71 [string trimright $line ";"]
}
