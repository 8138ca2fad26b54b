# CLOCK TREE
# The status array has 64 gated rows of twelve flops, placed together. With a
# BUFx16f at the root of each gated tree and double spacing on its root
# nets, 71 BUFx16f and 42 clock gates stood in 10 x 15 um, and the detailed
# route still had 1,093 markers there after eight iterations (run 06). With
# BUFx4 roots and no rule it routed clean, but two row flops saw 63.9 ps of
# clock slew at TT against 60 (run 07): the roots are BUFx8.
set loop_sinks {}
set cts_root_drive 8
set cts_apply_ndr none

# REPAIR
# Run 07 lost 25 ps from global route to the extracted layout, on the
# status rows' clock-gate enables: the margin after the tree covers that.
set setup_margin_post_cts 30
set hold_margin 10
# Slew and capacitance margins of the repair on global routes, in percent
# of the limits: extraction adds 3 to 5% to the estimated slews.
set slew_margin 10
set cap_margin 10
set max_fanout 24

# GLOBAL ROUTE
# The platform derates every layer by a quarter. That left overflow at the
# east face of the SRAMs, where pins, hold buffers and the rows that cross on
# M6 meet, while the upper layers were a third used.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10}
