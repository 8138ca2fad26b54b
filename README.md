# Ansan-SJF

Ansan-SJF is the semi-join filter cascade of an analytics accelerator. It
takes fact-table rows on a 320-bit AXI4-Stream, two per beat, filters each
row against up to four dimension tables in four filter slices (Bloom filter
and perfect-hash key set, two probe lanes each), and returns the survivors in
fact-table order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.1 GHz
(909 ps) as three levels: the top `sjf_top`, the filter slice `sjf_slice`
(one hardened partition placed four times, 10 SRAMs each) and the reorder
partition `sjf_reorder` (4 register files).

The top routed (run 18): the four slices in a row with a 20 um west strip
for the ingress, the reorder partition at the east end under the north
channel, top cells in the strips and channels.

![The top routed (run 18)](runs/top_final.png)

![The slice routed (run 12d): banks in the west and east columns, key-set
copies at the ends of the centre column; standard cells dark, signal wires
over the macros in colour.](runs/slice_final.png)

The routed reorder partition (run 09) is in `runs/reorder_final.png`, its drop maps before and after the grid change (runs 09 and 11b) in `runs/reorder_ir_run09.png` and `runs/reorder_ir_run11.png`, the
top placed (run 03) in `runs/top_placed.png`, and the slice after global
route in `runs/slice_grt.png` (run 04) and, with the insert buffer, in
`runs/slice_grt_23.png` (run 23) and with the write-back fences in
`runs/slice_grt_25.png` (run 25, `make slice-picture`). The slice of this
commit's RTL, routed and signed off, is in `runs/slice_final_25.png` (run
25, `make sjf_slice-final-picture`) The top of this commit's RTL after its repair
round, before fill, is in `runs/top_eco_27.png` (run 27, `flow/picture.py`
on a DEF of `build/sjf_top/eco.odb`).

**Status: the design of this commit is not yet signed off at the top. Its RTL adds an insert buffer to each slice and six-entry queues between the slices, so that a build stream loads one key per cycle per slice: 8,000 build beats of random keys pass in 8,000 cycles, against 8,239 in release 1.0 (run 23, `runs/23-insert-buffer.rst`). SIGNOFF PASS, with the figures recorded in `runs/signoff.csv`: the slice, 28 checks, setup +23.2 ps, hold +10.0 ps (run 25, `runs/25-write-back-fences.rst`); the reorder partition, whose RTL did not change, 28 checks, +28.6 ps and +10.2 ps (runs 23 and 25); the revision-2 slice, 29 checks, +16.0 ps and +10.0 ps, 131 cells added or moved against 400 (run 26, `runs/26-reset-feeds-eco-words.rst`). The top and the revision-2 top are repaired, finished and streamed to GDS (run 27, `runs/27-top-repair-held-cells.rst`, flow commit 5308958): one repair round on the routed top and a Vt stage leave +10.8 ps setup at SS and +9.4 ps hold at FF in the flow, with no pin over the slew or capacitance limit. The revision-2 top signs off: SIGNOFF PASS, 29 checks, setup +10.8 ps, hold +9.4 ps, figures recorded (run 27). The top's sign-off run had passed 26 checks, with 3 not applicable, when it was stopped in drc after 95 of 370 windows, so that the revision-2 top's could end sooner; the top has no verdict yet. The own checks pass on this commit's finished levels: flat timing at both corners in both modes, with the base and with the revision-2 slice (+6.3 ps setup at SS and +9.4 ps hold at FF in func mode), scan shift (top 9 chains, 52,828 flops), four-state reset and the Vt mix (top 1.85% SLVT); views against flat timing stays a listed miss (148 of 236 port groups over 6 ps, worst +62.7 ps, run 27). The slice's arbiter loop keeps 82.9 ps, below the plan's 90 ps. Release 1.0 (tag `v1.0`, RTL of tag `rtl-freeze`) is the signed-off design before this RTL, and every layout and sign-off figure below that names runs 01 to 22 is its own. No `make signoff` from an empty build folder has run to its end on any commit after `v1.0`: the levels of this commit were built stage by stage in runs 25 to 27. Run 28 (`runs/28-repair-route-retry.rst`) is such a `make signoff`, started at c69e2bf and resumed at 3ae3b0c with `--record`, whose build folder the next resumption goes on from: the reorder partition signs off again (SIGNOFF PASS, 28 checks, the same figures); the slice, rebuilt to a layout that differs from run 25's, had finished its first two repair rounds with 801 and then 175 router markers left and was in its third when this commit was made; nothing after the slice's views has run. Outlines fixed.**

