# Ansan-SJF

Ansan-SJF is the semi-join filter cascade of an analytics accelerator. It
takes fact-table rows on a 320-bit AXI4-Stream, two per beat, filters each
row against up to four dimension tables in four filter slices (Bloom filter
and perfect-hash key set, two probe lanes each), and returns the survivors in
fact-table order on a 128-bit AXI4-Stream. It is built in ASAP7 at 1.1 GHz
(909 ps) as three levels: the top `sjf_top`, the filter slice `sjf_slice`
(one hardened partition placed four times, 10 SRAMs each) and the reorder
partition `sjf_reorder` (4 register files).

![The top level placed (run 03): the west strip, the four slices with 10 um
channels, the north channel and the reorder partition at the east end.
Partitions are drawn by outline and supply straps.](runs/top_placed.png)

The slice after its clock tree and global route (run 04) is in
`runs/slice_grt.png`.

**Status: not signed off.** Every level is placed at 909 ps. The slice is
routed and streamed, and its sign-off run fails on slack, slew and IR drop
(run 05). The reorder partition's detailed route has not converged, and the
top is routed globally on the partitions' placed views (see Open items). The
figures below come from runs 01 to 05 (commits 6b045c2 to f37396f), and `make check` passed on a clean clone of commit
df22475. Known misses that the project's own scripts measure stand in
`signoff/pending`.

## Targets and results

Figures from the runs in `runs/` (index in `runs/index.rst`). Slack before
routing rests on ideal clocks and estimated wires, and every SRAM timing rests
on the kit's typical-only fakeram views, so these are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 909 ps at SS, 5% OCV, 25 ps setup uncertainty | placed WNS +7.3 ps (slice), +42.7 ps (reorder), +5.2 ps (top), TNS 0; after clock tree and global route +14.3 ps (slice), +15.8 ps (reorder) | 03, 04 |
| arbiter loop reserve for the ECO | at least 90 ps after routing | 120.6 ps after placement, 104.1 ps after the clock tree and global route; detailed routing not done | 03, 04 |
| throughput | at least 1.8 rows per cycle (goal 1800 per 1000 cycles) | 1830 per 1000 cycles, RTL, CQ_DEPTH 8 | 01, bench `workload` |
| build rate | one key per cycle per slice | 0.968 to 0.975 | 01, bench `build` (open) |
| hold, fast corner | no negative slack | after clock tree and global route +9.9 ps (slice), +10.0 ps (reorder); top not judged | 04 |
| port budgets | ingress 410 ps, egress 365 ps, ring 5 ns | in the SDC, early sign-off passes at every level | CI |
| SLVT share | at most 28% of cells | 10.5% (slice), 14.1% (reorder), 1.2% (top) | 03, `make vt-mix-LEVEL` |
| utilization | 56% in both partitions | 56% and 56% | 03 |
| top channels | at most 10 um | 9.97 um widest | 03, top floorplan check |
| aspect ratios | top 3.5:1, slice 1:1.5, reorder 1:1, each within 10% | 3.25, 1.40, 1.00 | 03 |
| routing layers | partitions M6 (supply M7), top M7, M8 and M9 power | set in the flow; nothing routed yet | |
| static IR drop | 3% per rail (0.5% a partition, 2.5% top) | slice 0.739% (over its 0.5% share); others not run | 05 |
| size | about 118,000 placed cells, 44 macros | 183,600 synthesized cells (4 x 37,044 + 10,611 + 24,813), 44 macros | 02 |
| cycle-exact model | every port cycle equal to the model, RTL and netlists | 12 of 12 bench runs pass on the RTL; netlists not run | CI |
| coverage | 90% of lines and branches | top: 100% of lines, 97.1% of branches | `signoff run --only coverage` at 84be69e |
| mutants | 26 of 30 and 14 of 20 caught | pass at every level (top 3 survivors of 50, slice 2, reorder 0) | CI at e248d76 |
| sign-off | SIGNOFF PASS at every level | slice: SIGNOFF FAIL (24 checks pass; slack -39.9 ps setup and -4.3 ps hold, slew on 38 pins, IR drop 0.739% against 0.5%); reorder and top not run | 05 |

## Open items

Work that has landed covers the specification, the model, the RTL of every
level, the testbench, the constraints, the flow through detailed placement,
and the back end through global routing. Still open:

- Detailed routing, GDS, the partition views from routed databases, and
  every full `signoff run` (`make signoff` runs them all). The partitions'
  detailed routes still had 4,932 (slice) and 5,835 (reorder) markers after
  two iterations; the reorder partition is wire-bound at 56% next to its
  register files (run 04).
- The top's clock tree: 716 to 1,010 ps of latency at the slow corner, and no
  balancing against the partitions until their routed views exist (run 04).
- Flat timing across the levels on the placed databases: -35.3 ps of setup at
  the slow corner from a slice's ready into the top's Q0 count, and hold
  misses ahead of hold repair (`make flat-timing`). Scan shift passes on both
  partitions; the top's chains are stitched but not yet simulated.
- IR drop has not been run, and the top has no bump sources in its
  configuration yet.
- Build rate: the cascade loads 0.97 keys per cycle per slice against one.
  A slice fed without a stall loads 0.993, and the four-entry queues between
  slices cost the rest (run 01).
- Cell counts are above the architecture's estimates at every level (run 02),
  mostly because ASAP7 scan flops have only an inverted output. They are below
  the locked ceilings.
- Mutant survivors (every level passes its bars). Five mutants change
  nothing that we could make reach a port: a drop tag that loads while its
  valid is low (two draws), the reset of a slice's ready flop that the queue
  in front never samples in reset, the output FIFO's read side opening two
  ring cycles late in test mode while it is still empty, and one writer's
  window hit in the reorder status table, which needs a slice 3 drop to
  overtake an older survivor of its lane. The last is argued, not proved.
- Outlines are to be fixed at RTL freeze, which has not been declared.
- The top's back-end scripts repeat parts of the partitions' (chain tracing,
  corner loading) and are to be merged.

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
| `scripts/` | the project's own checks (floorplan, four-state reset, Vt mix) |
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
| `make signoff` | every level to GDS, the sign-off command on each, and the own checks |
| `make scan-shift`, `make flat-timing` | the scan shift simulation and flat timing across the levels |
| `make four-state` | the four-state reset simulation in Icarus |
| `make vt-mix-LEVEL` | the SLVT share of a placed level |
| `signoff run signoff/LEVEL.toml` | the full sign-off run of a level |

`build/` is meant to be a link to a folder outside the checkout (for example
under `/var/cache`), so that a clean clone starts empty.
