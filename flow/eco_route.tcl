# DETAILED ROUTE OF A REPAIR ROUND
# Sourced by every repair round (flow/eco.tcl) ahead of its detailed route.
# On a routed database the router computes access points only for the pins
# of the nets it is given, and its search and repair can then tear up an
# untouched net beside a changed one whose pin has none: it stops with
# DRT-1231 (on the top of run 17, and in round 1 of the slice of this RTL on
# the scan enable pin of u_queue0.g_back.g_entry[3].value[157]). Each such
# stop takes the named pin's net off the routed layout, so that the next
# pass routes it whole with its pins' access points, and starts the detailed
# route again; more than eight stops end the stage. Any other error ends it
# at once.
rename detailed_route eco_detailed_route_once
proc detailed_route {args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_detailed_route_once {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    if {$attempt > 8} {
      utl::error FLW 280 "detailed route stopped $attempt times on pins without access points"
    }
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 281 "no instance for the pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 283 "no net on the pin $pin_name"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 282 "detailed route stopped on $pin_name without access point, net [$net getName] taken off to route again"
  }
}
