# SYNTHESIS
set clock_period 909
set black_boxes {sjf_slice sjf_reorder}

# PARTITION VIEWS
# Synthesis keeps the partitions as black boxes. Only the layout stages read
# their views, and the top is timed through the slow ones.
proc view_size {lef_file} {
  set lef [open $lef_file]
  set text [read $lef]
  close $lef
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "no SIZE in $lef_file"
  }
  return [list $width $height]
}

# The make file exports PARTITION_VIEWS: final once every partition is routed.
set layout_stage [namespace exists ::ord]
set layout_suffix ""
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) eq "final"} {
  set layout_suffix _final
}
if {$layout_stage} {
  foreach partition $black_boxes {
    lappend macro_lefs build/$partition/views/$partition$layout_suffix.lef
    lappend macro_libs build/$partition/views/${partition}${layout_suffix}_slow.lib
  }
}

# FLOORPLAN
set core_margin 1.08
set channel_width 10.0                    ;# slice channels and Q4 channel
# The row of partitions stands flush with the core's east edge, and the west
# strip takes the 20 um that the west and east strips shared up to run 15.
# The reorder partition's beats leave from its south edge into the egress
# below it, so nothing needs the east strip, while the ingress, Q0, the ring
# input and the top node share the west strip's corner with slice 0 (run 15:
# the router took slice 0's ready nets and the ring word round that corner).
set edge_strips 20.0                      ;# west strip and east strip together
set north_channel 10.0
set south_margin 2.0
set macro_halo 1.0
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_spacing 8                         ;# tracks
set scan_enable_name scan_en
set site_width 0.054
set row_height 0.270

# Partition pins sit on the M5 tracks in x and the M6 tracks in y, so every
# partition origin is a whole number of those pitches from the die origin.
# Each step snaps down, which keeps every channel at 10 um or less.
set grid_x 0.048
set grid_y 0.064
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

if {$layout_stage} {
  lassign [view_size build/sjf_slice/views/sjf_slice$layout_suffix.lef] slice_width slice_height
  lassign [view_size build/sjf_reorder/views/sjf_reorder$layout_suffix.lef] reorder_width reorder_height
  set slice_pitch [snap_down [expr {$slice_width + $channel_width}] $grid_x]
  # The die of runs 08 to 15: 10 um strips at both ends.
  set core_width [snap_down [expr {[snap_down [expr {$core_margin + $edge_strips / 2}] $grid_x] \
    + 4 * $slice_pitch + $reorder_width + $edge_strips / 2 - $core_margin}] $site_width]
  set slice_left [snap_down [expr {$core_margin + $core_width - 4 * $slice_pitch - $reorder_width}] $grid_x]
  set reorder_left [expr {$slice_left + 4 * $slice_pitch}]
  set partition_bottom [snap_up [expr {$core_margin + $south_margin}] $grid_y]
  set partition_top [expr {$partition_bottom + $slice_height}]
  set reorder_bottom [snap_down [expr {$partition_top - $reorder_height}] $grid_y]
  set core_height [snap_down [expr {$partition_top + $north_channel - $core_margin}] $row_height]
}

# POWER GRID
set supply_pin_layer M9
set m5_strap {0.12 0.072 5.4 0.300}      ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 10.8 2.0}
# M8 and M9 carry nothing but supply. At a 10.8 um pitch the drop from the
# bumps reached 3.27% (VDD) and 4.40% (VSS) against the 2.5% share (run 08),
# most of it along M9, so both take twice the straps at the width that
# passed the layout checks.
set m8_strap {1.6 1.0 5.4 3.0}
set m9_strap {1.6 1.0 5.4 3.0}
set m8_resistance 8.4e-3                 ;# ohm per square, from the extraction rules
set m9_resistance 8.9e-3

# PLACEMENT
# The ingress and Q0 need about 1,400 um2 of cells after the tree, which
# the 2,220 um2 of a 10 um west strip could not hold (run 13b). At a target
# density of 0.60 the placer pushed a third of them into the north channel
# and the south margin (run 14b), so the top's target is higher than the
# partitions'.
set place_density 0.70
set cell_padding 1

# REPAIR AND REPORTS
set setup_margin 0
set loop_pins {}
