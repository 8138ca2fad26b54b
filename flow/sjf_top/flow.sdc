source constraints/sjf_top.func.sdc

# FANOUT
# Slew repair alone strings the 10,800 scan enables of the top into one chain
# of about 800 buffers (5.9 ns). A fanout limit makes repair build a tree.
set_max_fanout 24 [current_design]
