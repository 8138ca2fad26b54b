# OUTLINE DERIVATION
# The plan took 22,000 cells at 0.19 um2 (4,180 um2) and gave 149 x 208 um. The
# first synthesis gave 36,468 cells and 9,551 flops, and the first placement on
# that outline held 6,177 um2 of standard cells after scan swap and repair, plus
# 95 um2 of taps. The macros are fixed: eight banks of 33.25 x 46.8 um
# (12,449 um2) and two key-set copies of 8.36 x 42 um (702 um2). At 56% the
# core needs (6,272 + 13,151) / 0.56 = 34,680 um2, which is 157.4 x 220.4 um at
# 1:1.4.
#
# Across the core the bank columns take 2 x 33.25 = 66.5 um at the west and
# east edges, leaving 90.9 um in the middle for both lanes, the arbiter and the
# key-set copies. Up the core four banks take 187.2 um of the 220.4 um. The
# spare 33.2 um stands between the second and third bank of each column, and
# the outer banks are flush with the north and south core edges. The gap keeps
# the middle banks' control pins and the second banks' write-data pins apart,
# where the write-back gates of both lanes meet them; with the spare split
# above and below the columns, that band at mid-height held twice the pin
# density of the rest of the slice and did not route.
#
# The fakeram pins all lie on the west edge in R0, with addr, we, ce and clk
# 39.0 to 46.6 um above the bottom. The west column is mirrored to face east
# (MY), the east column keeps R0, and the upper two banks of each column are
# flipped top to bottom (R180 and MX), so every control pin faces mid-height.
# The farthest one is then 45.5 um across and 54.6 um up from the core centre,
# about 100 um of routing.
#
# The key-set copies stand in the middle of the centre column, flush with the
# north edge for lane 0 (MX, control pins down) and the south edge for lane 1
# (R0, control pins up), so they leave the mid-height band to the arbiter.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2}]

# FIND MACROS
set banks {}
set keysets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $bank_master && [regexp $bank_index_pattern $name -> index]} {
    dict set banks $index $name
  } elseif {$master eq $keyset_master && [regexp $keyset_index_pattern $name -> index]} {
    dict set keysets $index $name
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 30 "expected banks 0 to 7, found [dict keys $banks]"
}
if {[lsort -integer [dict keys $keysets]] ne {0 1}} {
  utl::error FLW 31 "expected key-set copies 0 and 1, found [dict keys $keysets]"
}

# BANK COLUMNS
# place_macro nudges each macro onto the M4 tracks, by a different amount when
# flipped, so each bank is stacked one M4 pitch above the one below it.
set bank_master_db [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$bank_master_db getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master_db getHeight]]
set track_gap 0.048
set column_height [expr {4 * $bank_height + 3 * $track_gap}]
set middle_gap [expr {$core_top - $core_bottom - $column_height - 2 * $track_gap}]
set y [expr {$core_bottom + $track_gap}]
set east_left [expr {$core_right - $bank_width}]

for {set slot 0} {$slot < 4} {incr slot} {
  set upper [expr {$slot >= 2}]
  set west [dict get $banks $slot]
  set east [dict get $banks [expr {$slot + 4}]]
  place_macro -macro_name $west -location [list $core_left $y] \
    -orientation [expr {$upper ? "R180" : "MY"}]
  place_macro -macro_name $east -location [list $east_left $y] \
    -orientation [expr {$upper ? "MX" : "R0"}]
  set top [expr {max([[[$block findInst $west] getBBox] yMax], [[[$block findInst $east] getBBox] yMax])}]
  set y [expr {[ord::dbu_to_microns $top] + $track_gap + ($slot == 1 ? $middle_gap : 0)}]
}

# KEY-SET COPIES
set keyset_master_db [[ord::get_db] findMaster $keyset_master]
set keyset_width [ord::dbu_to_microns [$keyset_master_db getWidth]]
set keyset_height [ord::dbu_to_microns [$keyset_master_db getHeight]]
set keyset_left [expr {($core_left + $core_right - $keyset_width) / 2}]
set keyset_left [expr {$core_left + round(($keyset_left - $core_left) / 0.054) * 0.054}]
place_macro -macro_name [dict get $keysets 0] \
  -location [list $keyset_left [expr {$core_top - $keyset_height}]] -orientation MX
place_macro -macro_name [dict get $keysets 1] \
  -location [list $keyset_left $core_bottom] -orientation R0

