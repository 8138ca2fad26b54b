Run 18: bar landings in the reorder partition, ring clock leaves, egress handshake pins and a second repair round at the top
=========================================================================================================================

Commits 544a371 to 8318fde (flow) and the commit of this record. The top on eight threads, the
reorder partition on four. The slice is the signed-off one of run 12e.

Causes carried from run 17
--------------------------

Run 17's top missed sign-off on three classes.

- **drc, 180 M4.W.3 markers.** They are not the top's shapes. They are the
  M4 of the reorder partition's V4 vias onto its record files' M4 supply
  bars: pdngen draws that M4 as the whole crossing of a 0.216 um band strap
  and a 0.096 um bar. The kit ships the record files without layout, so the
  0.216 x 0.096 um piece stands alone in the GDS, and the deck allows no M4
  piece under 0.481 um long whose height is an even multiple of 24 nm. The
  partition's own drc sampled 36 of its 49 windows, none of which held such
  a via; the top's drc sampled one that did. A scratch KLayout count with the
  deck's M4.W.3 expression over the whole partition GDS found 888 such
  edges (not a check of the project, and not kept).
- **Clock slew, 111 ring clock pins over 60 ps at TT.** The tree builder
  put the leaf buffers of the ring clock's register tree up to 110 um from
  their registers (clkbuf_3_7_1 at x = 631 um for registers at 700 to
  747 um) and gave other leaves up to 20 registers over 116 um of the north
  channel. Placement estimates at SS: 188.7 ps at ``ring_out_data[47]``.
- **Setup, -9.1 ps at the egress gate copies' enables.** ``m_axis_tready``
  entered at the south end of the east edge, ran 135 um north to the egress
  queue's head logic under the reorder partition and came back 60 to
  100 um south to the clock gate copies of the egress data registers.
  Those copies' clocks lead their registers by the gate and its own tree,
  and the registers, the egress port registers, are clocked 30 ps before
  the mean of all port registers.

Fixes
-----

- Reorder partition: each bar via is drawn again with one row of bar cuts
  and an M4 of 0.072 um (three minimum widths) from the bar's lower edge, on
  the 24 nm grid (``flow/sjf_reorder/pdn.tcl``, 444 landings). Rebuilt from
  its grid.
- Top tree stage: each ring clock leaf whose sinks lie more than 30 um from
  its driver is reached through buffers at most 40 um apart, and a leaf
  whose sinks spread wider than 30 um, or number more than 8, gets a buffer
  for each group in order of x (``flow/sjf_top/cts.tcl``; 9 leaves, 38
  buffers). A second call of the tree builder for the ring clock alone
  stopped in its characterization (CTS-0065).
- Top floorplan: the handshake pins stand at the north end of the egress
  pins, beside the egress queue's head (``flow/sjf_top/floorplan.tcl``).
- Top repair, second round (``flow/sjf_top/eco_skew.tcl``, the top's last
  checkpoint is now ``eco2``). On the extracted layout of round 1, every
  clock gate whose enable has less than 15 ps of setup slack, and misses by
  less than 30 ps, gets a BUFx2 beside its clock pin (26 gates: the egress
  gate copies, the egress queue's entry gates, one head gate copy and three
  ingress port gate copies). Every buffer on a signal net with over 120 ps
  of slew at a load is sized up to BUFx12f (887 buffers). Then the round's
  own repair and routing run.

- Top repair, third round (``flow/sjf_top/eco_clock.tcl``), for the two
  clock items that sign-off of the second round still failed (15 clock pins
  over 60 ps at TT, up to 83.7 ps, on a leaf of the slice 1 to 2 channel's
  free registers whose driver stands 78 um south of its north channel
  registers; port skew 48.1 ps against 45.45 ps, 19 of 535 port registers,
  the egress ones early). Register clock pins with over 70 ps of slew at SS
  get a buffer at their centre for each leaf net (15 pins, 3 buffers), and
  port registers clocked more than 30 ps before the mean of every register
  (478.8 ps at SS) get a BUFx2 ahead of them for each leaf net (103
  registers, 10 buffers).
- Top repair, fourth round: the plain repair on the third round's extracted
  layout, where hold at FF read -0.01 ps on a shift path into a register
  behind a new leaf buffer. The top's last checkpoint is now ``eco4``.

The sizing step of round 2 follows what round 1 did. Round 1 split the net of the
release pointer's bit 4 at its far pin for slew, which left its 500 um of
wire behind a BUFx3 as it was, and its setup repair, timing the changed net
on its global route, saw nothing; the path from ``u_reorder/release_ptr[4]``
to ``release_pipe[0][4]`` came out at -55.0 ps, and a second round with only
the gate delays split it again and reached -79.3 ps.

A hold margin of 20 ps in place of 10 (flat timing read -6.9 ps at FF in run
17) made the tree stage find 10,816 hold endpoints, mostly scan shift paths
between top flops, and stop at its buffer limit after 8,758 buffers with
hold at -34.4 ps. It was taken back before global routing.

