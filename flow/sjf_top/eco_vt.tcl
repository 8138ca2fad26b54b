# VT SWAPS ON THE TOP'S LAST SETUP PATHS
# The revision-2 slice's Vt stage (flow/eco_vt.tcl) on the top's repaired
# database, with a margin of 10 ps in place of its 5. After the first repair
# round the top read +1.6 ps at SS through the partitions' views and flat
# timing -3.0 ps, both on the path from the reorder partition to
# release_pipe[0][2] (run 27); the views read that path 4.6 ps better than
# flat timing. Each swap keeps its cell's footprint and pins, so the routing
# stands.
set top_vt_margin 10.0
proc hold_top_vt_margin {name element op} {
  set ::vt_margin $::top_vt_margin
}
trace add variable ::vt_margin write hold_top_vt_margin
source flow/eco_vt.tcl
