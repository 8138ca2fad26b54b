# Ansan-SJF

Ansan-SJF is the semi-join filter cascade of an analytics accelerator. It
takes fact-table rows on a 320-bit AXI4-Stream, two per beat, filters each
row against up to four dimension tables in four filter slices (Bloom filter
and perfect-hash key set, two probe lanes each), and returns the survivors in
fact-table order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.1 GHz
(909 ps) as three levels: the top `sjf_top`, the filter slice `sjf_slice`
(one hardened partition placed four times, 10 SRAMs each) and the reorder
partition `sjf_reorder` (4 register files).

The top routed (run 15): the four slices in a row, the reorder partition
under the north channel at the east end, top cells in the strips and
channels.

![The top routed (run 15)](runs/top_final.png)

![The slice routed (run 12d): banks in the west and east columns, key-set
copies at the ends of the centre column; standard cells dark, signal wires
over the macros in colour.](runs/slice_final.png)

The routed reorder partition (run 09) is in `runs/reorder_final.png`, its drop maps before and after the grid change (runs 09 and 11b) in `runs/reorder_ir_run09.png` and `runs/reorder_ir_run11.png`, the
top placed (run 03) in `runs/top_placed.png`, and the slice after global
route (run 04) in `runs/slice_grt.png`.

**Status: the slice and the reorder partition are signed off, the top is not, so the design is not; RTL frozen (tag `rtl-freeze`), outlines fixed.**
The reorder partition is signed off: SIGNOFF PASS, 29 checks (run 11c,
flow of commit 56f9763). The slice meets every sign-off check after three rounds of the repair stage (run 12d: setup +15.3 ps at SS, hold +9.8 ps at FF, no slew miss); it is signed off: SIGNOFF PASS, 28 checks (run 12e, flow of commit bc8ff2d; the run before it failed only on a stale `signoff/pending` row). The top is routed with the regional clock tree
(run 15, flow of commit 998d366, finished from the routed database because
its repair stage stops in the resizer's global route) and fails sign-off:
setup -610.5 ps and hold -46.7 ps at FF, slew on 192 pins, port skew
75.3 ps, clock slew on 106 pins, one router short and 102 M4.W.3 drc
markers over the reorder partition (`build/signoff/sjf_top_15`). Its static IR drop
(1.32% VDD, 2.08% VSS) and the routed abstracts (macros) now pass. Flat
timing of run 15 reads -616.7 ps setup and -46.7 ps hold. The slice and the
reorder partition have a repair stage on their routed databases (`eco`,
three rounds in the slice, one in the reorder partition). `make check`
passed on clean clones of commits 3712d50 and e1d0113 (13 of 13 steps each).
Known misses stand in `signoff/pending`; the figures below name
their runs, and `runs/index.rst` gives each run's commit.

## Targets and results

Figures from the runs in `runs/` (index in `runs/index.rst`). Every SRAM
timing rests on the kit's typical-only fakeram views, so these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps at SS, 5% OCV, 25 ps setup uncertainty | slice +15.3 ps (run 12d, after three repair rounds on the routed database; -31.2 ps in run 10); reorder +39.9 ps (run 11c); top -610.5 ps routed in run 15 (slice 0's ready outputs to a Q0 gate copy's enable and the top_rst_n loads, over wires that the router took round slice 0's north-west corner; -617.9 ps in run 08) | 08, 11c, 12, 15 |
| arbiter loop reserve for the ECO | at least 90 ps after routing (plan) | 73.1 ps in the routed slice of run 12d (46.2 ps in run 10), below the plan's 90. The first ECO RTL (a 9-bit compare in front of the grant) cost about 460 ps as placed on the routed slice (-413.2 ps against +46.2 ps); the ECO RTL now reads registered age flags, with no timing path from any sequence-number flop to the SRAM enables (unplaced synthesis), and its routed loop has not been measured | 10, 12 |
| throughput | at least 1.8 rows per cycle (goal 1800 per 1000 cycles) | 1830 per 1000 cycles, RTL, CQ_DEPTH 8; 1832 with the ECO's older-first grant on | 01, bench `workload` |
| build rate | one key per cycle per slice | 0.968 to 0.975 | 01, bench `build` (open) |
| hold | no negative slack at any corner | slice +9.8 ps at FF (run 12d); reorder +10.0 ps at FF (run 11c); top -7.9 ps slow and -46.7 ps fast routed in run 15 without a repair stage (-25.6 and -64.3 ps in run 08) | 08, 11c, 12, 15 |
| top clock tree | trunk balanced against the partitions' insertion delays | run 15 after the tree, slow corner: 270 clock gates with their copies, latest latency 559.9 ps, group means 505.8 to 559.9 ps, 240 pad stages (run 09: 756.5 ps, 730 stages); routed port skew 75.3 ps against 45.5 (71.7 in run 08), clock slew over 60 ps at TT on 106 pins (604 in run 08) | 08, 14, 15 |
| port budgets | ingress 410 ps, egress 365 ps, ring 5 ns | in the SDC, early sign-off passes at every level | CI |
| SLVT share | at most 28% of cells | 4.29% (routed slice), 12.40% (routed reorder), 1.1% (placed top) | 11c, 12 |
| utilization | 56% in both partitions | 59% routed slice, 60.8% routed reorder (56% placed) | 11c, 12 |
| top channels | at most 10 um | 9.97 um widest | 03, top floorplan check |
| aspect ratios | top 3.5:1, slice 1:1.5, reorder 1:1, each within 10% | 3.25, 1.40, 1.00 | 03 |
| routing layers | partitions M6 (supply M7), top M7, M8 and M9 power | every level routed to 0 router markers within those layers | 07, 11c, 12 |
| static IR drop | 3% per rail (0.5% a partition, 2.5% top) | slice 0.390% VDD and 0.431% VSS (run 10), passing again in run 12d; reorder 0.26% VDD and 0.29% VSS, 0.19% and 0.18% at the record files (run 11c); top 1.32% VDD and 2.08% VSS from the bumps with the M8 and M9 straps at 5.4 um (run 15; 3.27% and 4.40% in run 08) | 08, 11c, 12, 15 |
| size | about 118,000 placed cells, 44 macros | 189,400 synthesized cells (4 x 38,495 + 10,607 + 24,813), 44 macros | 02, 09 |
| cycle-exact model | every port cycle equal to the model, RTL and netlists | bench passes on the RTL at every level; gate simulation passes on the final netlists of the slice and the reorder partition | CI, 11c, 12 |
| coverage | 90% of lines and branches at every level | 100% of lines and branches at every level | CI from run 06 |
| mutants | 26 of 30 and 14 of 20 caught | pass at every level; every survivor is caught by a bench run or proved equivalent (`make proofs`) | CI |
| scan shift | every chain flushes and shifts a pattern | final netlists: slice 8 chains and 9,558 flops (run 10), reorder 8 and 1,431 (run 11c), top 9 chains and 50,456 flops through the partitions of run 07 | 07, 10, 11c |
| sign-off | SIGNOFF PASS at every level | reorder PASS (run 11c); slice PASS, 28 checks (run 12e); top FAIL (run 15: slack, electrical, clocks, routing, lvs and drc; levels, ir and macros pass; see Open items) | 11c, 12, 15 |

