source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# LIBRARIES AND DATABASE
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_db $build_dir/$checkpoint
set_dont_use $dont_use_place

# OCV AT THE SLOW CORNER
# Set ahead of the SDC, so that any derate of its own takes precedence.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CONSTRAINTS
# A constraint whose object list comes back empty only warns in OpenSTA, so
# the warnings are caught and turned into an error.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects)} $sdc_messages]
if {$unmatched > 0} {
  utl::error FLW 50 "$::env(SDC_FILE) names objects that do not exist ($unmatched warnings)"
}

# PARASITICS
# Clock wires are estimated on M5, whose resistance is well under the
# platform's average.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
