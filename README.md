# Ansan-SJF

Ansan-SJF is the semi-join filter cascade of an analytics accelerator. It
takes fact-table rows on a 320-bit AXI4-Stream, two per beat, filters each
row against up to four dimension tables in four filter slices (Bloom filter
and perfect-hash key set, two probe lanes each), and returns the survivors in
fact-table order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.1 GHz
(909 ps) as three levels: the top `sjf_top`, the filter slice `sjf_slice`
(one hardened partition placed four times, 10 SRAMs each) and the reorder
partition `sjf_reorder` (4 register files).

![The slice routed (run 05): banks in the west and east columns, key-set
copies at the ends of the centre column; standard cells dark, signal wires
over the macros in colour.](runs/slice_final.png)

The routed reorder partition (run 07) is in `runs/reorder_final.png`, the
top placed (run 03) in `runs/top_placed.png`, and the slice after global
route (run 04) in `runs/slice_grt.png`.

**Status: not signed off.** Every level is routed, streamed to GDS and
through the sign-off command, and flat timing has run across the hierarchy
on extracted parasitics. No level passes: the slice fails slack, slew and IR
drop (runs 05 and 06), the reorder partition the same three (run 07), and the
top fails timing by far, mostly through its clock gates (run 07). Scan shift
passes on the final netlists of all three levels. The RTL is not frozen and
the outlines are not fixed. Figures come from runs 01 to 08 (commits 6b045c2
to 64674c1): the slice's layout from run 05, the reorder partition's from
run 07, the top's full sign-off run from run 07 (flow of commit 25882aa),
and the top with the corrected clock-gate trees from run 08 (commit 64674c1,
routed, sign-off run without drc and mutants). `make check` passed on a clean
clone of commit 2c1e27a and of the commit that last changed this file. Known
misses stand in `signoff/pending`.

## Targets and results

Figures from the runs in `runs/` (index in `runs/index.rst`). Every SRAM
timing rests on the kit's typical-only fakeram views, so these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps at SS, 5% OCV, 25 ps setup uncertainty | slice -39.9 ps (clear flop to 2,048 bank data pins); reorder -2.7 ps (a status clock-gate enable); top -808.2 ps in run 07 (clock-gate taps left 155 to 171 um from their gates), -611.8 ps in run 08 (only the unbuffered ring word into slice 0); flat timing -1,015.3 ps (run 08) | 05, 07, 08 |
| arbiter loop reserve for the ECO | at least 90 ps after routing | 89.1 ps in the routed slice | 05 |
| throughput | at least 1.8 rows per cycle (goal 1800 per 1000 cycles) | 1830 per 1000 cycles, RTL, CQ_DEPTH 8 | 01, bench `workload` |
| build rate | one key per cycle per slice | 0.968 to 0.975 | 01, bench `build` (open) |
| hold | no negative slack at any corner | slice -4.3 ps at FF; reorder +8.0 ps; top -775.8 ps in run 07, -25.6 ps slow and -64.3 ps fast in run 08 (flat timing the same) | 05, 07, 08 |
| top clock tree | trunk balanced against the partitions' insertion delays | flat, slow corner, run 08: top flops 489.2 to 702.1 ps (423.6 to 1,391.1 in run 07), slice arbiter loops 564.1 to 600.6 ps, reorder flops 584.3 to 611.3 ps; port skew 71.7 ps against 45.5 | 07, 08, `make flat-timing` |
| port budgets | ingress 410 ps, egress 365 ps, ring 5 ns | in the SDC, early sign-off passes at every level | CI |
| SLVT share | at most 28% of cells | 9.65% (routed slice), 14.0% (placed reorder), 1.1% (placed top) | 05, 07 |
| utilization | 56% in both partitions | 58.5% routed slice, 56% placed reorder (61% after repair) | 05, 07 |
| top channels | at most 10 um | 9.97 um widest | 03, top floorplan check |
| aspect ratios | top 3.5:1, slice 1:1.5, reorder 1:1, each within 10% | 3.25, 1.40, 1.00 | 03 |
| routing layers | partitions M6 (supply M7), top M7, M8 and M9 power | every level routed to 0 router markers within those layers | 05, 07 |
| static IR drop | 3% per rail (0.5% a partition, 2.5% top) | slice 0.739%; reorder 1.49% VDD and 1.53% VSS; top 3.27% VDD and 4.40% VSS from the bumps | 05, 07 |
| size | about 118,000 placed cells, 44 macros | 183,600 synthesized cells (4 x 37,044 + 10,611 + 24,813), 44 macros | 02 |
| cycle-exact model | every port cycle equal to the model, RTL and netlists | bench passes on the RTL at every level; gate simulation passes on the synthesized and final netlists of every level | CI, 07 |
| coverage | 90% of lines and branches at every level | 100% of lines and branches at every level | CI from run 06 |
| mutants | 26 of 30 and 14 of 20 caught | pass at every level | CI, 07 |
| scan shift | every chain flushes and shifts a pattern | final netlists: slice 8 chains and 9,551 flops, reorder 8 and 1,431, top 9 chains and 50,456 flops through all partitions | 06, 07 |
| sign-off | SIGNOFF PASS at every level | slice FAIL (ir, slack, electrical); reorder FAIL (ir, slack, electrical); top FAIL (see Open items) | 06, 07 |