# WRITE-BACK FENCES
# Each bank's 256 write-data pins are driven by the AND-OR gates that merge an
# insert into the block read from the same bank's read-data pins. Left free,
# global placement put them 27 to 80 um from their bank, near the lanes' read
# muxes at mid-height, so that 2,048 write-data wires crossed the centre
# column back to the banks and the detailed route did not converge there. An
# exclusive fence in front of each bank's data pins, the macro halo away,
# holds its write-data drivers beside both pin groups. Only those gates
# belong to the fences; buffers that repair adds stay outside them.
set fence_grid 0.054
foreach index [lsort -integer [dict keys $banks]] {
  set inst [$block findInst [dict get $banks $index]]
  set drivers {}
  set pin_low {}
  set pin_high {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {wd_in*} $pin] && ![string match {rd_out*} $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
    if {![string match {wd_in*} $pin]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 32 "[$inst getName]/$pin is not connected"
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [$other getInst] ne $inst} {
        lappend drivers [$other getInst]
      }
    }
  }
  set drivers [lsort -unique $drivers]
  if {[llength $drivers] != 256} {
    utl::error FLW 33 "[$inst getName] has [llength $drivers] write-data drivers, expected 256"
  }
  set bank_box [$inst getBBox]
  if {$index < 4} {
    set left [expr {[ord::dbu_to_microns [$bank_box xMax]] + $macro_halo}]
    set left [expr {$core_left + ceil(($left - $core_left) / $fence_grid) * $fence_grid}]
    set right [expr {$left + $write_back_fence_width}]
  } else {
    set right [expr {[ord::dbu_to_microns [$bank_box xMin]] - $macro_halo}]
    set right [expr {$core_left + floor(($right - $core_left) / $fence_grid) * $fence_grid}]
    set left [expr {$right - $write_back_fence_width}]
  }
  set name "write_back_fence_$index"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] $pin_low [ord::microns_to_dbu $right] $pin_high
  set group [odb::dbGroup_create $region $name]
  foreach driver $drivers {
    $group addInst $driver
  }
  utl::info FLW 34 [format "%s: %d write-data drivers fenced in %.2f to %.2f um across, %.2f to %.2f um up" \
    $name [llength $drivers] $left $right [ord::dbu_to_microns $pin_low] [ord::dbu_to_microns $pin_high]]
}

# PINS
# Rows enter on the west edge and leave on the east edge, each lane on its own
# half, with the ring and scan ports between them. Both edges use M6, which
# crosses the bank columns. Drop tags, clock, reset and scan enable leave north.
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_middle [expr {$die_top / 2}]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_centre [expr {$die_right / 2}]
set edge_clear 4.0
set band 10.0

set_io_pin_constraint -region left:[expr {$die_middle + $band}]-[expr {$die_top - $edge_clear}] \
  -pin_names [ports in0_valid in0_ready in0_row*] -group -order
set_io_pin_constraint -region left:[expr {$die_middle - $band}]-[expr {$die_middle + $band}] \
  -pin_names [ports ring_in_valid ring_in_data* scan_in*] -group -order
set_io_pin_constraint -region left:$edge_clear-[expr {$die_middle - $band}] \
  -pin_names [ports in1_valid in1_ready in1_row*] -group -order

set_io_pin_constraint -region right:[expr {$die_middle + $band}]-[expr {$die_top - $edge_clear}] \
  -pin_names [ports out0_valid out0_space out0_row*] -group -order
set_io_pin_constraint -region right:[expr {$die_middle - $band}]-[expr {$die_middle + $band}] \
  -pin_names [ports ring_out_valid ring_out_data* scan_out*] -group -order
set_io_pin_constraint -region right:$edge_clear-[expr {$die_middle - $band}] \
  -pin_names [ports out1_valid out1_space out1_row*] -group -order

set_io_pin_constraint -region top:[expr {$die_centre - 1}]-[expr {$die_centre + 1}] \
  -pin_names [ports clk]
set_io_pin_constraint -region top:[expr {$die_centre - 20}]-[expr {$die_centre - 2}] \
  -pin_names [ports rst_n scan_en] -group -order
set_io_pin_constraint -region top:[expr {$die_centre + 2}]-[expr {$die_centre + 30}] \
  -pin_names [ports drop0_valid drop0_tag* drop1_valid drop1_tag*] -group -order

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_spacing -min_distance_in_tracks
