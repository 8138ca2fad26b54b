# OUTLINE DERIVATION
# The partitions are hardened at their own outlines (the views give the die of
# each, about 159.6 x 222.5 um for a slice and 68.0 x 68.0 um for the reorder
# partition). West to east the top holds a 10 um ingress strip, the four slices
# with 10 um channels between them for Q1 to Q3, a 10 um channel for Q4, the
# reorder partition and a 10 um egress strip:
#
#   10 + 4 x 159.6 + 4 x 10 + 68.0 + 10 = 766.3 um, plus 2 x 1.08 um of margin
#
# Up the core a 2 um south margin, the slice height and a 10 um north channel
# give 234.5 um, and the die is about 768 x 237 um (3.24:1). The reorder
# partition stands at the east end with its top edge level with the slices,
# directly under the north channel, so the drop tags come straight down into
# its north pins. Egress (EQ and the m_axis port register) and the ring
# output FIFO take the space below it.
#
# The top's own cells come to about 5,700 um2 after scan swap and repair
# (10,821 flops). Ingress and Q0 filled a 10 um west strip and spilled into
# the west end of the north channel, Q1 to Q3 fill their channels to about
# half, and the area below the reorder partition stays mostly empty.
#
# From run 17 the reorder partition sends its beats out of its south edge
# into the egress below it, so the row of partitions stands flush with the
# core's east edge and the west strip is 20 um wide (two 10 um strips, one
# at each end, up to run 15). The die is unchanged, and every channel
# between partitions stays at 10 um.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_centre [expr {$die_right / 2}]

# FIND PARTITIONS
set slices {}
set reorder {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "sjf_slice" && [regexp {([0-9]+)$} $name -> index]} {
    dict set slices $index $name
  } elseif {$master eq "sjf_reorder"} {
    lappend reorder $name
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3}} {
  utl::error FLW 70 "expected slices 0 to 3, found [dict keys $slices]"
}
if {[llength $reorder] != 1} {
  utl::error FLW 71 "expected one reorder partition, found [llength $reorder]"
}

# SLICE ROW
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$slice_left + $index * $slice_pitch}]
  place_macro -macro_name [dict get $slices $index] -location [list $x $partition_bottom] \
    -orientation R0 -exact
}

# REORDER PARTITION
place_macro -macro_name $reorder -location [list $reorder_left $reorder_bottom] \
  -orientation R0 -exact

# SOUTH MARGIN
# Below the slices the margin is a few rows high and 160 um long. The
# placer spread Q0 along it when the west strip filled, and the clock gates
# of those registers then stood 100 um from the strip (run 14b), so the rows
# there are cut at the slices' edges and keep only the strips and channels.
set slice_spans {}
dict for {index name} $slices {
  set box [[$block findInst $name] getBBox]
  lappend slice_spans [list [$box xMin] [$box xMax] [$box yMin]]
}
set slice_spans [lsort -integer -index 0 $slice_spans]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] > [lindex $slice_spans 0 2]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_y [$row_box yMin]
  set pieces {}
  set start [$row_box xMin]
  foreach span $slice_spans {
    lappend pieces [list $start [lindex $span 0]]
    set start [lindex $span 1]
  }
  lappend pieces [list $start [$row_box xMax]]
  set row_left [$row_box xMin]
  odb::dbRow_destroy $row
  set piece_index 0
  foreach piece $pieces {
    lassign $piece left right
    set left [expr {$row_left + int(ceil(double($left - $row_left) / $site_width)) * $site_width}]
    set sites [expr {($right - $left) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece_index $site $left $row_y $orient HORIZONTAL $sites $site_width
    }
    incr piece_index
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::info FLW 72 [format "%s at %.3f %.3f to %.3f %.3f" [$inst getName] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# PINS
# Ingress takes the west edge, row 0 of the beat above the slice scan pins
# and row 1 below them, so the port registers spread over the whole strip.
# Egress and the scan outputs leave east below the reorder partition, whose
# east edge is the core's. The ring enters at the north-west and leaves at
# the north-east, and the clocks, resets and test enables come down into the
# north channel near the middle, clk_core at the centre.
set edge_clear 4.0
set partition_middle [expr {$partition_bottom + $slice_height / 2}]
set band 6.0
set row_zero [ports s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser]
set row_one {}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend row_zero "s_axis_tdata\[$bit\]"
  lappend row_one "s_axis_tdata\[[expr {$bit + 160}]\]"
}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend row_zero "s_axis_tkeep\[$bit\]"
  lappend row_one "s_axis_tkeep\[[expr {$bit + 20}]\]"
}

set_io_pin_constraint -region left:[expr {$partition_middle + $band}]-[expr {$die_top - $edge_clear}] \
  -pin_names $row_zero -group -order
set_io_pin_constraint -region left:[expr {$partition_middle - $band}]-[expr {$partition_middle + $band}] \
  -pin_names [ports scan_in*] -group -order
set_io_pin_constraint -region left:$edge_clear-[expr {$partition_middle - $band}] \
  -pin_names $row_one -group -order

# The handshake pins stand at the north end of the egress pins, beside the
# egress queue's head under the reorder partition: from the south end,
# m_axis_tready ran 135 um north to the queue's enable logic and back south
# to the data registers' clock gates, and missed setup there by 9.1 ps
# (run 17).
set_io_pin_constraint -region right:$edge_clear-[expr {$reorder_bottom - $edge_clear}] \
  -pin_names [ports m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid m_axis_tready scan_out*] \
  -group -order

set ring_span 40.0
set_io_pin_constraint -region top:$edge_clear-[expr {$edge_clear + $ring_span}] \
  -pin_names [ports ring_in_valid ring_in_ready ring_in_data* scan_ring_in] -group -order
set_io_pin_constraint -region top:[expr {$die_right - $edge_clear - $ring_span}]-[expr {$die_right - $edge_clear}] \
  -pin_names [ports ring_out_valid ring_out_data* scan_ring_out] -group -order

set_io_pin_constraint -region top:[expr {$die_centre - 1}]-[expr {$die_centre + 1}] \
  -pin_names [ports clk_core]
set_io_pin_constraint -region top:[expr {$die_centre - 20}]-[expr {$die_centre - 2}] \
  -pin_names [ports rst_core_n rst_ring_n scan_en scan_mode] -group -order
set_io_pin_constraint -region top:[expr {$die_centre + 2}]-[expr {$die_centre + 20}] \
  -pin_names [ports clk_ring]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -min_distance_in_tracks
