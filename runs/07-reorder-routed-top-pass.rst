Run 07: reorder partition routed and signed off as far as it goes; top to GDS
==============================================================================

Commits 40bd55f to the commit of this record. Thread counts are now set per
level: four for the slice, eight for the reorder partition and the top. The
slice's layout is that of run 05.

Reorder partition: the clock hotspot
------------------------------------

Run 06's detailed route kept 1,093 markers after eight iterations. They were
not spread over the core: 470 of the 640 in the last report lay in a 10 x 15
um patch east of the record files, 226 of them on clock nets of the status
table's gated rows (``clknet_0_u_status.g_row[N].row_clk``). The patch held
71 BUFx16f, 42 clock gates and 66 row flops, 107 um2 of cells in 150 um2. Each
of the 64 gated rows (twelve flops) had a BUFx16f at the root of its tree, and
the tree's root nets took double spacing. 291 BUFx16f stood in a block of
1,431 flops.

Trials of the clock-tree stage in a scratch folder, judged at global route:

.. list-table::
   :header-rows: 1

   * - root buffer, rule
     - cell area in the patch
     - after the tree, slow setup / hold (ps)
     - global route, slow setup / hold (ps)
   * - BUFx16f, double spacing (run 06)
     - 107 um2
     - +14.1 / +21.4
     - +14.0 / +23.5
   * - BUFx4, double spacing
     - 94 um2
     - +1.5 / +24.6
     - +11.6 / +23.3
   * - BUFx8, no BUFx12f in the tree
     - 97 um2
     - +11.9 / +23.7
     - +10.8 / +23.1
   * - BUFx4, no rule
     - as BUFx4
     - +1.5 / +24.6
     - +11.3 / +23.3

With BUFx4 roots and no non-default rule the detailed route went 3,034,
308, 42, 1, 1, 0 markers in under ten minutes. Its sign-off run then failed
the clock slew at TT on two row flops (63.9 ps against 60), so the roots are
now BUFx8, still without the rule. That route went 3,442, 353, 31, 15, 15, 0.

Reorder partition: sign-off
---------------------------

The first sign-off run (BUFx4 roots) found a combinational loop and two
drivers on ``beat_keep[8]`` in ``final.v`` only: the port buffer had moved the
port onto a net of its own, the old net kept the port's name and also fed
the other seven keep bits, and ``write_verilog`` wrote both under one name.
The layout was right (LVS and DRC passed). The finish stage now renames such
nets before any netlist or parasitics are written (``flow/port_nets.tcl``;
one net in the reorder partition, none in the slice). It also showed 3.28%
IR drop at the record files' pins, where one M5 strap at 5.4 um crossed each
8.36 um file, -15.0 ps on status clock-gate enables (25 ps lost from global
route to extraction), and 20 unread inputs: sequence bits 0 and 8 of each
drop tag and survivor row, which the design does not need (bit 0 is the lane,
and at most 256 numbers are in flight). These are now listed under
``[[allow]]`` with that reason.

With BUFx8 roots, a 30 ps setup margin after the tree and M5 at 2.7 um, the
reorder partition's sign-off run (``--record``, ``-j 3``):

``SIGNOFF FAIL sjf_reorder (not signed off): 24 passed; failed: ir, slack,
electrical``

- slack: setup -2.7 ps at SS, ``lane_valid[1]`` to a status row's clock-gate
  enable, 1 of 3,236 endpoints; hold +8.0 ps.
- electrical: slew over 0.32 ns on 18 pins at SS (worst 0.328 ns), 15 at TT
  and 23 at FF (0.333 ns). Global route repairs slew to the limit with no
  margin.
- ir: 1.49% (VDD) and 1.53% (VSS) at the record files, against 0.5%.
- passed, among others: structure, equiv, rtl, lvs, drc, routing, clocks,
  gatesim, crossings, coverage, mutants, bench.

Scan shift on its final netlist: 8 chains, 1,431 flops, 0 mismatches.

The tree stage's input
----------------------