Fixed outlines (with the RTL freeze): the top's die 768.2 x 236.5 um
(181,696 um2, core 766.0 x 234.4 um), the slice 159.6 x 222.5 um
(35,501 um2, core 157.4 x 220.3 um), the reorder partition 68.0 x 68.0 um
(4,626 um2, core 65.8 x 65.9 um).

## Open items

Details in `runs/11-reorder-grid-gates.rst`,
`runs/12-repair-stage-regional-tree.rst` and
`runs/15-top-ingress-gate-copies.rst`.

- Top routing at slice 0's north-west corner (run 15). The ingress now
  stays in the west strip (south-margin rows cut, placement density 0.70,
  no strip wider than 10 um), and every clock gate is copied until it clocks
  at most 48 registers in one 40 um zone (211 copies). The routed top still
  misses setup by 610.5 ps: slice 0's ready outputs reach a Q0 gate copy's
  enable, and `top_rst_n` reaches its loads, over repeaters of nets that the
  router took round the corner where the ring input, the top node, the north
  channel and the ingress meet (one repeater carries 235 ps of wire). The
  same corner holds the 4 router markers and the lvs short. A trial that
  rebuilt the reset tree by region (run 16) moved the detour to the ring
  word into slice 0 (-2,079 ps at global route) and was not taken.
- Top repair stage: the resizer's incremental global route stops on that
  database (GRT-0229, in setup and in hold repair), so the top is finished
  from its routed database and nothing repairs hold (-46.7 ps at FF, 281
  endpoints), slew (192 pins) or the markers after the router.
- Top drc: 102 M4.W.3 markers (an M4 vertical width at an even multiple of
  the minimum) from (693.9, 217.26) um over the reorder partition, which
  passes drc alone; not yet traced (run 15).
- Top clocks: port skew 75.3 ps against 45.5 ps, clock slew over 60 ps at
  TT on 106 pins (worst 147 ps at drop-tag stage flops) (run 15).
- Partition views against flat timing (`make views-vs-flat`, run 15): the
  clock-to-output arcs agree within 6 ps in setup, but paths into a
  partition read up to 56 ps better in setup and 25 ps better in hold with
  the views, because their setup and hold arcs carry neither the
  partition's derate nor the input slew, and hold out of a slice up to
  13 ps better (one clock-to-output table from the latest arrival). The
  top's flow SDC keeps 20 ps more uncertainty at the partitions' clock pins
  meanwhile; the views are not yet written to fix it.
