# SCAN
set chain_count 8
set sync_first_stage {*sync*.meta*}
set partition_order {u_slice0 u_slice1 u_slice2 u_slice3 u_reorder}

# CLOCK TREE
# The trunk runs along the middle of the north channel. Pad stages are sized
# at the slow corner, one buffer a stage.
set cts_buffers [lmap drive {4 8 12f} {format BUFx%s_ASAP7_75t_%s $drive $primary_vt}]
set cts_root_buffer BUFx16f_ASAP7_75t_$primary_vt
# The ring clock's leaves (cts.tcl): at most this many sinks within this
# width in um, and buffers at most this many um apart on the way to them.
set ring_cluster_size 8
set ring_cluster_diameter 30
set ring_buffer_distance 40
set trunk_buffer BUFx16f_ASAP7_75t_$primary_vt
set tap_buffer BUFx12f_ASAP7_75t_$primary_vt
set pad_buffer BUFx4_ASAP7_75t_$primary_vt
set gate_register_limit 48                ;# registers on one clock gate copy
set pad_stage_guess 18.0                  ;# ps, replaced by the measured stage delay
# With the routed partitions of run 09, the first round asked 25 stages of
# the west strip's group against a limit of 24.
set pad_stage_limit 32

# LEGALIZATION
# The ingress and Q0 overfill the 10 um west strip. With the routed
# partitions' views, legalization after the tree found no site for four
# ingress cells within the default reach of 500 sites and 100 rows (run 09),
# so the top's legalization after the tree may move a cell up to 100 um.
set legalize_args {-max_displacement {100 100}}

# REPAIR
set setup_margin_post_cts 10
set hold_margin 10
# Slew and capacitance margins of the repair on global routes, in percent
# of the limits: extraction adds 3 to 5% to the estimated slews.
set slew_margin 10
set cap_margin 10

# GLOBAL ROUTE
# The partitions block M1 to M7, so every top signal runs in the strips and
# channels. With M7 derated by a quarter, the channels overflowed on M7 after
# repair, and it is derated like M4 to M6.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
set route_top_layer M7

# DETAILED ROUTE
# Run 06 stopped in the first iteration at 10,526 markers, 30 minutes an
# iteration on four threads. Twelve iterations bound the stage to a few hours.
set route_last_iteration 12
set route_bottom_layer M2
