# SYNTHESIS
set clock_period 909
set black_boxes {}
# The bank port's copy of the clearing state, one a bank.
set keep_registers [list {w:u_banks.g_bank*.clear_copy %ci1 t:$dff %i} 8]

# FLOORPLAN
set core_width 157.4
set core_height 220.4
set core_margin 1.08
set target_utilization 56.0
set macro_halo 2.0
set write_back_fence_width 4.0           ;# um, in front of each bank's data pins
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M6
set pin_layer_vertical M5
set pin_spacing 5                         ;# tracks
set scan_enable_name scan_en
set bank_master fakeram7_64x256
set keyset_master fakeram7_256x32
set bank_index_pattern {bank[^0-9]*([0-9]+)}
set keyset_index_pattern {(?:lane|keyset)[^0-9]*([0-9]+)}

# POWER GRID
set supply_pin_layer M7
# M5 at 5.4 um left 0.739% of static drop at the key-set copies against
# 0.5% (run 05); the reorder partition went from 3.28% to 1.49% when its M5
# pitch was halved.
set m5_strap {0.12 0.072 2.7 0.300}      ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.096 10.8 2.0}

# PLACEMENT
set place_density 0.60
set cell_padding 1

# REPAIR AND REPORTS
set setup_margin 0
set loop_pins {*u_banks*u_ram/ce_in}
