# REPAIR STAGE OF THE TOP
# The partitions' repair stage (flow/eco.tcl), whose detailed route is
# retried on pins without access points (flow/eco_route.tcl), with the
# changes below.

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
# SLEW SPLITS AT THE PINS
# The repair stage places a split buffer at the middle of its load pins'
# cells. A partition's pin lies on the partition's edge, up to 110 um from
# its middle: in round 1 of run 26 the buffers of u_slice0's in1_row pins
# went to the slice's middle, the legalizer put them on the east edge at
# y = 114 um, 10 to 113 um from their pins, and the design repair buffered
# the detours. The round ended at -117.8 ps from -58.1 ps. Here a split
# buffer goes to the middle of its load pins themselves.
rename insert_buffer eco_insert_buffer_at_location
proc insert_buffer {args} {
  set location_at [lsearch -exact $args -location]
  set pins_at [lsearch -exact $args -load_pins]
  if {$location_at >= 0 && $pins_at >= 0} {
    set xs {}
    set ys {}
    foreach pin [lindex $args [expr {$pins_at + 1}]] {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      if {!$found} {
        utl::error FLW 288 "no place for the pin [get_full_name $pin]"
      }
      lappend xs $x
      lappend ys $y
    }
    lset args [expr {$location_at + 1}] \
      [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
        [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  }
  eco_insert_buffer_at_location {*}$args
}

# ROUTED CELLS HELD IN PLACE
# The resizer legalizes each cell that it adds among the cells it may move.
# In the west strip, which the ingress and Q0 overfill, round 1 of run 26
# moved 1,084 routed cells by up to eight rows to make room for 96 new
# ones; 2,318 nets were routed again and the detailed route stopped at 110
# markers, most of them on M3 in that strip. From the round's first
# legalization on, every placed cell is locked, so that a new cell takes a
# free site; at the last legalization the cells that the repair resized are
# freed to move, and afterwards every held cell is placed again.
rename detailed_placement eco_detailed_placement_unheld
set eco_held {}
proc detailed_placement {args} {
  if {[dict size $::eco_held] == 0} {
    eco_detailed_placement_unheld {*}$args
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set ::eco_held $inst [[$inst getMaster] getName]
        $inst setPlacementStatus LOCKED
      }
    }
    utl::info FLW 289 "[dict size $::eco_held] placed cells held for the repair"
    return
  }
  set freed 0
  dict for {inst master} $::eco_held {
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  utl::info FLW 290 "$freed resized cells freed for the last legalization"
  eco_detailed_placement_unheld {*}$args
  dict for {inst master} $::eco_held {
    $inst setPlacementStatus PLACED
  }
  set ::eco_held {}
}
source flow/eco.tcl
