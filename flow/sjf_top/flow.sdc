source constraints/sjf_top.func.sdc

# ASYNCHRONOUS RESETS
# The reset pins are bounded by set_max_delay but have no clock, so
# check_setup counts their synchronizer inputs as unconstrained. A clock on
# the pins settles that, and the bound and the hold false path still decide
# their paths.
set_input_delay 0 -clock clk_core [get_ports {rst_core_n rst_ring_n}]
