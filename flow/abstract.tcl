source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set view $::env(VIEW)
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)
set view_dir $build_dir/views
file mkdir $view_dir

# LIBRARIES
# One corner a session, because with both loaded the fast view takes the slow
# clock-to-output and hides hold misses at the top.
if {$view eq "slow"} {
  set libs $corner_libs
} elseif {$view eq "fast"} {
  set libs {}
  foreach lib $corner_libs {
    lappend libs [string map {_SS_ _FF_} $lib]
  }
} elseif {$view ne "lef"} {
  utl::error FLW 60 "VIEW is $view, expected lef, slow or fast"
}
if {$view ne "lef"} {
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [concat $libs $macro_libs] {
    if {![file exists $lib]} {
      utl::error FLW 61 "missing Liberty $lib"
    }
    read_liberty $lib
  }
}
read_db $build_dir/placed.odb

# ABSTRACT
# Every layer that holds a shape of the partition (M1 to M7) is blocked whole,
# so no top signal crosses a partition, and only the top's M8 and M9 pass over
# it to reach the M7 supply pins.
if {$view eq "lef"} {
  foreach net {VDD VSS} {
    set bterm [[ord::get_db_block] findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      utl::error FLW 62 "$design has no $net pin for the top grid"
    }
  }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  exit
}

# TIMING MODEL
# The SDC must be read with SJF_VIEW set, or the clock port's driver adds
# about 25 ps to every arc.
if {![info exists ::env(SJF_VIEW)] || !$::env(SJF_VIEW)} {
  utl::error FLW 63 "SJF_VIEW is not set, the view would carry the clock driver"
}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set view_file $view_dir/${design}_$view.lib
write_timing_model -library_name ${design}_$view -cell_name $design $view_file

# The partition has no clock tree yet, and the view gives its clock gates,
# each driving its flops unbuffered, as a clock tree path of about 800 ps.
# OpenSTA takes that path off every clock-to-output arc at a top whose clock
# is ideal, so the top would see the outputs 800 ps early. Both clock tree
# paths are set to zero until the views come from a partition with its tree.
set liberty [open $view_file]
set lines [split [read $liberty] \n]
close $liberty
set zeroed 0
set pending 0
set edited {}
foreach line $lines {
  if {[regexp {timing_type : (min|max)_clock_tree_path;} $line]} {
    set pending 2
  } elseif {$pending > 0 && [regsub {values\("[^"]*"\)} $line {values("0.00000")} line]} {
    incr pending -1
    incr zeroed
  }
  lappend edited $line
}
if {$zeroed != 4} {
  utl::error FLW 64 "expected four clock tree path values in $view_file, found $zeroed"
}
set liberty [open $view_file w]
puts -nonewline $liberty [join $edited \n]
close $liberty