Outlines (not yet frozen): die 768.2 x 236.5 um (181,696 um2) at the top,
slice 159.6 x 222.5 um (35,501 um2, core 157.4 x 220.3 um), reorder 68.0 x
68.0 um (4,626 um2, core 65.8 x 65.8 um).

## Open items

Every level is routed and through sign-off once. Still open, each with its
figure (details in `runs/07-reorder-routed-top-pass.rst`):

- Top clock gates (run 07, corrected in run 08). The group taps stand in the north channel above
  each gate's placed position, the tree builder then moves the gate towards
  its registers, and the tap's one-sink net is left unbuffered: 47 gates end
  over 50 um from their taps, the ingress gates 155 to 171 um. That gives
  the top's hold (-775.8 ps), most of its setup, the clock slew misses (583
  pins over 60 ps at TT, 2.2 ns at one gate) and the port skew. A tree stage
  that holds the gates in place and buffers long clock wires was tried to
  global route: hold -39.6 ps and setup -579.0 ps there, against -832.6 and
  -865.3 ps. That change is in the top's tree stage from commit 64674c1.
  Run 08, routed with it: setup -611.8 ps (43 endpoints, all the ring word
  below), hold -25.6 ps at SS and -64.3 ps at FF, clock slew over 60 ps on
  604 pins at TT (the ring-word flops), port skew 71.7 ps. Its sign-off run
  left out drc, mutants, bench and coverage; `signoff/pending` and
  `runs/signoff.csv` still give run 07's full run.
- Top ring word into slice 0: one BUFx5 drives 116 fF, 3.0 ns of slew and
  1.0 ns of wire at `u_slice0/ring_in_data`; repair leaves it.
- Top ingress placement: the ingress and Q0 overflow the 10 um west strip
  into the north channel and the south margin, so enable logic and the
  registers it gates stand up to 228 um apart (run 06 setup -144.6 ps).
