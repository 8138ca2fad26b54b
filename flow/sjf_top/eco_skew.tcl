# USEFUL SKEW AT CLOCK GATES
# The second repair round of the top. In run 17 the enables of the egress
# data registers' clock gate copies missed setup by 9.1 ps: m_axis_tready
# reaches them through the egress queue's head logic under the reorder
# partition, 60 to 100 um north of the copies, and each copy's clock leads
# its registers by the copy and its own tree, while those registers, the
# egress port registers, are clocked 30 ps before the mean of all port
# registers. Every clock gate whose enable has
# less than skew_margin of setup slack on the extracted layout, and misses
# by less than skew_limit, gets a delay buffer beside its clock pin, which
# moves the gate and its registers later together. The margin takes in the
# gates on the same enables that were just met, since a trial on run 17's
# top that delayed only the 14 failing ones left their neighbours on the
# same clock nets at -11.7 ps. The round's own setup and hold repair then
# covers the paths from and into the delayed registers.
set skew_margin 15.0                      ;# ps
set skew_limit 30.0                       ;# ps
set drive_slew 120.0                      ;# ps
set skew_buffer BUFx2_ASAP7_75t

proc round_changes {} {
  set skewed 0
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $cell -filter "name == ENA"]
    set slack [get_property $enable slack_max]
    if {$slack >= $::skew_margin || $slack <= -$::skew_limit} {
      continue
    }
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -buffer_cell ${::skew_buffer}_$::primary_vt -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin -location $location -buffer_name skew_$skewed
    utl::info FLW 285 [format "%s: enable at %.1f ps, clock delayed by skew_%d" \
      [get_full_name $cell] $slack $skewed]
    incr skewed
  }
  utl::info FLW 286 "$skewed clock gates delayed"

  # WEAK DRIVERS OF LONG NETS
  # The release pointer's bit 4 runs 500 um from the reorder partition to
  # its first pipeline register through BUFx3 and BUFx2 buffers with up to
  # 204 ps of slew on the extracted layout, under the slew limit. The first
  # round split one of those nets at its far pin, which left the long wire
  # as it was, and the setup repair, timing the changed net on its global
  # route, saw nothing (-55.0 ps, then -79.3 ps after a second split).
  # Every buffer whose net has more than drive_slew at a load on the
  # extracted layout is sized up to BUFx12f here.
  set sized 0
  foreach cell [get_cells -quiet -filter "ref_name =~ BUFx*"] {
    if {[string match BUFx12f* [get_property $cell ref_name]] || [string match BUFx16f* [get_property $cell ref_name]]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst <= $::drive_slew} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set vt [lindex [split [[$inst getMaster] getName] _] end]
    replace_cell $cell BUFx12f_ASAP7_75t_$vt
    incr sized
  }
  utl::info FLW 287 "$sized buffers on nets with over $::drive_slew ps of slew sized up"
}

source flow/sjf_top/round_changes.tcl
source flow/sjf_top/eco.tcl
