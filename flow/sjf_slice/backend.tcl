# CLOCK TREE
# Registers of the bank arbiter loop: the conflict queue windows, the arbiter
# and the bank port. Their skew is reported apart after the tree.
set loop_sinks {u_queue0.g_slot* u_queue0.window_valid* u_queue1.g_slot* u_queue1.window_valid*
  u_arbiter.* u_banks.*}

# REPAIR
set setup_margin_post_cts 10
set hold_margin 10

# GLOBAL ROUTE
# M4 to M6 are derated less than the platform's quarter, for the bank pins
# and the rows that cross the bank columns on M6.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10}
