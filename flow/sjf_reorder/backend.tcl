# CLOCK TREE
set loop_sinks {}

# REPAIR
set setup_margin_post_cts 10
set hold_margin 10

# GLOBAL ROUTE
# The platform derates every layer by a quarter. That left overflow at the
# east face of the SRAMs, where pins, hold buffers and the rows that cross on
# M6 meet, while the upper layers were a third used.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10}
