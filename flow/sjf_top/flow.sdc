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
