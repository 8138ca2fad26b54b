# CLOCK LEAVES AND EARLY PORT REGISTERS
# The third repair round of the top, for the two clock classes that sign-off
# still failed on run 18's second round.
# - Slew: 15 clock pins over 60 ps at TT, up to 83.7 ps, on a leaf of the
#   free registers of the slice 1 to 2 channel whose driver stands 78 um
#   south of its north channel registers (top_rst_n, the channel 2 lane 1
#   queue's control flops). Registers whose clock pin has more than
#   leaf_slew at SS on the extracted layout get a buffer at their centre,
#   one for each leaf net.
# - Port skew: 19 of 535 port registers over 45.45 ps from the mean at SS,
#   the egress port registers up to 48.1 ps early. Port registers clocked
#   more than port_early before the mean of every register get a delay
#   buffer ahead of their clock pins, one for each leaf net.
# The round's own setup and hold repair then covers the paths from and into
# the changed registers.
set leaf_slew 70.0                        ;# ps, at SS
set port_early 30.0                       ;# ps, at SS
set leaf_buffer BUFx8_ASAP7_75t
set delay_buffer BUFx2_ASAP7_75t

proc group_by_leaf {pins} {
  set groups {}
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    dict lappend groups [get_full_name $net] $pin
  }
  return $groups
}

proc buffer_groups {groups master prefix} {
  set count 0
  dict for {name pins} $groups {
    set net [get_nets -of_objects [lindex $pins 0]]
    set xs {}
    set ys {}
    foreach pin $pins {
      set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
      [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
    insert_buffer -buffer_cell ${master}_$::primary_vt -net $net -load_pins $pins \
      -location $location -buffer_name ${prefix}_$count
    incr count
  }
  return $count
}

proc round_changes {} {
  set registers [all_registers -clock_pins -clock clk_core]

  # SLOW LEAVES
  set slow {}
  foreach pin $registers {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $::leaf_slew} {
      lappend slow $pin
    }
  }
  set count [buffer_groups [group_by_leaf $slow] $::leaf_buffer leaf_split]
  utl::info FLW 290 "[llength $slow] register clock pins over $::leaf_slew ps of slew behind $count buffers"

  # EARLY PORT REGISTERS
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [sta::time_sta_ui [dict get $means slow]]
  set port_cells {}
  foreach path [find_timing_paths -from [get_ports {s_axis_* m_axis_tready}] -path_delay max \
      -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}] \
      -path_delay max -group_path_count 5000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
  utl::info FLW 292 "[dict size $port_cells] port registers"
  set early {}
  foreach {pin corners} $pins {
    if {![dict exists $port_cells [get_full_name [$pin instance]]]} {
      continue
    }
    if {[sta::time_sta_ui [dict get $corners slow]] < $mean - $::port_early} {
      lappend early $pin
    }
  }
  set count [buffer_groups [group_by_leaf $early] $::delay_buffer port_delay]
  utl::info FLW 291 [format "%d port registers over %.1f ps before the mean of %.1f ps behind %d delay buffers" \
    [llength $early] $::port_early $mean $count]
}

source flow/sjf_top/round_changes.tcl
source flow/sjf_top/eco.tcl
