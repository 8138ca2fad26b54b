# SYNTHESIS
set clock_period 909
set black_boxes {}

# FLOORPLAN
set core_width 65.8
set core_height 65.8
set core_margin 1.08
set target_utilization 56.0
set macro_halo 2.0
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_spacing 3                         ;# tracks
set scan_enable_name scan_en
set record_master fakeregfile_64x64
set record_index_pattern {file[^0-9]*([0-9]+)}

# POWER GRID
set supply_pin_layer M7
# Over each 8.36 um record file the M5 straps are the only way down to its M4
# supply bars. At a 5.4 um pitch one VDD strap crossed each file, and the drop
# reached 3.28% at the files' pins (run 07): the pitch is halved.
set m5_strap {0.12 0.072 2.7 0.300}      ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 10.8 2.0}

# PLACEMENT
set place_density 0.60
set cell_padding 1

# REPAIR AND REPORTS
set setup_margin 0
set loop_pins {}
