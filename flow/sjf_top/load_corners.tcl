source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
source flow/$design/backend.tcl
set_thread_count $::env(THREADS)
set reports $build_dir/reports
file mkdir $reports

# PARTITION VIEWS BY CORNER
# The layout settings list each partition's slow view for both corners. Here
# every corner reads its own view, the routed partition's once it exists.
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

# LIBRARIES AT BOTH CORNERS
source $platform_dir/liberty_suppressions.tcl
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
foreach corner {slow fast} {
  dict for {partition lib} [dict get $partition_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/$checkpoint
set_dont_use $dont_use_place

# The floorplan placed the partitions from their placed abstracts. A routed
# partition of another size needs a new floorplan, not just new timing.
if {$view_kind eq "final"} {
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
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC_FILE)
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $messages]
  if {$unmatched > 0} {
    utl::error FLW 203 "$::env(SDC_FILE) names objects that do not exist ($unmatched warnings)"
  }
}
set ::clock_tree_built $tree_built
read_constraints

# PARASITICS
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# SLACK AT BOTH CORNERS
proc report_corners {stage} {
  set line "[string toupper $stage] $::design ($::view_kind views):"
  foreach corner {slow fast} {
    append line [format " %s setup %.1f / %.1f, hold %.1f / %.1f;" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
  utl::info FLW 204 [string trimright $line ";"]
}
