# REPAIR STAGE OF THE TOP
# The partitions' repair stage (flow/eco.tcl) with one change to its
# detailed route. On the top of run 17 the router stopped in its second
# pass on a pin that it had found no access point for (DRT-1231, the scan
# enable pin of a Q3 flop whose net the repair had not touched): the router
# computes access points for the pins of the nets it is given, and its
# search and repair then tore up that untouched net beside a changed one.
# Each such stop takes the named pin's net off the routed layout, so that
# the next pass routes it whole with its pins' access points, and starts the
# detailed route again; more than eight stops end the stage.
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
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    utl::warn FLW 282 "detailed route stopped on $pin_name without access point, net [$net getName] taken off to route again"
  }
}

# The setup repair removes no buffer at the top. On the top with six-entry
# queues between the slices, its first buffer removal stopped round 1 with
# GRT-0013 (a net missing from the incremental global route when its
# buffer's two nets were merged), after the slew splits had placed 24
# buffers (run 26).
rename repair_timing eco_repair_timing_all_moves
proc repair_timing {args} {
  if {"-setup" in $args} {
    lappend args -skip_buffer_removal
  }
  eco_repair_timing_all_moves {*}$args
}
source flow/eco.tcl