The tree stage read ``scan_chains.txt`` and wrote its own order over it, so
a second run of the stage started from another order and gave another
database (the slice's tree stage gave a different ``cts.odb`` on a rerun). The
chains stage now writes ``scan_chains_placed.txt``, which the tree stage reads.
With that, the slice's tree stage gives run 05's database again, byte for
byte, and its routed layout stands.

Top: placement, tree and global route
-------------------------------------

The top ran again from its floorplan against the new reorder views (eight
threads). After the tree: slow setup -34.6 ps, hold +14.6 ps; fast hold
+9.3 ps (run 06: -144.6 ps). Global route: no overflowed gcell at the first
pass, but slow setup -2,019.1 ps and hold -832.8 ps before repair, and
-865.3 ps (TNS -657,466 ps) and -832.6 ps (TNS -665,995 ps) after it; fast
hold -782.8 ps. The stage took 23 minutes.

The hold misses came from the clock gates. The group taps stand in the north
channel above each gate's placed position, and the tree builder then moved 47
gates towards their registers, over 50 um from their taps: the ingress gates
went from the north channel to the west strip, 155 to 171 um away. The tap's
net has one sink, so the builder does not buffer it (CTS-0041). At global
route the ingress skid buffer's head gate saw 969 ps from its tap to its
gated clock, and every shift path into its registers missed hold by up to
833 ps.

A trial of the tree stage in a scratch folder, judged at global route: the
gates are held in place (FIRM) while the trees are built, and
``repair_clock_nets`` then buffers long clock wires (39 nets, 67 buffers).
The balance converged as before (latest 603.8 ps, earliest 25.4 ps before
it). After the tree: slow setup -38.9 ps, hold +10.4 ps. Global route:

.. list-table::
   :header-rows: 1

   * - tree stage
     - first pass, slow setup / hold (ps)
     - after repair, slow setup (TNS) / hold (TNS) (ps)
     - fast hold (ps)
   * - as run 07
     - -2,019.1 / -832.8
     - -865.3 (-657,467) / -832.6 (-665,995)
     - -782.8
   * - gates held, long clock wires buffered
     - -1,150.7 / -39.6
     - -579.0 (-6,722) / -39.6 (-564)
     - -89.3

The worst setup path in the trial is the ring word from
``u_top_node.ring_out_data[40]`` into ``u_slice0/ring_in_data[40]``: one BUFx5
drives 116 fF, 1,003 ps of wire and a 3.0 ns slew at the pin. Repair leaves
it, as in run 06. The tree-stage change was not in the routed top below,
which had already started its detailed route; it is the first change for the
next run.

Top: detailed route, GDS and sign-off
-------------------------------------

Detailed route on eight threads (62 minutes): 15,708, 2,283, 1,524, 102, 5,
3, 3 and then 0 markers. Finish: slow setup -808.2 ps, hold -775.8 ps; fast
hold -732.5 ps. The GDS merges both partitions' GDS.

``signoff run signoff/sjf_top.toml -j 4 --record`` (figures in
``runs/signoff.csv``, 2 h 15 min, most of it drc): SIGNOFF FAIL, 20 passed;
failed equiv, rtl, crossings, macros, ir, slack, clocks, electrical and
levels (the partitions' own reports say FAIL). drc, lvs, routing, structure,
design, bench, coverage, mutants, gatesim and power passed.

- slack: setup -808.2 ps at SS (1,398 of 23,827 endpoints), on the ingress
  clock-gate enables; hold -775.8 ps (1,679 endpoints) on the skid buffer's
  registers behind the far gates; at FF the ring word into slice 0.
- clocks: port skew 721 ps at SS; clock slew over 60 ps at TT on 583 pins.
- electrical: slew over 0.32 ns on 117 pins at SS, worst 2.2 ns at the skid
  buffer's head gate.
- ir: 3.27% (VDD, at slice 1) and 4.40% (VSS, at the reorder partition)
  from the bumps, against 2.5%.
- macros: the top's database holds the reorder partition's placed abstract,
  whose obstructions start at y = 1.057 um; the routed abstract's start at
  0.877 um.
- equiv and rtl: the 40 partition scan inputs differ from the synthesized
  netlist and the RTL, since the flow stitches them. ``[[inserted]]`` accepts
  only the level's own ports (a run naming ``u_slice*/scan_in*`` stopped with
  "matches no port of the final netlist"). rtl also left 4 registers
  undecided.
- crossings: the reset entry for shift mode matched nothing, since the check
  searches no shift mode. Without it crossings passed on a ``--only`` run.

Scan shift on the top's final netlist, through every partition's own final
netlist (``make scan-shift-sjf_top``): 9 chains, 50,456 flops, 0 mismatches.

Flat timing
-----------

``make flat-timing``: every level's final netlist and SPEF, each slice copy
read with its own path, one sta session a corner and mode.

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - slow, func
     - -1,136.4 / -567,523
     - -775.8 / -749,349
   * - slow, shift
     - +4,010.8 / 0
     - -60.9 / -125.9
   * - fast, func
     - -809.8 / -194,808
     - -732.5 / -731,645
   * - fast, shift
     - +4,269.4 / 0
     - -190.2 / -750.4

The clock report (slow corner): partition flops 492.5 to 551.5 ps, each
slice's arbiter loop within 22.5 ps, slice SRAMs 514.8 to 557.5 ps, reorder
flops 513.7 to 540.8 ps; top flops 423.6 to 1,391.1 ps, the late ones behind
the far clock gates. The clock report was seen to fail on constraints whose
core clock was renamed (no clk_core arrival at any register).

Next: the tree-stage change above, buffering the ring word into slice 0, a
decision on the ingress strip, the top reading the routed partitions'
abstracts, a slew margin in repair, and the slice's clear register.

Run 08: the top with the tree-stage change
------------------------------------------

Commit 64674c1's flow, built in a second clone from run 07's placed top and
the same partitions (eight threads), so run 07's layout above is unchanged.
Global route: slow setup -579.0 ps, hold -39.6 ps (as in the trial).
Detailed route: 17,916, 2,274, 1,646, 97, ... 16, then 0 markers (108
minutes beside other runs). Finish: slow setup -611.8 ps (TNS -4,980 ps),
hold -25.6 ps (TNS -49.7 ps); fast hold -64.3 ps (TNS -9,700 ps).

Sign-off without drc, mutants, bench and coverage (``--only``, SIGNOFF
PARTIAL; the RTL and the flow up to placement are those of run 07, whose
full run passed drc, mutants, bench and coverage): lvs, routing, gatesim,
crossings, structure, sdc and power pass. Open:

- slack: setup -611.8 ps at SS, 43 endpoints, all the ring word from
  ``u_top_node.ring_out_data`` into ``u_slice0/ring_in_data``; hold -25.6 ps
  at SS (4 endpoints, the release pointer into the ingress) and -64.3 ps at
  FF (556 endpoints, shift paths in the ingress).
- clocks: port skew 71.7 ps at SS against 45.5 ps (78 of 539 port
  registers); clock slew over 60 ps at TT on 604 pins, worst 379 ps at the
  top node's ring-word flops.
- electrical: slew over 0.32 ns on 83 pins at SS, worst 0.50 ns.
- macros, equiv and rtl: as in run 07; ir 3.27% (VDD) and 4.40% (VSS),
  as in run 07 (a ``--only power,ir`` run).

Flat timing on run 08's top with the partitions of run 07: slow func setup
-1,015.3 ps (TNS -12,215 ps), hold -25.6 ps; fast func hold -64.3 ps; shift
hold -25.6 ps (slow) and -24.7 ps (fast). Clock report, slow corner: top
flops 489.2 to 702.1 ps (1,391.1 ps in run 07), slice arbiter loops 564.1 to
600.6 ps, reorder flops 584.3 to 611.3 ps.

Run 08's databases are in the build folder; its figures are not in
``runs/signoff.csv``, which holds run 07's full run.
