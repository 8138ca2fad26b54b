# OUTLINE DERIVATION
# The plan took 18,000 cells at 0.15 um2 (2,700 um2) and gave about 80 x 80 um.
# The synthesis gave 10,611 cells and 1,431 flops, and placement held
# 1,468 um2 of standard cells after scan swap and repair, plus 18 um2 of taps.
# The four record files are 8.36 x 28 um each (936 um2). At 56% the core needs
# (1,486 + 936) / 0.56 = 4,325 um2, which is 65.8 x 65.8 um.
#
# The files form a 2 x 2 group on the west side: a column flush with the west
# core edge and a second column 14 um east of it, both 56 um tall and centred
# on the edge with 4.9 um to spare above and below. All pins lie on the
# master's west edge in R0. The west column is mirrored (MY) and the east
# column keeps R0, so both face the logic channel between them, whose rows
# (10 um wide inside the halos) take the writers and the read registers. The
# upper row is also flipped top to bottom (R180 and MX) so its control pins
# face mid-height like the lower row's.
#
# Run 04 had the east column facing east as well, with a 4 um channel and no
# rows: every wire of the west column then crossed the east column on M6
# together with the 470 input pins (about 16 nets a micron against 11 tracks),
# global route overflowed over the east column and detailed route stopped at
# 3,049 markers. Facing the channel, only the read data and the release
# controls cross the east column.
#
# Lane 0 writes files 0 and 2 and enters on the upper half of the west edge,
# so those two take the upper row. Files 0 and 1 sit in the east column,
# nearest the release logic.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# FIND MACROS
set files {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $record_master && [regexp $record_index_pattern $name -> index]} {
    dict set files $index $name
  }
}
if {[lsort -integer [dict keys $files]] ne {0 1 2 3}} {
  utl::error FLW 32 "expected record files 0 to 3, found [dict keys $files]"
}

# RECORD GROUP
# place_macro nudges each file onto the M4 tracks, by a different amount when
# flipped, so the upper row is stacked one M4 pitch above the lower one.
set master [[ord::get_db] findMaster $record_master]
set file_width [ord::dbu_to_microns [$master getWidth]]
set file_height [ord::dbu_to_microns [$master getHeight]]
set channel 14.0
set track_gap 0.048
set west_left $core_left
set east_left [expr {$core_left + $file_width + $channel}]
set lower_bottom [expr {$core_middle - $file_height - $track_gap / 2}]

place_macro -macro_name [dict get $files 1] -location [list $east_left $lower_bottom] -orientation R0
place_macro -macro_name [dict get $files 3] -location [list $west_left $lower_bottom] -orientation MY
set lower_top [expr {max([[[$block findInst [dict get $files 1]] getBBox] yMax],
  [[[$block findInst [dict get $files 3]] getBBox] yMax])}]
set upper_bottom [expr {[ord::dbu_to_microns $lower_top] + $track_gap}]
place_macro -macro_name [dict get $files 0] -location [list $east_left $upper_bottom] -orientation MX
place_macro -macro_name [dict get $files 2] -location [list $west_left $upper_bottom] -orientation R180

# PINS
# Survivors and the ring enter on the west edge over the record group, lane 0
# on the upper half. Drop tags from all four slices come down from the north
# channel at its west end, and the release pointer and ring go back out north.
# Beats and the scan chains leave south, east of the record group, into the
# top's egress below the partition. Leaving east (up to run 15) they needed a
# 10 um strip between the partition and the die's east edge, which the top
# now gives to its west strip instead.
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_middle [expr {$die_top / 2}]
set die_centre [expr {$die_right / 2}]
set edge_clear 2.0
set band 7.0

set_io_pin_constraint -region left:[expr {$die_middle + $band}]-[expr {$die_top - $edge_clear}] \
  -pin_names [ports in0_valid in0_ready in0_row*] -group -order
set_io_pin_constraint -region left:[expr {$die_middle - $band}]-[expr {$die_middle + $band}] \
  -pin_names [ports ring_in_valid ring_in_data* scan_in*] -group -order
set_io_pin_constraint -region left:$edge_clear-[expr {$die_middle - $band}] \
  -pin_names [ports in1_valid in1_ready in1_row*] -group -order

set_io_pin_constraint -region top:$edge_clear-[expr {$die_centre - 6}] \
  -pin_names [ports drop_valid* drop_tag*] -group -order
set_io_pin_constraint -region top:[expr {$die_centre - 6}]-[expr {$die_centre + 6}] \
  -pin_names [ports rst_n scan_en clk release_ptr*] -group -order
set_io_pin_constraint -region top:[expr {$die_centre + 6}]-[expr {$die_right - $edge_clear}] \
  -pin_names [ports ring_out_valid ring_out_data*] -group -order

set group_right [expr {$east_left + $file_width + $macro_halo}]
set_io_pin_constraint -region bottom:[expr {$group_right + $edge_clear}]-[expr {$die_right - $edge_clear}] \
  -pin_names [ports beat_valid beat_space beat_last beat_keep* beat_data* scan_out*] -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -min_distance_in_tracks
