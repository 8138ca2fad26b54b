# Check of the repair rounds' detailed route (flow/eco_route.tcl) on a
# three-cell layout (small.def, two routed nets), with the router replaced by
# a stand-in that stops as the router does on a pin without access point
# (DRT-1231). Run by make route-retry; prints one line per case and ends with
# PASS or FAIL.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def [file dirname [info script]]/small.def
set block [ord::get_db_block]
set failures 0
proc expect {case condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "route-retry $case: $text"
  } else {
    puts "route-retry $case: FAIL, not $text"
    incr ::failures
  }
}
proc routed {net} {
  expr {[[[ord::get_db_block] findNet $net] getWire] ne "NULL"}
}

# The repair round must source the retry ahead of its detailed route.
set stage [open flow/eco.tcl]
set text [read $stage]
close $stage
set sourced [string first "\nsource flow/eco_route.tcl" $text]
set routed_at [string first "\ndetailed_route " $text]
expect stage {$sourced >= 0 && $routed_at >= 0 && $sourced < $routed_at} \
  "flow/eco.tcl sources flow/eco_route.tcl ahead of its detailed route"

# A stand-in for the router: it stops on the pins listed in ::stops, one
# per call, then routes.
proc detailed_route {args} {
  incr ::calls
  if {[llength $::stops] > 0} {
    set ::stops [lassign $::stops pin]
    if {$pin eq "other"} {
      utl::error DRT 999 "stand-in failure of another kind"
    }
    utl::error DRT 1231 "Pin $pin does not have access point"
  }
}
source flow/eco_route.tcl
expect renamed {[llength [info commands eco_detailed_route_once]] == 1} "the router is wrapped"

# One stop: the named pin's net loses its wires, the other keeps them, and
# the route runs again.
set calls 0
set stops {u2/A}
set failed [catch {detailed_route -verbose 1} message]
expect once {!$failed && $calls == 2 && ![routed n1] && [routed n2]} \
  "one stop on u2/A routes twice, n1 taken off, n2 kept"

# Any other error ends the stage at once.
set calls 0
set stops {other}
set failed [catch {detailed_route -verbose 1} message]
expect other {$failed && $calls == 1 && [routed n2]} "another error ends the route after one call"

# More than eight stops end the stage.
set calls 0
set stops [lrepeat 20 u3/A]
set failed [catch {detailed_route -verbose 1} message]
expect endless {$failed && $calls == 9 && [string match "*FLW-0280*" $message]} \
  "nine stops end the route with FLW-0280"

if {$failures == 0} {
  puts "route-retry: PASS"
} else {
  puts "route-retry: FAIL ($failures cases)"
  exit 1
}
