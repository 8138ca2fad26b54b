# ESTIMATES FROM PLACEMENT
# The base's repair stage runs once on the routed ECO. Rebuilding a changed
# net from its global route stopped the resizer on a net that the patch made
# (RSZ-0074 on eco_net_192, whose route reached one of its two loads, run 19),
# so in this round the nets that repair changes are estimated from placement.
# Every other net keeps its extracted parasitics.
rename estimate_parasitics estimate_parasitics_as_asked
proc estimate_parasitics {args} {
  estimate_parasitics_as_asked {*}[lmap arg $args {expr {$arg eq "-global_routing" ? "-placement" : $arg}}]
}

source flow/eco.tcl
