proc fail {message} {
  puts "four-state: FAIL ($message)"
  exit 1
}

# OPTIONS
# -replace FILE takes FILE in place of the RTL file of the same name, for trying a changed copy.
set out_dir build/checks/four_state
set replacements [dict create]
set arguments $argv
while {[llength $arguments] > 0} {
  set arguments [lassign $arguments option]
  switch -- $option {
    -out {
      set arguments [lassign $arguments out_dir]
    }
    -replace {
      set arguments [lassign $arguments file]
      dict set replacements [file tail $file] $file
    }
    default {
      fail "unknown option $option"
    }
  }
}

# SOURCES
# The package must come first, then every RTL folder, the macro models, the kit ICG cell and the testbench.
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the ASAP7 ICG model cannot be found"
}
set icg_model $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

set rtl [list rtl/common/sjf_pkg.sv]
foreach folder {common slice reorder top} {
  foreach file [lsort [glob -nocomplain rtl/$folder/*.sv]] {
    if {$file ni $rtl} {
      lappend rtl $file
    }
  }
}

set sources {}
foreach file $rtl {
  set name [file tail $file]
  if {[dict exists $replacements $name]} {
    set file [dict get $replacements $name]
    dict unset replacements $name
    puts "four-state: using $file"
  }
  lappend sources $file
}
if {[dict size $replacements] > 0} {
  fail "no RTL file to replace with [join [dict values $replacements]]"
}
lappend sources {*}[lsort [glob -nocomplain model/macros/*.v]] $icg_model tests/four_state/sjf_four_state_tb.sv

foreach file $sources {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# COMPILE
file mkdir $out_dir
set image $out_dir/sim.vvp
file delete -force $image
if {[catch {exec iverilog -g2012 -s sjf_four_state_tb -o $image {*}$sources > $out_dir/compile.log 2>@1}]} {
  puts [exec tail -20 $out_dir/compile.log]
  fail "iverilog could not build the design, see $out_dir/compile.log"
}

# SIMULATE
set start [clock milliseconds]
set status [catch {exec vvp -n $image > $out_dir/sim.log 2>@1}]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set log [open $out_dir/sim.log]
set text [read $log]
close $log
set verdict [lsearch -inline -regexp [split $text \n] {^FOUR-STATE (PASS|FAIL)}]
if {$verdict eq ""} {
  puts [exec tail -20 $out_dir/sim.log]
  fail "no verdict from the testbench, see $out_dir/sim.log"
}
puts $verdict
puts [format "four-state: simulation took %.1f s wall time" $seconds]

if {$status != 0 || ![string match "FOUR-STATE PASS*" $verdict]} {
  fail "see $out_dir/sim.log"
}
puts "four-state: PASS"
