lassign $argv view_folder out_folder level
set factor 1.05    ;# the partition's own late derate
file mkdir $out_folder
file copy -force $view_folder/${level}_final_fast.lib $out_folder/${level}_final_fast.lib

set channel [open $view_folder/${level}_final_slow.lib]
set lines [split [read $channel] \n]
close $channel

# SCALE CLOCK-TO-OUTPUT DELAYS
# Only the delay tables of rising_edge arcs change, as in a slow view written
# with the derate left in. The fast view above is copied unchanged.
set timing_type ""
set in_delay 0
set scaled 0
set output {}
foreach line $lines {
  regexp {timing_type : (\w+);} $line -> timing_type
  if {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
    set in_delay [expr {$timing_type eq "rising_edge"}]
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set in_delay 0
  }
  if {$in_delay && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set numbers [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] * $factor}]}]
    set line "$head[join $numbers {,}]$tail"
    set in_delay 0
    incr scaled
  }
  lappend output $line
}

set channel [open $out_folder/${level}_final_slow.lib w]
puts -nonewline $channel [join $output \n]
close $channel
puts "derated_view: $scaled delay tables of $level scaled by $factor into $out_folder"