- Top sign-off checks that fail besides slack (drc, lvs and routing pass):
  levels (the partitions fail), clocks, electrical (117 pins
  over the slew limit at SS), ir (3.27% and 4.40% against 2.5%), macros (the
  top's database carries the reorder partition from its placed abstract,
  whose obstructions start 0.18 um higher than the routed abstract's), equiv
  and rtl (the 40 partition scan inputs that the flow rewires, which
  `[[inserted]]` cannot name since they are no ports; and 4 registers
  undecided). These two stand as `tool:` rows in `signoff/pending`, and the
  scan shift through every partition stands in for the stitched pins. The crossings miss is fixed in the configuration (passes on a
  `--only` run).
- Slice (`signoff/pending`): setup -39.9 ps from the clear flop, hold
  -4.3 ps, slew on 38 pins at SS, IR drop 0.739%. A register per bank for
  the clear is the RTL change the runs call for.
- Reorder partition (`signoff/pending`): setup -2.7 ps, slew over 0.32 ns on
  18 pins at SS (repair holds slew to the limit with no margin), IR drop
  1.49% with M5 straps at 2.7 um.
- RTL freeze and outlines: not declared. The slice's clear register and a
  decision on the ingress strip come first.
- Build rate: the cascade loads 0.97 keys per cycle per slice against one
  (run 01).
- Cell counts are above the architecture's estimates at every level (run 02),
  below the locked ceilings.
- Mutant survivors (every level passes its bars): a drop tag that loads while
  its valid is low, the reset of a slice's ready flop that the queue in front
  never samples in reset, the output FIFO's read side opening late in test
  mode while empty, and one writer's window hit in the reorder status table.
  The last is argued, not proved.
- The top's back-end scripts repeat parts of the partitions' (chain tracing,
  corner loading).
- No clock slew limit is set in the SDC, so the project has no clock-slew
  script of its own; sign-off's clocks check holds clock pins to 60 ps at TT.

## Own checks

Each check that the project writes was seen to fail once on a bad input.

| check | holds | seen to fail on |
|---|---|---|
| testbench (`tb/`) | every core-clock port equal to the model each cycle, ring words by content and order, resets | a flipped slot bit, a dropped beat, a ready high in reset, corrupted ring data, a missing key-set file (planted in a stand-in top); the mutants |
| model assertions | at most 256 in flight, no queue overflow, each sequence number retired once | broken copies of the model |
| flow checks through global placement | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected | the real SDC before the scan-enable fix (9,587 endpoints), a misspelled port, a macro off its tracks and one overlapping |
| `scripts/check_floorplan.tcl` | partition utilization 56%, keep-outs, pin sides, macro orientation, routing layers, scan flops | a wrong bank orientation; a missing database |
| `scripts/check_top_floorplan.tcl` | aspect ratios of all levels, channels at most 10 um, top pin sides | a slice moved 16 um, two pins moved; a missing database |
| `scripts/four_state_reset.tcl` | no control output unknown after each reset (Icarus) | the RTL before the egress fix (tlast and keep unknown), a FIFO count and a Gray pointer without reset |
| `scripts/check_vt_mix.tcl` | SLVT at most 28% of cells | a lower limit, an unknown cell flavour, a file that is no database |
| `scripts/scan_shift.tcl` | a flush and a pattern through every chain of a level, from its final netlist once it exists, with each partition's chain segment at the top (Verilator) | a cut chain, two swapped flops, a top chain report without one partition segment |
| `scripts/flat_timing.tcl` | setup and hold across all levels at SS and FF in both modes, every copy with its own parasitics; clk_core insertion and skew by level copy and for the arbiter loop's registers once every level is routed | a missing netlist, a link that does not resolve, constraints whose core clock has another name (no clk_core arrival for the clock report) |
| `scripts/bump_sources.tcl` | writes the top's bump feed points from its grid (`signoff/sjf_top.bumps.toml`) | a database with no supply grid |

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
| `signoff/` | sign-off configurations and the locked limits |
| `designs/` | the design description of each level for the sign-off command |
| `runs/` | the run table, run records and the layout pictures (`make top-picture`, `make slice-picture`) |

## Tools

The project needs the machine's `signoff` command (the sign-off judge), Yosys
with its built-in `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus
Verilog 13, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`. No kit file is copied into the repository.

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
| `make vt-mix-LEVEL` | the SLVT share of a placed level |
| `signoff run signoff/LEVEL.toml` | the full sign-off run of a level |

Layout stages run on a fixed thread count per level (four for the slice,
eight for the reorder partition and the top), since their results depend on
it; `make THREADS=N` sets every level and reruns its stages.

`build/` is meant to be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean clone starts empty.