Results
-------

.. list-table:: Top, slow corner unless named (ps); flow figures with the flow SDC
   :header-rows: 1

   * - stage
     - run 17
     - run 18
   * - setup after the tree
     - -38.4
     - -9.5
   * - latest latency after the tree
     - 535.1
     - 540.7
   * - first global route: setup, extra iterations
     - -136.1, 20
     - -130.9, 19
   * - global route after repair: setup / TNS
     - -49.8 / -683.4
     - -33.0 / -236.3
   * - global route, detailed route (s)
     - 770, 977
     - 303, 814
   * - repair round 1: setup before, after
     - -17.6, -18.7
     - -28.3, -55.0
   * - repair round 2: setup after, hold at FF
     -
     - -2.5, +5.8
   * - repair rounds 3 and 4: setup after, hold at FF
     -
     - +1.1, -0.0; +1.0, +7.3
   * - final: setup, hold at FF
     - -18.7, +6.1
     - +1.0, +7.3
   * - repair rounds 2, 3, 4 (s)
     -
     - 845, 727, 729
   * - ring clock register pins, worst slew at SS after the tree (estimates)
     - 188.7
     - 21.3 (trial on run 17's database)

Reorder partition of run 18: global route +40.5 ps setup, +10.3 ps hold;
final +28.6 ps and +10.2 ps. ``signoff run --record``
(``build/signoff/sjf_reorder_18``, copied to ``sjf_reorder_full``)::

    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flat timing of run 18 (``make flat-timing``, all levels' final netlists and
SPEF, the top after round 4)::

    FLAT slow func: setup WNS 13.4 ps, TNS 0.0 ps; hold WNS 24.7 ps, TNS 0.0 ps
    FLAT slow shift: setup WNS 4511.2 ps, TNS 0.0 ps; hold WNS 27.0 ps, TNS 0.0 ps
    FLAT fast func: setup WNS 200.0 ps, TNS 0.0 ps; hold WNS 0.6 ps, TNS 0.0 ps
    FLAT fast shift: setup WNS 4695.6 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

After round 2 it read the same but for +13.8 ps setup and +9.4 ps shift hold.
The fast functional hold of +0.6 ps is the thinnest figure of the top.
``make scan-shift-sjf_top``: 9 chains, 50,484 flops, PASS. ``make
views-vs-flat``: 148 of 236 port groups still differ by more than 6 ps
(worst +48.8 ps, ``u_slice0/in1_row`` setup), as in run 17.

Top sign-off of round 2 (``build/signoff/sjf_top_18``, ``--record``)::

    SIGNOFF FAIL sjf_top (not signed off): 26 passed; failed: drc, slack; open: clocks; ...

drc and slack failed only because their pending rows had nothing left to
fail (setup +31.4 ps, hold +2.7 ps at FF; drc clean in the 370 windows the
deck sampled). clocks failed on the port skew and the 15 slew pins above.

Top sign-off
------------

Sign-off of the final top, after round 4 (``build/signoff/sjf_top_18d``,
``--record``, copied to ``sjf_top_full``)::

    SIGNOFF PASS sjf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top sign-off (ps unless named)
   :header-rows: 1

   * - item
     - run 17
     - run 18
   * - setup, worst at any corner
     - -9.1
     - +28.7
   * - hold, worst (FF)
     - passes
     - +2.8
   * - port skew, clk_core at SS (limit 45.45)
     - 30.6
     - 33.1
   * - clock slew at TT, worst (limit 60), pins over
     - 149.9, 111
     - 52.3, 0
   * - drc markers in the sampled windows
     - 180 (M4.W.3)
     - 0
   * - IR drop VDD, VSS
     - passes
     - 1.44%, 2.05%

The revision-2 top (``signoff/sjf_top_eco.toml``, the base top with the ECO
slice's views and GDS, ``make eco-top-gds`` again) was run with ``--only`` on
every check but drc (``build/signoff/sjf_top_eco_18``): 25 checks pass, slack
and clocks among them, whose pending rows (the base top's misses of run 17)
are removed; levels stays open on the ECO slice's verdict.

Release runs
------------

``signoff run --release`` on the base's three levels, from the databases
above (``build/signoff/release_sjf_*``)::

    SIGNOFF PASS sjf_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` then wrote the base revision's 23 hand-off files.

Not run or not checked
----------------------

- The ring clock mend was judged on placement estimates and by sign-off's
  clocks check; its latency change is not balanced against the partitions'
  ring pins (the ring clock's port skew limit is 0.5 ns).
- The 887 sized buffers were not judged one by one; their area and leakage
  are in the sign-off figures.
- No clean ``make signoff`` from an empty build folder was run.
- The revision-2 configurations were not run with ``--release``, and the
  revision-2 top's drc was not run.
