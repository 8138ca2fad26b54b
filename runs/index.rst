Runs
====

One row per run that decided something. Slack is at the slow corner with 5%
OCV. Figures before routing are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - 01
     - 6b045c2
     - model, RTL
     - bench
     -
     -
     -
     -
     -
     -
     - throughput 1333 then 1830 rows per 1000 cycles (skid buffer)
   * - 02
     - 49da3f4
     - all
     - synthesis
     -
     -
     -
     -
     -
     - 37,044 / 10,611 / 24,813 cells
     - cell counts, CQ_DEPTH
   * - 03
     - 49da3f4
     - sjf_slice
     - detailed placement
     - +7.3
     - 0
     - not run
     - not run
     - not run
     - 34,691 um2 core, 56%
     - placement
   * - 03
     - 49da3f4
     - sjf_reorder
     - detailed placement
     - +42.7
     - 0
     - not run
     - not run
     - not run
     - 4,330 um2 core, 56%
     - placement
   * - 03
     - 49da3f4
     - sjf_top
     - detailed placement
     - +5.2
     - 0
     - not run
     - not run
     - not run
     - 181,674 um2 die
     - placement
   * - 04
     - f37396f
     - sjf_slice
     - global route (detailed route running)
     - +14.3
     - 0
     - +17.8 slow, +9.9 fast
     - 0
     - 4,932 after 2 iterations
     - 34,691 um2 core
     - back end
   * - 04
     - f37396f
     - sjf_reorder
     - global route (detailed route running)
     - +15.8
     - 0
     - +23.8 slow, +10.0 fast
     - overflow next to the register files
     - 5,835 after 2 iterations
     - 4,330 um2 core
     - back end
   * - 04
     - f37396f
     - sjf_top
     - global route on placed views
     - not judged
     -
     - not judged
     - 0
     - not routed
     - 181,674 um2 die
     - back end
   * - 05
     - f37396f and fixes
     - sjf_slice
     - signoff run (SIGNOFF FAIL)
     - -39.9
     - -120.2
     - -4.3 fast
     - 0
     - 0 router markers, drc passed
     - 45,197 cells, 58.5%
     - slice sign-off
   * - 06
     - 121c407
     - sjf_slice
     - signoff run with ``--record`` (SIGNOFF FAIL)
     - -39.9
     - -120.2
     - -4.3 fast
     - 0
     - 0 router markers, drc passed
     - 45,197 cells, 58.5%
     - first full pass
   * - 06
     - 121c407
     - sjf_reorder
     - detailed route, iteration 8 (running)
     - +14.0 at global route
     - 0
     - +23.5 slow, +10.1 fast at global route
     - 0
     - 1,093 after eight iterations
     - 4,330 um2 core, 62% after the tree
     - first full pass
   * - 06
     - 121c407
     - sjf_top
     - global route (detailed route stopped in its first iteration)
     - -337.9 at global route
     - -4,629.5
     - -107.5 slow, -125.9 fast
     - 0 after repair (1,356 at the first pass)
     - 10,526 at 80% of the first iteration
     - 181,696 um2 die
     - first full pass
   * - 07
     - 25882aa
     - sjf_reorder
     - signoff run with ``--record`` (SIGNOFF FAIL: ir, slack, electrical)
     - -2.7
     - -2.7
     - +8.0 fast
     - 0
     - 0 router markers, drc passed
     - 10,607 synthesized cells, 4,626 um2 die
     - reorder routed, clock hotspot
   * - 07
     - 25882aa
     - sjf_top
     - signoff run with ``--record`` (SIGNOFF FAIL)
     - -808.2
     - -561,043 at finish
     - -775.8 slow, -732.5 fast
     - 0
     - 0 router markers
     - 181,696 um2 die, 85% of the top's free area
     - first top GDS, clock-gate taps
   * - 08
     - 64674c1
     - sjf_top
     - routed; signoff run without drc, mutants, bench, coverage (PARTIAL)
     - -611.8
     - -4,980 at finish
     - -25.6 slow, -64.3 fast
     - 0
     - 0 router markers
     - 181,696 um2 die
     - clock gates held, long clock wires buffered
   * - 09
     - 7bc772a
     - sjf_reorder
     - signoff run with ``--record`` (SIGNOFF OPEN: ir, slack)
     - -5.5
     - -13.7
     - +8.7 fast
     - 0
     - 0 router markers, drc passed
     - 12,553 cells, 4,626 um2 die
     - repair margins and fanout limit: slew passes
   * - 09
     - 7bc772a
     - sjf_slice
     - signoff run with ``--record`` (slack, electrical open)
     - -34.2
     - -1,080.9 at finish
     - +2.6 fast
     - 0
     - 0 router markers, drc passed
     - 46,241 cells, 58.7%
     - clear per bank: path gone, IR passes; fanout limit cost the loop reserve (-2.4)
   * - 09
     - d7cf3b0
     - sjf_top
     - first global route (stopped, overflow)
     - -141.0 after the tree
     -
     - +10.0 slow, +9.7 fast after the tree
     - not converged after three rounds
     -
     - 25,829 cells, 85%
     - pads stacked in the north channel (730 stages)
   * - 10
     - cc204b4
     - sjf_slice
     - signoff run with ``--record`` (slack, electrical open)
     - -31.2
     - -60.5 at finish
     - +1.3 fast
     - 0
     - 0 router markers
     - 45,040 cells, 58.5%
     - no fanout limit: loop reserve 46.2 ps, slew on 131 pins
   * - 11
     - 986b4c2
     - sjf_reorder
     - routed with the fanout limit; ECO stopped (RSZ-0074)
     - -3.1 extracted
     - -5.8
     - +8.8 fast
     - 0
     - 0 router markers
     - 61%
     - own grid over the record files; margin 40 ps
   * - 11b, 11c
     - 8dde438
     - sjf_reorder
     - signoff run (SIGNOFF PASS; 11b with ``--record``)
     - +39.9
     - 0
     - +10.0 fast
     - 0
     - 0 router markers, drc passed
     - 12,543 cells, 4,626 um2 die
     - no fanout limit, ECO stage; IR 0.26 / 0.29%
   * - 12a
     - 2b4169a
     - sjf_slice
     - repair stage on the routed slice, one round; signoff run (slack, electrical open)
     - +3.1
     - 0
     - -7.1 fast (1 endpoint)
     - 0
     - 0 router markers, drc passed
     - 59%
     - extraction in its own session; slew pins 131 to 39, setup -31.2 to +3.1
   * - 12b
     - 8dde438
     - sjf_slice
     - repair stage, round 1 with slew splits (trial, then taken as round 1)
     - -27.0
     - -37.1
     - -4.9 fast
     - 0
     - 0 router markers
     -
     - 145 slew pins behind 7 buffers; 2 pins left; the hash path back at -27.0
   * - 13a to 13c
     - 2b4169a
     - sjf_top
     - trials to global route in a second checkout
     - -107.0 to -211.4 after the tree
     -
     - +6.8 to +16.4 after the tree
     - 0 after 39 to 47 extra iterations
     -
     -
     - regional tree: 73 to 145 pad stages against 730, latest 574 to 705 ps
   * - 14
     - 2b4169a
     - sjf_top
     - global route
     - -211.7
     - -1,224.6
     - +6.4 slow, -31.7 fast
     - 0 after 39 extra iterations
     -
     - 85%
     - latest latency 589.8 ps, 117 pad stages, 3,587 hold buffers; misses on gate enables
   * - 14b
     - 8dde438
     - sjf_top
     - first global route (stopped, overflow)
     - -391.2 after the tree
     -
     - +10.5 slow, +9.9 fast after the tree
     - 1,527 after 50 extra iterations
     -
     -
     - reorder partition of run 11b; ingress spills 132 Q0 flops into the south margin, latest 782.7 ps
   * - 12c
     - 8dde438
     - sjf_slice
     - repair stage, round 2; signoff run (slack open by one endpoint)
     - -0.5
     - -0.5
     - met
     - 0
     - 0 router markers, drc passed
     - 59%
     - slew passes at every corner; hash path at -0.5 ps
   * - 12d, 12e
     - bc8ff2d
     - sjf_slice
     - repair stage, round 3; signoff runs with ``--record``
     - +15.3
     - 0
     - +9.8 fast
     - 0
     - 0 router markers, drc passed
     - 45,308 cells, 59%, SLVT 4.29%
     - every check passes; loop reserve 73.1 ps
   * - 15
     - 998d366
     - sjf_top
     - routed, finished without the repair stage; signoff run with ``--record``
     - -610.5
     - -110,633.7
     - -7.9 slow, -46.7 fast
     - 0 after 37 extra iterations
     - 4 router markers, one short (lvs)
     - 86% at global route
     - 211 gate copies, latest latency 559.9 ps; ir and macros pass; misses on gate enables and top_rst_n loads through the north-west corner
   * - 16
     - 998d366 (trial)
     - sjf_top
     - global route
     - -2,079.4
     - -99,238.4
     - -10.0 slow, -65.3 fast
     - 0
     -
     -
     - reset tree by region; the ring word into slice 0 detours instead (7.2 ns slew); not taken
   * - 17
     - b33efbd
     - sjf_reorder
     - routed, repaired, signoff run with ``--record``
     - +24.9
     - 0
     - +10.2 fast
     - 0
     - drc passed
     - 61% routed
     - beats and scan outputs leave south; SIGNOFF PASS, 28 checks
   * - 17
     - af6ec5b
     - sjf_top
     - routed, repaired (stage runs again), signoff run with ``--record``
     - -9.1
     - -18.4
     - passes
     - 0 after 20 extra iterations
     - 0 router markers; drc 180 M4.W.3 markers at the reorder partition's north pins
     - 85% at global route
     - 20 um west strip on the same die, reset by region; misses only setup on 3 egress gate enables and clock slew on 111 ring-clock pins
   * - 17
     - ba1645b
     - sjf_slice (ECO)
     - routed on the signed-off slice, finished, signoff run with ``--record``
     - -448.6
     - -117,430
     - +9.3 fast
     -
     - 0 router markers, drc passed
     - 480 cells added, 9 moved
     - registered age flags: loop +14.7 ps, age flags' next state misses; 489 cells against 400
   * - 18
     - 544a371
     - sjf_reorder
     - rebuilt from its grid, routed, repaired, signoff run with ``--record``
     - +28.6
     - 0
     - +10.2 fast
     - 0
     - drc passed
     - 61% routed
     - the record files' bar vias land on an M4 of three minimum widths; SIGNOFF PASS, 28 checks
   * - 18
     - 8318fde
     - sjf_top
     - routed, four repair rounds, signoff run with ``--record``
     - +28.7
     - 0
     - +2.8 fast
     - 0 after 19 extra iterations
     - 0 router markers, drc passed
     - 85.5% routed (partitions included)
     - handshake pins beside the egress queue, ring clock leaves mended, gates and early port registers delayed, weak drivers sized up; SIGNOFF PASS, 29 checks; flat timing passes
   * - 19
     - efc2974
     - sjf_slice (ECO)
     - routed on the signed-off slice, one repair round, Vt swaps, signoff run with ``--record``
     - +11.1
     - 0
     - +10.0 fast
     -
     - 0 router markers, drc passed
     - 166 cells added or moved
     - compare of the two heads in place of the age flags; loop +61.3 ps (11.8 ps used); SIGNOFF PASS, 29 checks
   * - 19
     - efc2974
     - sjf_top (ECO)
     - base top with the ECO slice streamed in, signoff run with ``--record``
     - +28.7
     - 0
     - +2.8 fast
     -
     - drc passed
     - as the base top
     - levels passes on the ECO slice's report; SIGNOFF PASS, 29 checks
   * - 20
     - 88841e0
     - sjf_top views
     - sta trials on run 18's databases, no rebuild
     -
     -
     -
     -
     -
     -
     - causes of the views' optimism; check arcs over pin slew with the derate leave 4 groups over 6 ps (148 in run 18); not applied
   * - 21
     - 7dece53, 5e6f790
     - all levels, both revisions
     - ``make signoff`` from an empty build folder (first attempt on 5fbb02b stopped), resumed twice; every level GDS and SIGNOFF PASS
     - as runs 12e, 18, 19
     - 0
     - as runs 12e, 18, 19
     - 0
     - drc passed at every level
     - as runs 12e, 18, 19
     - three make faults found and fixed (sign-off under the flow's scan_en branch, four threads for the slice's eight, the top's partition views fixed when make signoff started); every file equals the signed-off builds; views-vs-flat fails as listed
   * - 22
     - 212c83f
     - all levels, both revisions
     - ``make signoff`` from an empty build folder with sign-off 1.6d, stopped in the top's build and the ECO slice
     - reorder +28.6, slice +15.3
     - 0
     - reorder +10.2 fast, slice +9.8 fast
     - 0
     - drc passed at the reorder partition and the slice
     - as runs 12e and 18
     - SIGNOFF PASS at the reorder partition (``--release`` too) and the slice; the reorder partition rebuilt on three threads equals the four-thread build; landing checks pass on sign-off 1.6d
   * - 23
     - dd1853c
     - slice, top (trials), reorder
     - slice global route, top placement
     - slice +6.7, top -1.4 (placement)
     - 0
     - slice +9.3 fast
     - none
     -
     - slice 56.9% placed; 38,133 / 30,157 synthesized cells
     - insert buffer and six-entry queues between the slices: 8000 build beats in 8000 cycles (8239 before); function checks pass at every level; slice and top not routed; SIGNOFF PASS at the reorder partition (unchanged RTL) with the new bench
   * - 24
     - 98757db
     - slice
     - detailed route stopped in its fourth pass; four placement trials
     - +6.7 (global route, run 23's); trials +0.9, +2.3, +3.7, +2.0 at placement
     - 0
     - +9.3 fast (global route)
     - none at global route
     - 54,838 markers after the first pass, 32,351 after the third
     - as run 23
     - the slice's detailed route does not converge: its markers lie in a band at mid-height where the banks' control pins and the write-back gates meet; padding the write-data drivers, a density of 0.48 and the router's layers in global placement leave the band; a gap between the middle banks lowers the peak pin density from 32.6 to 28.7 per um2, not routed (run 24 record)
   * - 25
     - ee5a793, ed389c7
     - slice
     - slice sign-off (SIGNOFF PASS, 28 checks); top to global route (-135.7 ps), revision-2 patch not converged
     - +23.2 (sign-off)
     - 0
     - +10.0 fast (sign-off)
     - none at global route
     - clean after 15 passes (30,891 markers after the first, 9,725 after the second), 11,645 s; drc passes at sign-off
     - 56.97% at global placement, 59% routed
     - each bank's write-data drivers in a 4 um fence in front of its data pins, with the middle-bank gap: drivers 5.6 to 6.5 um from their pins against 27 to 80 um, and the route follows release 1.0's course; a 6 um fence placed at 57.001%, over the floorplan check; three repair rounds took 3.3 hours; the new RTL's slice signs off, arbiter loop 82.9 ps (run 25 record)
   * - 26
     - 110cace, f0e6990
     - top, ECO slice
     - top routed, first repair round running; revision-2 slice signed off (SIGNOFF PASS, 29 checks)
     - +12.4 (top, global route); -58.1 (top, routed, before repair); +16.0 (ECO slice, final)
     - 0 (top, global route); -99.7 (top, routed)
     - -1.7 slow, +0.5 fast (top, global route); +9.4 fast (ECO slice, final)
     - none at global route
     - top clean after detailed route, 2,358 s
     - as run 25
     - each strip's reset buffer fed from a buffer in the north channel: the reset no longer runs along the south edge, top from -135.7 to +12.4 ps at global route; the patcher keeps the same words in every round: revision 2 proved in round 2 with 93 cells, where new words each round gave 983 to 1,187 cells and no proof; the top's setup repair stopped with GRT-0013 in buffer removal, now left out at the top (run 26 record)
   * - 27
     - 4e53a09, 4bf651c, 5308958
     - top, ECO top
     - top repaired (one round), Vt stage, finished, GDS; own checks pass but views against flat; revision-2 top SIGNOFF PASS (29 checks); the top's sign-off stopped in drc
     - +10.8 (top, flow, final); +6.3 (flat timing)
     - 0
     - +9.4 fast (top, flow and flat)
     - none at global route
     - repair round's route clean after 6 passes (416 nets)
     - as run 25
     - slew splits at their load pins and routed cells held while the resizer adds cells: round 1 routes 416 nets in place of 2,318, -58.1 to +1.6 ps, where run 26's round ended at -117.8 ps with 110 markers; rounds 2 to 4 leave the build; a Vt stage (8 SLVT swaps) takes flat timing from -3.0 to +6.3 ps (run 27 record)
   * - 28
     - c69e2bf, 3ae3b0c
     - all (make signoff from an empty build folder)
     - reorder partition SIGNOFF PASS (28 checks, figures unchanged); slice in repair round 3
     - +11.0 (slice, after repair round 2)
     - 0
     - +9.7 fast (slice, after repair round 2)
     - none at global route
     - slice route clean in 10,554 s; repair rounds 1 and 2 ended with 801 and 175 markers after route retries
     - 59% routed slice
     - the slice's first repair round stopped on DRT-1231, so its routed views were never written; every repair round now retries its route, and make signoff runs no step after a failed one (run 28 record)
