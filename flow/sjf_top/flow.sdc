source constraints/sjf_top.func.sdc

# FANOUT
# Slew repair alone strings the 10,800 scan enables of the top into one chain
# of about 800 buffers (5.9 ns). A fanout limit makes repair build a tree.
set_max_fanout 24 [current_design]

# SLEW
# The partitions' timing views give their input pins no slew limit, so repair
# left one BUFx5 driving 125 fF of wire into slice 0's ring word, with 3.0 ns
# at the pins (run 08). Sign-off holds every pin to the library's 320 ps.
set_max_transition 320 [current_design]

# PARTITION INPUTS
# The views' setup and hold arcs are single numbers written without the
# partition's own 5% derate, and the top's derate does not reach timing
# checks, so paths into a partition read up to 20 ps better in setup and
# 19 ps better in hold than flat timing of the run-08 top. The flow keeps
# that much more uncertainty at the partitions' clock pins.
set_clock_uncertainty -setup 45 [get_pins {u_slice*/clk u_reorder/clk}]
set_clock_uncertainty -hold 28 [get_pins {u_slice*/clk u_reorder/clk}]