- Slice: the arbiter loop keeps 73.1 ps against the plan's 90 ps reserve (run 12d).
- Functional ECO (older-first grant): RTL, model and bench changes are
  patches in `eco/`. The RTL now keeps eight registered age flags (lane 0's
  four window entries against lane 1's head and next entry), loaded one
  cycle ahead through the conflict queues' own selects, so that the grant
  gains one AND beside the bank terms and no sequence-number flop has a
  timing path to the SRAM enables in the unplaced synthesis (the first
  version's compare cost about 460 ps as placed, -413.2 ps against
  +46.2 ps). `make eco-age-flags` proves the flags equal to the compare in
  every reachable cycle (k-induction, with a control that must fail), and
  `make eco-equiv-off` still proves the arbiter with the bit at 0 equal to
  the base; both run in `make check`. The bench passes with the bit off and
  on (29 runs, hot-key runs included; 1830 and 1832 rows per 1000 cycles).
  Synthesis adds 9 flops (the flags and the mode bit). The ECO has not been
  placed into the signed-off routed slice with this RTL, so its routed loop
  figure, the ECO's own checks on it, its sign-off, the hand-off of revision
  2 and the release are not done. `make eco-slice-route` and its checks
  (`make eco-checks`, each seen to fail on a bad database) ran end to end on
  the first RTL; the new-flop check still names only the mode bit. With the
  first RTL on the signed-off base (run 12e) and the new placement of the
  ECO's cells (one quadratic system with every base cell held, buffers at
  far drivers, base parasitics from the base's extraction, sizing by loop
  slack): 250 cells added, 15 removed, 9 moved, 31 resized, and the loop at
  -149.0 ps against +73.1 ps (222 ps lost, 460 ps before;
  `build/eco/sjf_slice/reports/loop_trial.txt`; flow of commit e1d0113).
  It routed to 0 markers; `make eco-checks` passes (259 cells added or moved
  against 400, clock tree unchanged, the mode bit on an existing leaf and in
  chain 4, equivalence 6 of 6) and `make eco-checks-bad` fails on each of
  its 6 cases. The design-wide worst setup of that database is -239.2 ps on
  the same loop, and hold at FF +8.1 ps. The loss sits on the nine lane-1
  sequence-bit nets (a BUFx4 into 45 fF across 140 um, about 230 ps), and
  routed capacitance came out 1.5 to 2 times the placement estimate.
- Flat timing (run 15, signed-off partitions): setup -616.7 ps, hold
  -10.3 ps at SS and -46.7 ps at FF in func mode, -35.0 ps at FF in shift
  mode (run 10: -1,008.2, -25.6, -64.3 and -24.7 ps).
- Build rate: the cascade loads 0.97 keys per cycle per slice against one
  (run 01); the four-entry queues between slices stall the insert windows.
- Cell counts are above the architecture's estimates at every level (run 02),
  below the locked ceilings.
- Mutant survivors: the drop-tag and slice-ready survivors are proved
  equivalent at the ports the top reads (`make proofs`, part of `make
  check`); the status-table window hit and the test-mode read side are
  caught by the filter and reset runs. Under heavy machine load the
  sign-off's own proof of slice 3's space copy stuck at 1 can stay
  undecided, which leaves it a survivor.
- The top's back-end scripts still repeat parts of the partitions' (chain
  tracing, corner loading).
- No clock slew limit is set in the SDC, so the project has no clock-slew
  script of its own; sign-off's clocks check holds clock pins to 60 ps at TT.

## Own checks

Each check that the project writes was seen to fail once on a bad input.

