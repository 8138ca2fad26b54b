source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails follow the rows on M1 and M2, and straps on M5, M6 and M7 carry the
# supply down from the pins on the top supply layer. M7 holds no signal in the
# partition, so its straps stand as close as the record files need.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart, and the DRC deck wants 45 nm, so
# the M6 to M7 vias are spread to a 78 nm pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# RECORD FILE GRIDS
# The supply pins of a record file are M4 bars across its width, and the
# sign-off analysis draws the file's current from the middle of every bar.
# Each bar has 5 ohm a micron, so the M5 straps stand in a band centred on the
# file, 0.216 um wide for V4 bar vias across the whole strap (5.9 ohm for
# the default pair of cuts). M6 straps at half the core pitch carry the band
# to the M7 straps. The files are stacked 0.05 um apart, so the grids have no
# halo above and below, or the bars next to the other file lose their vias.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo 0 $macro_halo 0]

lassign $record_m5_band width spacing pitch pairs
set file_width [ord::dbu_to_microns [[[ord::get_db] findMaster $record_master] getWidth]]
set band_offset [expr {$file_width / 2 - ($pairs - 0.5) * $pitch / 2}]
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch \
  -offset $band_offset -number_of_straps $pairs
lassign $record_m6_strap width spacing pitch offset
add_pdn_stripe -grid macros -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# LANDINGS ON THE BARS
# pdngen draws the M4 of each bar via as the whole crossing, 0.216 um by the
# bar's 0.096 um. The kit ships the files without layout, so that piece stands
# alone in the GDS, and the deck allows no M4 piece under 0.481 um long whose
# height is an even multiple of 24 nm (M4.W.3: 888 such edges in run 17's
# partition, 180 markers where the top's drc sampled them). Each landing is
# drawn again with one row of bar cuts and an M4 of 0.072 um (three minimum
# widths) from the bar's lower edge, on the 24 nm grid and inside the bar,
# enclosing the cut by 12 nm above and 36 nm below.
proc redraw_bar_landings {block} {
  set m4 [[ord::get_db_tech] findLayer M4]
  set landing_height [ord::microns_to_dbu 0.072]
  set redrawn 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || ![string match via4_5_* [$via getName]]} {
          continue
        }
        set new_name [$via getName]_landing
        set new_via [$block findVia $new_name]
        if {$new_via eq "NULL"} {
          set new_via [odb::dbVia_create $block $new_name]
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            set x0 [$via_box xMin]
            set y0 [$via_box yMin]
            set x1 [$via_box xMax]
            set y1 [$via_box yMax]
            if {$layer eq $m4} {
              if {$y1 - $y0 <= $landing_height} {
                utl::error FLW 130 "[$via getName] has an M4 of [expr {$y1 - $y0}] dbu, expected a full bar"
              }
              set y1 [expr {$y0 + $landing_height}]
            }
            odb::dbBox_create $new_via $layer $x0 $y0 $x1 $y1
          }
        }
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $new_via $x $y $type
        incr redrawn
      }
    }
  }
  if {$redrawn == 0} {
    utl::error FLW 131 "no M4 to M5 via on the record files' bars was found"
  }
  utl::info FLW 132 "$redrawn landings on the record files' bars redrawn"
}
redraw_bar_landings [ord::get_db_block]

# CHECKS
# Every supply pin must be on its net, and each net must reach its pins
# without a floating piece.
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      utl::warn FLW 40 "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  utl::error FLW 41 "$unconnected supply pins are not connected"
}
check_power_grid -net VDD -error_file $build_dir/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build_dir/reports/pdn_vss.rpt

write_db $build_dir/pdn.odb