In release 1.0, the top is signed off: SIGNOFF PASS, 29 checks (run 18, flow of commit
8318fde), setup +28.7 ps and hold +2.8 ps, port skew 33.1 ps against
45.45 ps, clock slew 52.3 ps at TT against 60 ps, drc clean in the 370
windows that the deck sampled. The reorder partition is signed off: SIGNOFF
PASS, 28 checks (run 18). The slice is signed off: SIGNOFF PASS, 28 checks
(run 12e, flow of commit bc8ff2d). Flat timing across all levels passes at
SS and FF in both modes (run 18, hold +0.6 ps at FF in functional mode), and
the top's scan chains shift (9 chains, 50,484 flops). `signoff run
--release` passes on all three base levels: slice and reorder partition 29
checks, top 30 checks (run 18, `build/signoff/release_*`).

Revision 2 compares the two heads' sequence numbers straight from the window
flops and uses the result in place of the rotating priority bit while
MODE.older_first is set (run 19, `runs/19-eco-head-compare.rst`). Routed
into the signed-off slice, with one repair round on its extracted parasitics
and SLVT flavours on its last setup paths, it adds or moves 166 cells
against the limit of 400 and leaves the arbiter loop at +61.3 ps (base
+73.1 ps). The ECO slice signs off: SIGNOFF PASS, 29 checks (setup +11.1 ps,
hold +10.0 ps at FF, `build/signoff/sjf_slice_eco`). The ECO top
(the base top's database and netlist with the revision-2 slice's views and
GDS) signs off too: SIGNOFF PASS, 29 checks, setup +28.7 ps and hold
+2.8 ps at FF, drc clean in the 370 windows the deck sampled
(`build/signoff/sjf_top_eco`), and flat timing with the revision-2 slice
passes at both corners in both modes (hold +0.7 ps at FF, run 19). The
revision-2 hand-off (`make handoff-eco`) holds 23 files in
`build/handoff/eco`. `signoff run --release` passes on the ECO slice (30
checks, `build/signoff/release_sjf_slice_eco`) and on the ECO top (30
checks, `build/signoff/release_sjf_top_eco`).

The partitions' views read paths into a partition up to 48.8 ps better than
flat timing (listed below, causes in run 20), with the revision-2 slice as
with the base (run 21).

The full `make signoff` from an empty build folder (run 21,
`runs/21-clean-rebuild.rst`) found three faults in the make rules, all
fixed: sign-off ran under the flow's `SJF_SCAN_FREE=1` (so the functional
constraints left `scan_en` free, and the reorder partition's record check
failed), a make started by make took the checks' four threads for the
slice's eight, and each step inherited the top's partition views that make
signoff had chosen when it started, before the slice's routed views
existed (the placed ones, so the top's chain stage stopped). The second
attempt started from an empty folder at commit 7dece53, was stopped once by
the machine and resumed; after the third fault the top was built with
`make top-final` at 5e6f790, and a last `make signoff` at 5e6f790 gave
every step its verdict, each finished stage kept by its stamp. The
sign-off command's lines, then the own checks in short (their own lines are
in run 21's record):

    SIGNOFF PASS sjf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sjf_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SCAN-SHIFT PASS (slice 8 chains, reorder 8, top 9 with 50,484 flops, ECO slice 8)
    FLAT fast func: setup WNS 200.0 ps, TNS 0.0 ps; hold WNS 0.6 ps, TNS 0.0 ps (both corners, both modes pass)
    FOUR-STATE PASS, vt-mix PASS at every level, eco-checks and eco-checks-bad PASS
    VIEWS-VS-FLAT func: 236 rows, worst difference +48.8 ps (u_slice0/in1_row setup), 148 over 6.0 ps

Every file it wrote equals the signed-off builds byte for byte (GDS and
SPEF dates aside): the slice of run 12e, the reorder partition and the top
of run 18, the ECO slice of run 19. The stage times add up to about
8.5 hours (slice 3.9, reorder partition 0.6, top 1.8, ECO slice 2.2).
`make check` passed on clean clones of commits 9794b6c, 81f05d4, e46083f
and 55d3110 (13 of 13 steps), on 212c83f with sign-off version 1.6d (run 22), and on dd1853c (run 23); on 7dece53 it passed 12 of 13, the sign-off command's mutant run
of the slice stopping with "Text file busy" on its own bench script (listed
below).
Known misses stand in `signoff/pending`; the figures below name their runs,
and `runs/index.rst` gives each run's commit.

## Targets and results

Figures from the runs in `runs/` (index in `runs/index.rst`). Every SRAM
timing rests on the kit's typical-only fakeram views, so these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps at SS, 5% OCV, 25 ps setup uncertainty | RTL of this commit: slice +23.2 ps at sign-off (run 25); top +10.8 ps in the flow after one repair round and a Vt stage, +6.3 ps in flat timing (run 27); reorder as release 1.0. Release 1.0: slice +15.3 ps (run 12d, after three repair rounds on the routed database; -31.2 ps in run 10); reorder +28.6 ps (run 18; +24.9 ps in run 17); top +28.7 ps (run 18, after four repair rounds; -9.1 ps in run 17, -617.9 ps in run 08); ECO slice +11.1 ps (run 19; -448.6 ps with the age flags of run 17) | 08, 12, 17, 18, 19, 25, 27 |
| arbiter loop reserve for the ECO | at least 90 ps after routing (plan) | RTL of this commit: 82.9 ps in the signed-off slice (run 25), below the plan's 90; its revision-2 slice, whose patch resized 24 base cells on the loop, 146.9 ps (run 26, signed off). Release 1.0: 73.1 ps in the routed slice of run 12d (46.2 ps in run 10), below the plan's 90. Routed ECO on that slice: the first ECO RTL (a 9-bit compare in front of the grant) left the loop at -149.0 ps (run 15's record); the registered age flags left it at +14.7 ps (run 17); the compare of the two heads leaves it at +61.3 ps, 11.8 ps used (run 19) | 10, 12, 15, 17, 19, 25 |
| throughput | at least 1.8 rows per cycle (goal 1800 per 1000 cycles) | 1847 per 1000 cycles on the RTL of this commit, CQ_DEPTH 8 (run 23). Release 1.0: 1830, 1832 with the ECO's older-first grant on, and the same in sign-off's gate simulation of its final netlists (run 21) | 01, 21, 23, bench `workload` |
| build rate | one key per cycle per slice | RTL of this commit: 8,000 beats in 8,000 cycles in `build_long`, 1000 per 1000 cycles in the build run's window (run 23). Release 1.0: 8,000 beats in 8,239 cycles (0.971) | 23, bench `build` |
| hold | no negative slack at any corner | RTL of this commit: slice +10.0 ps at FF at sign-off (run 25); top +9.4 ps at FF in the flow and in flat timing (run 27). Release 1.0: slice +9.8 ps at FF (run 12d); reorder +10.2 ps at FF (run 18); top +2.8 ps at FF (run 18; -46.7 ps in run 15); flat timing +0.6 ps at FF in func mode (run 18; -6.9 ps in run 17) | 12, 15, 17, 18, 25, 27 |
| top clock tree | trunk balanced against the partitions' insertion delays | run 18 after the tree, slow corner: 183 gate copies, latest latency 540.7 ps (run 17: 535.1; run 09: 756.5); routed port skew 33.1 ps at SS against 45.45 (48.1 ps before the third repair round; 75.3 ps in run 15); clock slew 52.3 ps at TT at worst (run 17: 111 ring-clock pins over 60 ps, worst 149.9 ps); this commit's top after one repair round: sign-off's clocks check passes, 16 of 16 items (run 27) | 08, 15, 17, 18, 27 |
| port budgets | ingress 410 ps, egress 365 ps, ring 5 ns | in the SDC, early sign-off passes at every level | CI |
| SLVT share | at most 28% of cells | RTL of this commit: 10.53% (routed slice, run 25), 1.85% (routed top, run 27). Release 1.0: 4.29% (routed slice), 12.40% (routed reorder), 1.1% (placed top) | 11c, 12, 25, 27 |
| utilization | 56% in both partitions | RTL of this commit: slice 57.0% placed (56.98%), 59% routed (run 25). Release 1.0: 59% routed slice, 61% routed reorder (56% placed) | 12, 17, 25 |
| top channels | at most 10 um | 9.97 um widest between partitions; the west strip 19.9 um and no east strip, the two edge strips together within the die's 20 um (run 17) | 17, top floorplan check |
| aspect ratios | top 3.5:1, slice 1:1.5, reorder 1:1, each within 10% | 3.25, 1.40, 1.00 | 03 |
| routing layers | partitions M6 (supply M7), top M7, M8 and M9 power | every level routed to 0 router markers within those layers | 07, 11c, 12 |
| static IR drop | 3% per rail (0.5% a partition, 2.5% top) | slice 0.390% VDD and 0.431% VSS (run 10), passing again in run 12d; reorder passes (run 18; 0.26% VDD and 0.29% VSS in run 11c); top 1.44% VDD and 2.05% VSS (run 18; 3.27% and 4.40% in run 08); this commit's top passes sign-off's ir check, 2 of 2 items (run 27) | 08, 11c, 12, 18, 27 |
| size | about 118,000 placed cells, 44 macros | RTL of this commit: 193,300 synthesized cells (4 x 38,133 + 10,611 + 30,157), 44 macros (run 23). Release 1.0: 189,400 (4 x 38,495 + 10,607 + 24,813) | 02, 09, 23 |
| cycle-exact model | every port cycle equal to the model, RTL and netlists | bench passes on the RTL of this commit at every level and on its ECO RTL (run 23); gate simulation passes on release 1.0's final netlists of every level (top run 18) and of the ECO slice (run 19), and on this commit's final slice netlist at sign-off (run 25), its revision-2 slice's (run 26), and its top's and revision-2 top's, 24 of 24 in each sign-off run (run 27) | CI, 12, 18, 19, 23, 25, 26, 27 |
| coverage | 90% of lines and branches at every level | 100% of lines and branches at every level | CI from run 06 |
| mutants | 26 of 30 and 14 of 20 caught | RTL of this commit: slice 30 of 30 and 19 of 20, with the slice bench (`tb/sjf_slice_tb.sv`) catching the in-ready survivor at the slice's own ports, in both revisions; the reorder partition passes (run 23). Top: 30 of 30 and 20 of 20 in run 23, 30 of 30 and 19 of 20 in `make check` on commit bc53829, whose longer reset run moves the later resets to other cycles, so that survivor 99 (`sjf_lane_verdict.sv:166`, the space copy loaded with 1 in reset, in `u_slice3`) is no longer caught by chance. Every survivor of the insert buffer, the write-back and the back stores is caught by a bench run; the slice's one left (103) and the top's 99 are of the drop-tag and space-copy kinds that `make proofs` proves equivalent at the ports the top reads. Release 1.0: pass at every level and in both revision-2 configurations (runs 18, 19) | CI, 18, 19, 23 |
| scan shift | every chain flushes and shifts a pattern | final netlists of this commit: slice 8 chains and 9,517 flops, reorder 8 and 1,431, top 9 chains and 52,828 flops (run 27), revision-2 slice 8 chains and 9,518 flops (run 26). Release 1.0: slice 8 chains and 9,558 flops (run 10), reorder 8 and 1,431 (run 11c), top 9 chains and 50,484 flops through the signed-off partitions (run 18), ECO slice 8 chains and 9,559 flops (run 19) | 10, 11c, 18, 19, 26, 27 |
| sign-off | SIGNOFF PASS at every level, both revisions | RTL of this commit: slice PASS, 28 checks (run 25); reorder PASS, 28 checks (runs 23 and 25); revision-2 slice PASS, 29 checks (run 26); revision-2 top PASS, 29 checks (run 27); top: 26 checks passed and 3 not applicable when its run was stopped in drc, no verdict (run 27). Release 1.0: base: slice PASS, 28 checks (run 12e); reorder PASS, 28 checks (run 18); top PASS, 29 checks (run 18); `--release` passes on all three (run 18). Revision 2: slice PASS, 29 checks, and `--release` PASS, 30 checks (run 19); top PASS, 29 checks, and `--release` PASS, 30 checks (run 19). Run 21 rebuilt all of them from an empty build folder, file for file equal, and each gave SIGNOFF PASS again | 12, 18, 19, 21, 23, 25, 26, 27 |

The runs' commits (all in `runs/index.rst`): 01 6b045c2, 02 and 03
49da3f4, 06 121c407, 07 25882aa, 08 64674c1, 09 7bc772a (partitions) and
d7cf3b0 (top), 10 cc204b4,
11 986b4c2, 12d and 12e bc8ff2d, 15 998d366, 17 b33efbd (reorder),
af6ec5b (top) and ba1645b (ECO slice), 18 544a371 (reorder) and 8318fde
(top), 19 efc2974, 21 7dece53 and 5e6f790, 22 212c83f, 23 dd1853c, 24 98757db,
25 ee5a793 and ed389c7, 26 110cace and f0e6990, 27 4e53a09, 4bf651c and
5308958 (flow; RTL dd1853c).

Fixed outlines (with the RTL freeze): the top's die 768.2 x 236.5 um
(181,696 um2, core 766.0 x 234.4 um), the slice 159.6 x 222.5 um
(35,501 um2, core 157.4 x 220.3 um), the reorder partition 68.0 x 68.0 um
(4,626 um2, core 65.8 x 65.9 um).

## Open items

Details in `runs/18-bar-landings-ring-leaves-skew.rst`,
`runs/19-eco-head-compare.rst` and `runs/20-view-check-arcs.rst`.

- Partition views against flat timing (`make views-vs-flat`): on this
  commit's top 148 of 236 port-group rows differ by more than 6 ps, worst
  +62.7 ps (`u_slice3/scan_in`, setup; run 27); on release 1.0's, 148,
  worst +48.8 ps (`u_slice0/in1_row`, setup; run 18). Trials on run 18's databases (run 20) found
  three causes: `write_timing_model` sets every derate aside (so the derate
  lines in `flow/final_views.tcl` do nothing and the SRAMs' 10% is not in
  the views either), it folds the partition SDC's BUFx2 driver into check
  arcs that have no slew axis, and it gives the fast view the late
  clock-to-output arcs. Views whose check arcs are measured over the pin's
  slew with the partition's derate, and whose fast clock-to-output arcs take
  the early arrival, left 4 groups over 6 ps (worst +8.1 ps, on boundary
  nets). That writer was not applied, because it rebuilds the whole top,
  whose hold at FF is +2.8 ps. The top's flow SDC keeps 20 ps more
  uncertainty at the partitions' clock pins meanwhile, and flat timing
  passes (runs 18 and 27).
- The top's thinnest figures: in this commit, flat timing's setup at SS,
  +6.3 ps, and hold at FF, +9.4 ps (run 27); in release 1.0, hold at FF,
  +2.8 ps at sign-off and +0.6 ps in flat timing (run 18).
- Slice: the arbiter loop keeps 73.1 ps against the plan's 90 ps reserve
  in release 1.0 (run 12d), and revision 2 takes 11.8 ps of it (run 19). The
  signed-off slice of this commit keeps 82.9 ps (run 25).
- The slice's routed views were missing in `make signoff` because the
  slice's first repair round stopped in its detailed route with DRT-1231,
  on the scan enable pin of a flop whose net the round had not touched
  (run 28, at c69e2bf from an empty build folder). Its later steps then
  built the top on the placed views, the pattern of the reported runs of
  c69e2bf on two other machines, whose logs were not seen here.
  Every repair round now retries its route on such stops
  (`flow/eco_route.tcl`, `make route-retry`), and `make signoff` runs no
  step after a failed one (`make signoff-order`). In run 28 the slice's
  round 1 stopped twice and was routed again each time; each new start
  began from more markers (2,140, 2,580, 2,953 after the first pass), and
  the round ended with 801 router markers (599 metal spacing, most of them
  clock-gate and signal nets against the M1 and M2 rails, west of the
  slice's middle), unchanged over its last 60 passes. The round checks only
  that every net is routed, so the next round started on them; round 2
  stopped once more, was routed again and ended with 175 markers, unchanged
  over its last 63 passes. Whether round 3 ends clean is not yet known; a
  retry in a new router session was not tried. The slice rebuilt in run
  28 from the RTL and slice flow of run 25 differs from run 25's from
  global placement on (627 placer iterations against 542; at global route
  +2.8 ps setup at SS and +1.8 ps hold at FF against +10.6 and +7.3;
  624,275 vias against 646,641). The cause was not found: the layout
  stages were equal at a fixed thread count in runs 21 and 22.
- The base top's record check is listed in `signoff/pending`:
  `runs/signoff.csv` holds release 1.0's top figures until the base top's
  sign-off of this RTL runs to its end with `--record`.
- `make signoff` from an empty build folder takes longer than one working
  window of the machine: in run 28 the slice alone took about 3.5 hours
  through its detailed route (10,554 s of it the route) and 3.1 hours for its first
  repair round with two route retries, so its longest chain (the slice,
  then the top's build and sign-off) is about 14 hours. It is
  resumed by running `make signoff` again in the same checkout: finished
  stages are kept by their stamps, and every sign-off step runs again. Run
  21 was resumed so (once after the machine stopped, once after the third
  make fault). The layout stages tried so far gave the same bytes at
  another thread count (run 22: the reorder partition on three and four
  threads; run 21: the slice to global route on four and eight), but the
  slice's detailed route and repair rounds were not tried, so the counts
  stay fixed.
- On commit 5fd8d96 the landing checks once ran past their 3-hour limit
  and were stopped, without a line that named the step; a clean clone of
  the same commit passed 13 of 13 in about 18 minutes on this machine, with
  its standard input left open and a repair round beside it. The cause was
  not found. `make check` now stops and fails a step after 2,700 s and
  prints each step's end as it comes (seen to fail on a 1 s limit).
- `signoff run --release` was not run on run 21's rebuilt files; it passed
  on run 18's base levels and run 19's revision-2 levels, whose files they
  equal.
- The sign-off command's mutant runner once stopped with "Text file busy"
  on a bench script it had just written (`make check` on 7dece53, slice
  function step, with the machine loaded by a layout run); the same step
  passed in the runs before and after. It is a race inside the command.
- `make handoff` wrote the base revision's hand-off from run 18's databases
  (23 files with their sha256 in `build/handoff/base`), and `make
  handoff-eco` the revision-2 hand-off from run 19 (23 files in
  `build/handoff/eco`, the top's GDS streamed with the revision-2 slice).
  Release 1.0 is tagged `v1.0`.
- The levels of this commit were built stage by stage (runs 25 to 27), not
  by one `make signoff` from an empty build folder. The slice's three repair
  rounds took 3.3 hours (run 25) and the top's repair round 2,612 s (run
  27). The top's repair stage holds every routed cell while the resizer adds
  cells and places slew splits at their load pins (`flow/sjf_top/eco.tcl`);
  the partitions' repair stage (`flow/eco.tcl`) still places a split at the
  middle of its load pins' cells.
- Release 1.0's second to fourth repair rounds of the top
  (`flow/sjf_top/eco_skew.tcl`, `flow/sjf_top/eco_clock.tcl`,
  `flow/sjf_top/round_changes.tcl`) are outside the build; their make rules
  are those of commit 4e53a09. A second round on this commit's top routed
  8,798 nets again and left hold at FF at +2.2 ps (run 27).
- Cell counts are above the architecture's estimates at every level (run 02),
  below the locked ceilings.
- Mutant survivors: the drop-tag, slice-ready and verdict-space survivors
  are proved equivalent at the ports the top reads (`make proofs`, part of
  `make check`), and the slice-ready one is also caught by the slice bench
  at the slice's own ports; the status-table window hit and the test-mode
  read side are caught by the filter and reset runs. Under heavy machine load the
  sign-off's own proof of a survivor can stay undecided, which leaves it a
  survivor in that run.
- The corner loading (`flow/load_corners.tcl`), the chain walk
  (`flow/scan_walk.tcl`, for the finish stages' chain trace at every level
  and the ECO's chain stage) and the top's hook on the first legalization of
  its second and third repair rounds (`flow/sjf_top/round_changes.tcl`) are
  shared since the commit after `v1.0`. That commit changes the inputs of
  every stage from each partition's chain stage on. Loaded with the old and
  the new loader, the top's route checkpoint (routed and placed views), the
  top's tree checkpoint and the slice's global route checkpoint gave the
  same slack and the same path reports; the new chain trace traced every
  chain of runs 12e, 18 and 19 as the old ones did, and the ECO chain stage
  wrote the same chain file. A first `make signoff` on that commit rebuilt
  every level of both revisions equal to runs 12e, 18 and 19 and gave
  SIGNOFF PASS at the slice and the reorder partition before it was
  stopped; its build folder is no longer on the machine. Run 22 started
  again from an empty folder: the reorder partition and the slice gave
  SIGNOFF PASS (`--release` too at the reorder partition), and the top's
  build, the ECO slice and every later step were still to come when it was
  stopped. `make signoff` in the same checkout goes on from there. The
  top's finish (`flow/sjf_top/finish.tcl`), power grid and chain stitching
  still repeat parts of the partitions' scripts.
- `flow/eco_repair.tcl` renames the resizer's `estimate_parasitics` for its
  round, so that nets changed by repair are estimated from placement, since
  a net of the patch stopped the resizer on its global route (RSZ-0074).
- No clock slew limit is set in the SDC, so the project has no clock-slew
  script of its own; sign-off's clocks check holds clock pins to 60 ps at TT.

## Own checks

Each check that the project writes was seen to fail once on a bad input.

| check | holds | seen to fail on |
|---|---|---|
| testbench (`tb/`) | every core-clock port equal to the model each cycle, ring words by content and order, resets, ring latency across a test-mode ring reset, every slice register's reset value after the power-up reset and after a core reset over written values; at the slice's own ports (`tb/sjf_slice_tb.sv`, a sign-off extra bench of both slice revisions), both lanes' in_ready low after every reset cycle until the clear ends and high at cycle 65 | a flipped slot bit, a dropped beat, a ready high in reset, corrupted ring data, a missing key-set file (planted in a stand-in top); release 1.0's RTL in `build_long` (239 cycles without a transfer, run 23); the displacement words reset to all ones, a counter without its reset, the lane front's in_ready without its reset (slice bench); the mutants |
| equivalence proofs (`proofs/`) | mutant survivors equal to the RTL at the ports the top reads, under stated assumptions | a control mutant per proof in every run, a survivor replaced by a control, an assumption left out, a time-out |
| model assertions | at most 256 in flight, no queue overflow, each sequence number retired once | broken copies of the model |
| flow checks through global placement | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected | the real SDC before the scan-enable fix (9,587 endpoints), a misspelled port, a macro off its tracks and one overlapping |
| `scripts/check_floorplan.tcl` | partition utilization 56%, keep-outs, pin sides, macro orientation, routing layers, scan flops | a wrong bank orientation; a missing database |
| `scripts/check_top_floorplan.tcl` | aspect ratios of all levels, channels between partitions at most 10 um and the two edge strips together at most 20 um, top and partition pin sides | a slice moved 16 um, two pins moved, the reorder partition moved 2 um west (`tests/cases/wide_edge_strips.tcl`, edge strips 21.9 um); a missing database |
| `scripts/four_state_reset.tcl` | no control output unknown after each reset (Icarus) | the RTL before the egress fix (tlast and keep unknown), a FIFO count and a Gray pointer without reset |
| `scripts/check_vt_mix.tcl` | SLVT at most 28% of cells | a lower limit, an unknown cell flavour, a file that is no database |
| `scripts/scan_shift.tcl` | a flush and a pattern through every chain of a level, from its final netlist once it exists, with each partition's chain segment at the top (Verilator) | a cut chain, two swapped flops, a top chain report without one partition segment |
| `scripts/flat_timing.tcl` | setup and hold across all levels at SS and FF in both modes, every copy with its own parasitics; clk_core insertion and skew by level copy and for the arbiter loop's registers once every level is routed | a missing netlist, a link that does not resolve, constraints whose core clock has another name (no clk_core arrival for the clock report) |
| `scripts/views_vs_flat.tcl` (`make views-vs-flat`) | worst setup (SS) and hold (FF) slack through every partition port group, with the partitions' views and flat, within 6 ps | a slow slice view with the partition's 5% derate left in (`tests/cases/derated_view.tcl`), missing results, a missing path section, an unmatched port group |
| older-first grant (`make eco-older-first-grant`, `proofs/`) | the ECO's compare of the two heads follows the age rule, a conflict with the mode bit set grants the older row, and with the bit at 0 the grant follows the rotating bit | four controls with broken wiring (in every run), eight broken copies of the compare or arbiter (among them probe rows eligible beside parked inserts and the buffer's issue left out of the busy banks) |
| `make eco-checks` (`scripts/check_eco_*.tcl`, `flow/eco_chains.tcl`) | against the base database: cells added or moved at most 400, the clock tree unchanged, every new flop on a base leaf and on a scan chain, the chains in the base's order with only the new flops between, the ECO database equal to its synthesized netlist | `make eco-checks-bad`: 8 bad databases made from the ECO's (`tests/cases/eco_bad_databases.tcl`), each failing its check |
| chain trace of every finish stage (`flow/trace_scan_chains.tcl` with `flow/scan_walk.tcl`) | every chain walked from its output port through buffers, inverters, flops and partitions to its input port, in the order and with the inversions of its chain file; every scan flop of the level on exactly one chain | `make chains-bad`: the slice's and the top's own chain files pass, and bad copies fail (two flops swapped, an inversion flipped, a flop dropped, the output port dropped, and at the top two partitions swapped; `tests/cases/bad_chain_files.py`); the walk's loop check on the ECO's unchained-flop database |
| `scripts/bump_sources.tcl` | writes the top's bump feed points from its grid (`signoff/sjf_top.bumps.toml`) | a database with no supply grid |
| `scripts/pin_density_map.tcl` | a report with no verdict: signal pins per um2 in 5 um bins of a placed database, the bins of 20 and more, and the banks' write-data drivers and read-data loads in them (run 24) | a missing database |
| `scripts/marker_map.py` | a report with no verdict: the detailed route's markers (its `-output_drc` report) in 5 um bins and by layer (run 24) | a missing report, a report without a marker, a marker line that does not parse |
| `make signoff-order` (`tests/cases/signoff_order`) | `make signoff` over the steps up to the top's sign-off, with stand-ins for the layout tools and the sign-off command and the slice's first repair round failing: once or always, no step after it runs, the top is not built and no stage runs twice at once in one folder; after one failure, `make signoff` again in the same folder builds the top on routed views and its sign-off finds every file | the step rule of commit a79350b (steps ran after the failed round, the top was built, and the slice's round ran twice at once) |
| `make route-retry` (`tests/cases/route_retry`) | the repair rounds' detailed route (`flow/eco_route.tcl`, sourced by `flow/eco.tcl` ahead of its route) on a three-cell layout with a stand-in router: a stop on a pin without access point (DRT-1231) takes only that pin's net off and routes again, another error ends the route, nine stops end it | `flow/eco.tcl` of commit a17363c (no retry); the retry without its wire removal |
| `make handoff`, `make handoff-eco` (`flow/handoff.mk`) | every hand-off file of a revision present and copied unchanged, with its sha256 in a manifest, and the top's GDS streamed with the partition GDS and abstracts handed off beside it | an empty build folder (all 17 build files named), a build folder without one timing view, the ECO revision with no slice files, a top GDS stamp without the slice GDS and one newer than the GDS, a build folder whose top GDS merged older partition GDS and abstracts, a file that grew while it was copied |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification with floorplan, clocking and derivations), the interface note, the design review, the constraints note |
| `rtl/` | SystemVerilog, one module per file: `common/` (package, queues, SRAM, clock-gate and synchronizer wrappers), `slice/`, `reorder/`, `top/` |
| `model/` | the cycle-exact reference model (SystemVerilog, used by the testbench), the hash and key-set tools and the queue model (Python), behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and the slice's reset bench |
| `tests/` | test inputs the project writes (`cases/`) and the four-state reset bench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings and floorplans |
| `scripts/` | the project's own checks (floorplan, four-state reset, Vt mix, scan shift, flat timing), the bump-source generator and two layout reports (pin density, router markers) |
| `proofs/` | formal equivalence proofs of mutant survivors (SymbiYosys) and the generator of their mutants |
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design description of each level for the sign-off command |
| `runs/` | the run table, run records and the layout pictures (`make top-picture`, `make slice-picture`) |

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys
with its built-in `read_slang`, SymbiYosys with Yices, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. No kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make check` | the landing checks (this is the test command); prints each step's end as it comes, stops and fails a step after 2,700 s (`CI_STEP_TIMEOUT`), and ends with `N passed, N failed` |
| `make slice-place`, `make reorder-place`, `make top-place` | a level through detailed placement, each stage checkpointed under `build/LEVEL/` |
| `make slice-final`, `make reorder-final`, `make top-final` | scan chains, clock tree, routing and GDS of a level |
| `make slice-final-views`, `make reorder-final-views` | the abstract and the slow, typical and fast timing views of a routed partition, one corner a session |
| `make sjf_slice-final-picture` (and `sjf_reorder`, `sjf_top`) | the layout picture of a finished level from its final DEF |
| `make signoff` | every level to GDS, the sign-off command on each, both revisions and the own checks; each step starts once the steps it needs have passed, a step after a failed one is not run and fails, and every step gets a verdict (`build/signoff/steps/`) |
| `make signoff-order` | the order of `make signoff` with stand-in tools, in `build/checks/signoff_order` (part of `make check`) |
| `make route-retry` | the repair rounds' route retry on a three-cell layout (part of `make check`) |
| `make scan-shift`, `make flat-timing` | the scan shift simulation and flat timing across the levels |
| `make four-state` | the four-state reset simulation in Icarus |
| `make proofs` | the equivalence proofs of mutant survivors |
| `make handoff`, `make handoff-eco` | the hand-off files of the base and the ECO revision, with a manifest, into `build/handoff/` |
| `make views-vs-flat` | the top's timing with the partitions' views against flat timing, by partition port group |
| `make eco-older-first-grant` | the proof of the ECO's older-first grant on the patched sources |
| `make eco-src`, `make eco-slice-synth`, `make eco-equiv-off` | the ECO revision's patched sources, its slice synthesis, and the proof that its arbiter with the new bit at 0 equals the base's |
| `make eco-slice-route`, `make eco-slice-finish` | the functional ECO routed into the base's routed slice, then named, chained, finished, streamed and given views in `build/eco/sjf_slice` |
| `make eco-checks`, `make eco-checks-bad`, `make eco-scan-shift` | the ECO's own checks against the base, each on its bad databases, and the scan shift of the ECO slice |
| `make eco-top-gds`, `make eco-slice-signoff`, `make eco-top-signoff` | the top's GDS with the ECO slice, and the sign-off runs of revision 2 |
| `make vt-mix-LEVEL` | the SLVT share of a placed level |
| `signoff run signoff/LEVEL.toml` | the full sign-off run of a level |

Layout stages run on a fixed thread count per level (eight for the slice
and the top, four for the reorder partition, four for the ECO stages), since
their results depend on it; `make THREADS=N` sets every level and reruns
its stages.

`build/` is meant to be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean clone starts empty.