| check | holds | seen to fail on |
|---|---|---|
| testbench (`tb/`) | every core-clock port equal to the model each cycle, ring words by content and order, resets, ring latency across a test-mode ring reset | a flipped slot bit, a dropped beat, a ready high in reset, corrupted ring data, a missing key-set file (planted in a stand-in top); the mutants |
| equivalence proofs (`proofs/`) | mutant survivors equal to the RTL at the ports the top reads, under stated assumptions | a control mutant per proof in every run, a survivor replaced by a control, an assumption left out, a time-out |
| model assertions | at most 256 in flight, no queue overflow, each sequence number retired once | broken copies of the model |
| flow checks through global placement | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected | the real SDC before the scan-enable fix (9,587 endpoints), a misspelled port, a macro off its tracks and one overlapping |
| `scripts/check_floorplan.tcl` | partition utilization 56%, keep-outs, pin sides, macro orientation, routing layers, scan flops | a wrong bank orientation; a missing database |
| `scripts/check_top_floorplan.tcl` | aspect ratios of all levels, channels at most 10 um, top pin sides | a slice moved 16 um, two pins moved; a missing database |
| `scripts/four_state_reset.tcl` | no control output unknown after each reset (Icarus) | the RTL before the egress fix (tlast and keep unknown), a FIFO count and a Gray pointer without reset |
| `scripts/check_vt_mix.tcl` | SLVT at most 28% of cells | a lower limit, an unknown cell flavour, a file that is no database |
| `scripts/scan_shift.tcl` | a flush and a pattern through every chain of a level, from its final netlist once it exists, with each partition's chain segment at the top (Verilator) | a cut chain, two swapped flops, a top chain report without one partition segment |
| `scripts/flat_timing.tcl` | setup and hold across all levels at SS and FF in both modes, every copy with its own parasitics; clk_core insertion and skew by level copy and for the arbiter loop's registers once every level is routed | a missing netlist, a link that does not resolve, constraints whose core clock has another name (no clk_core arrival for the clock report) |
| `scripts/views_vs_flat.tcl` (`make views-vs-flat`) | worst setup (SS) and hold (FF) slack through every partition port group, with the partitions' views and flat, within 6 ps | a slow slice view with the partition's 5% derate left in (`tests/cases/derated_view.tcl`), missing results, a missing path section, an unmatched port group |
| older-first age flags (`make eco-age-flags`, `proofs/`) | the ECO's registered age flags equal the sequence-number compare in every reachable cycle, and a conflict grants the older row | a control with lane 1's refill left out (in every run), ten broken copies of the flag or arbiter logic |
| `scripts/bump_sources.tcl` | writes the top's bump feed points from its grid (`signoff/sjf_top.bumps.toml`) | a database with no supply grid |
| `make handoff`, `make handoff-eco` (`flow/handoff.mk`) | every hand-off file of a revision present and copied unchanged, with its sha256 in a manifest, and the top's GDS streamed with the partition GDS and abstracts handed off beside it | an empty build folder (all 17 build files named), a build folder without one timing view, the ECO revision with no slice files, a top GDS stamp without the slice GDS and one newer than the GDS, a build folder whose top GDS merged older partition GDS and abstracts, a file that grew while it was copied |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification with floorplan, clocking and derivations), the interface note, the design review, the constraints note |
| `rtl/` | SystemVerilog, one module per file: `common/` (package, queues, SRAM, clock-gate and synchronizer wrappers), `slice/`, `reorder/`, `top/` |
| `model/` | the cycle-exact reference model (SystemVerilog, used by the testbench), the hash and key-set tools and the queue model (Python), behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/` | test inputs the project writes (`cases/`) and the four-state reset bench |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings and floorplans |
| `scripts/` | the project's own checks (floorplan, four-state reset, Vt mix, scan shift, flat timing) and the bump-source generator |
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
| `make check` | the landing checks (this is the test command); ends with `N passed, N failed` |
| `make slice-place`, `make reorder-place`, `make top-place` | a level through detailed placement, each stage checkpointed under `build/LEVEL/` |
| `make slice-final`, `make reorder-final`, `make top-final` | scan chains, clock tree, routing and GDS of a level |
| `make slice-final-views`, `make reorder-final-views` | the abstract and the slow, typical and fast timing views of a routed partition, one corner a session |
| `make sjf_slice-final-picture` (and `sjf_reorder`, `sjf_top`) | the layout picture of a finished level from its final DEF |
| `make signoff` | every level to GDS, the sign-off command on each, and the own checks |
| `make scan-shift`, `make flat-timing` | the scan shift simulation and flat timing across the levels |
| `make four-state` | the four-state reset simulation in Icarus |
| `make proofs` | the equivalence proofs of mutant survivors |
| `make handoff`, `make handoff-eco` | the hand-off files of the base and the ECO revision, with a manifest, into `build/handoff/` |
| `make views-vs-flat` | the top's timing with the partitions' views against flat timing, by partition port group |
| `make eco-age-flags` | the proof of the ECO's registered age flags on the patched sources |
| `make eco-src`, `make eco-slice-synth`, `make eco-equiv-off` | the ECO revision's patched sources, its slice synthesis, and the proof that its arbiter with the new bit at 0 equals the base's |
| `make eco-slice-route`, `make eco-checks` | the functional ECO on the routed slice and its own checks (in progress, see Open items) |
| `make vt-mix-LEVEL` | the SLVT share of a placed level |
| `signoff run signoff/LEVEL.toml` | the full sign-off run of a level |

Layout stages run on a fixed thread count per level (eight at every level
since run 09; the slice ran on four before), since their results depend on
it; `make THREADS=N` sets every level and reruns its stages.

`build/` is meant to be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean clone starts empty.
