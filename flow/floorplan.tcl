source flow/kit.tcl
set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
source flow/$design/settings.tcl
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

# NETLIST
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $corner_libs $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $build_dir/synth.v
link_design $design

# OUTLINE
# Core sizes are rounded to whole sites and rows, and the margin to the die
# holds the pins clear of the power straps.
set site_width 0.054
set row_height 0.270
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
utl::info FLW 20 [format "core %.3f x %.3f um, die %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height]

# TIES AND SCAN FLOPS
foreach {cell pin} [list $tie_low_cell L $tie_high_cell H] {
  set tie_lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $tie_lib/$cell/$pin
}

# The new ties sit on their loads, which are not placed yet, so they are left
# to global placement instead.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}
source flow/scan_flops.tcl

# MACROS AND PINS
proc ports {args} {
  set all {}
  # The database keeps bus bits escaped, and the pin commands want them plain.
  foreach port [[ord::get_db_block] getBTerms] {
    lappend all [string map {\\ ""} [$port getName]]
  }
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary [lsearch -all -inline -glob $all $pattern]]
    if {$matched eq ""} {
      utl::error FLW 21 "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}
source flow/$design/floorplan.tcl

# KEEP-OUTS AND TAPS
# Each macro gets a halo in the database, and the rows are cut back by the same
# amount, so no cell lands against a macro edge or its pins.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHECKS
# Macros must sit inside the core, clear of each other, with their signal pins
# on the routing tracks of their layer. The standard cells are judged by
# check_placement after detailed placement, since it rejects unplaced cells.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    utl::error FLW 22 "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 24 "$name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 25 "$name overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach pin [[$iterm getMTerm] getMPins] {
      set shape [lindex [$pin getGeometry] 0]
      set layer [$shape getTechLayer]
      set grid [$block findTrackGrid $layer]
      set pin_box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
        set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set tracks [$grid getGridX]
        set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
        utl::error FLW 23 "$name/[[$iterm getMTerm] getName] is off the [$layer getName] tracks"
      }
    }
  }
}

write_db $build_dir/floorplan.odb
