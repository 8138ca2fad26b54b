# CLOCK TREE
# Registers of the bank arbiter loop: the conflict queue windows, the arbiter,
# the insert buffer and the bank port. Their skew is reported apart after the tree.
set loop_sinks {u_queue0.g_slot* u_queue0.window_valid* u_queue1.g_slot* u_queue1.window_valid*
  u_arbiter.* u_inserts.* u_banks.*}

# REPAIR
set setup_margin_post_cts 10
# Hold repaired to 10 ps ended at -4.3 ps at FF after extraction (run 05).
# A margin of 25 ps found 15,309 endpoints short after the tree, mostly scan
# shift paths, and stopped at the buffer limit after 8,902 buffers (run 09).
set hold_margin 10
# Slew and capacitance margins of the repair on global routes, in percent
# of the limits: extraction adds 3 to 5% to the estimated slews.
set slew_margin 10
set cap_margin 10
# No fanout limit in the slice: at 24, repair drove the arbiter loop's and the
# ring read word's fan-outs through chains of BUFx2, and the loop's reserve
# fell from 89.1 ps to -2.4 ps (run 09).

# GLOBAL ROUTE
# M4 to M6 are derated less than the platform's quarter, for the bank pins
# and the rows that cross the bank columns on M6.
set layer_adjustments {M2 0.25 M3 0.20 M4 0.10 M5 0.10 M6 0.10}
