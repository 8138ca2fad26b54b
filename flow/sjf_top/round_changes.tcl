# CHANGES AT THE FIRST LEGALIZATION OF A REPAIR ROUND
# The top's second and third repair rounds (flow/sjf_top/eco_skew.tcl and
# flow/sjf_top/eco_clock.tcl) make their own changes, the procedure
# round_changes that each defines, on the extracted layout: at the first
# legalization of the round, ahead of its slew splits, before any net is
# timed on a global route again. The round (flow/sjf_top/eco.tcl) follows.
rename detailed_placement eco_detailed_placement
set round_changes_done 0
proc detailed_placement {args} {
  if {!$::round_changes_done} {
    set ::round_changes_done 1
    eco_detailed_placement {*}$args
    round_changes
  }
  eco_detailed_placement {*}$args
}
