Runs 15 and 16: the top's ingress, gate copies, reset distribution and views
===========================================================================

Commits 998d366 to the commit of this record. The top on eight threads
against the signed-off partitions (slice run 12e, reorder partition run 11c).

Run 15: ingress inside the west strip
-------------------------------------

Run 14b spread Q0 along the south margin and into the north channel. Two
changes keep the ingress near the west edge without widening any strip or
channel:

- The rows of the south margin are cut at the slices' edges, so that only
  the strips and channels keep rows down there. The margin under a slice is
  three or four rows high and 160 um long, and nothing placed there is near
  its logic.
- The top's placement density target is 0.70 (0.60 in the partitions). The
  ingress and Q0 need about 1,400 um2 of cells after the tree in the strip's
  2,220 um2, and at 0.60 the placer pushed a third of them out.

.. list-table:: Ingress cells (``u_ingress``) after global placement, um2
   :header-rows: 1

   * - zone
     - run 14b
     - run 15
   * - west strip
     - 705
     - 780
   * - north channel over slice 0
     - 260
     - 218
   * - south margin
     - 50
     - 0

Clock gate copies
~~~~~~~~~~~~~~~~~

After the tree, every setup miss in run 14 ended at a clock gate's enable
in the ingress. A gate's clock pin leads its registers by the gate and the
tree below it, and an entry gate of Q0 or the skid buffer clocks 177 to 365
registers. Each core clock gate is now copied (same clock, enable and test
enable) until no copy clocks more than 48 registers or registers in more
than one 40 um zone, and each copy moves to the middle of its registers
(``flow/sjf_top/cts.tcl``). Sign-off proves clock gates as enables, so the
copies need no entry of their own.

- The first version split the registers along their longer spread only.
  Three Q0 registers stood 160 um from the rest of their entry, in the
  bottom of the first slice channel, and the gate that kept them had a
  270 ps tree. Setup after the tree was -127.6 ps at that gate's enable.
- The second version also copied the ring FIFOs' gates, which are on the
  ring clock, into the core tree: -4.8 ns. Only gates on the core clock are
  copied now.
- The third gave 211 copies.

.. list-table:: Top clock tree, slow corner
   :header-rows: 1

   * - figure
     - run 14
     - run 15
   * - clock gates (with copies)
     - 59
     - 270
   * - pad stages
     - 117
     - 240
   * - latest latency
     - 589.8 ps
     - 559.9 ps
   * - spread of group means
     - 20.5 ps
     - 54.1 ps (505.8 to 559.9)
   * - hold buffers after the tree
     - 3,587
     - 3,230
   * - setup after the tree
     - -128.3 ps
     - -105.3 ps (30 endpoints, Q0 gate enables in the first slice channel)
   * - first global route
     - 0 overflow after 39 extra iterations
     - 0 overflow after 37 extra iterations

The worst enable after the tree is a copy that clocks 15 Q0 lane-1 registers
at the bottom of the first slice channel: its enable comes from slice 0's
``in1_ready`` on the west edge, 170 um away, through 263 ps of repeaters.

Global route
~~~~~~~~~~~~

::

    [INFO FLW-0204] GRT_FIRST sjf_top (final views): slow setup -3494.5 / -965993.5, hold 4.5 / 0.0; fast setup -2774.3 / -641796.5, hold -46.5 / -2670.1
    [INFO FLW-0253] GRT sjf_top: 0 overflowed gcells after the last incremental pass
    [INFO FLW-0204] GRT sjf_top (final views): slow setup -607.1 / -113450.2, hold 3.9 / 0.0; fast setup -380.1 / -35368.3, hold -50.6 / -2311.0

Every one of the worst endpoints is a synchronous reset load of
``top_rst_n``, the register that takes the reset to every top register in
one cycle. The register stands in the middle of the north channel, but the
repair buffers on its net ran 100 um down the second slice channel and back
up (a BUFx16f at the channel's bottom drove 96 um to the next, 238 ps with
placement parasitics), then west along the north channel to the ingress:
1,354 ps from the register to ``u_top_node.rows_accepted[31]``. The repair
built the tree by fanout and not by place.

Detailed routing was started from this global route with setup far from
met, because this round had no other routed top with the new tree: the
other classes (clock slew and skew, hold, the grid's drop, the routed
abstracts) could only be measured on one. It took 35 minutes on eight
threads and left 4 markers at the north-west corner of slice 0
(x = 11 um, y = 225.5 um), where the ring input, the top node, the north
channel and the ingress meet.

The repair stage (``eco``) on it stopped in the setup repair::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (306, 119) usage=65535 limit=3400

after the resizer could not restore the guides of one net (GRT-0304 on
``wire9998/Y``, a repeater of slice 0's ``in1_ready``). A second attempt
with the setup repair's failure caught stopped the same way in the hold
repair, so that change was taken out again and the top is finished from
its routed database (``ECO_LAST_sjf_top = route``) until the corner below
routes without the detour.

Run 15: sign-off of the routed top
----------------------------------

Verdict::

    SIGNOFF FAIL sjf_top (not signed off): 20 passed; failed: macros, routing, ir, drc, lvs, levels; open: slack, clocks, electrical

(macros, ir and levels failed only on pending rows that no longer fail, now
removed.)

The routed database of run 15, finished without the repair stage
(``ECO_LAST_sjf_top=route``), through ``signoff run --record``
(``build/signoff/sjf_top_15``). Figures at SS unless named.

.. list-table::
   :header-rows: 1

   * - check
     - run 08
     - run 15
   * - slack (setup)
     - -617.9 ps, ring word into slice 0
     - -610.5 ps, slice 0's ``in0_ready``/``in1_ready`` to a Q0 gate copy's
       enable in the first slice channel, 646 endpoints; ``s_axis_tready``
       output -156.5 ps
   * - slack (hold)
     - -25.6 ps SS, -64.3 ps FF
     - -7.9 ps SS, -23.9 ps TT, -46.7 ps FF (281 endpoints, skid to head)
   * - electrical
     - 87 pins over 0.32 ns
     - 192 pins, worst 0.75 ns (repeaters of the detoured nets)
   * - clocks: port skew
     - 71.7 ps
     - 75.3 ps (284 of 537 port registers over 45.5 ps)
   * - clocks: clock slew at TT
     - 604 pins, worst 379 ps
     - 106 pins, worst 147 ps (drop-tag stage flops)
   * - ir
     - 3.27% VDD, 4.40% VSS
     - 1.32% VDD, 2.08% VSS, passes (M8 and M9 straps at 5.4 um)
   * - macros
     - fails (placed abstracts)
     - passes
   * - routing, lvs
     - pass
     - 4 markers (M2 to M4 spacing to slice 0's edge, one M2 short), so lvs
       fails on that short
   * - drc
     - passes (run 07)
     - 102 M4.W.3 markers from (693.9, 217.26) um, over the reorder
       partition's north-west part, in 370 sampled windows; not yet traced
   * - levels
     - fails (partitions open)
     - passes
   * - equiv, rtl, bench, gatesim, coverage, crossings
     - pass
     - pass, and mutants (equiv proves the 211 gate copies as enables)

Both setup classes come from wires that the router took far around:
slice 0's ``in1_ready`` repeater ``wire9998`` has 235 ps of wire in the
flat report, and in the trial below one BUFx24 drives 177 fF into
``u_slice0/ring_in_data[44]``. Both start at the north-west corner, where
the ring input pins, the top node's ring registers, the north channel's
west end and the ingress share about 10 um by 10 um, and the west strip's
vertical tracks are taken by the ingress. The strip is still the limit.

Flat timing and the views
-------------------------

``make flat-timing`` on the final netlists and SPEF of run 15's top and the
signed-off partitions::

    FLAT slow func: setup WNS -616.7 ps, TNS -114093.9 ps; hold WNS -10.3 ps, TNS -26.2 ps
    FLAT slow shift: setup WNS 4295.0 ps, TNS 0.0 ps; hold WNS -9.9 ps, TNS -25.8 ps
    FLAT fast func: setup WNS -274.1 ps, TNS -5272.1 ps; hold WNS -46.7 ps, TNS -5259.6 ps
    FLAT fast shift: setup WNS 4509.0 ps, TNS 0.0 ps; hold WNS -35.0 ps, TNS -191.5 ps
    flat-timing: clock slow all flop                 50011     462.0     529.1     616.6     154.6
    flat-timing: clock slow all_slices loop           8064     480.3     528.0     558.3      78.0

Run 10 read -1,008.2 ps setup and -25.6/-64.3 ps hold in func mode and
-24.7 ps hold in shift mode.

``make views-vs-flat`` (new) times the top twice in func mode, once with the
partitions' final views and once flat, and compares the worst slack through
every partition port group (setup at SS, hold at FF; it fails above 6 ps).
It was seen to fail on a slow slice view with the partition's 5% derate left
in (``tests/cases/derated_view.tcl``: every slice output moved by 17 to
34 ps). On run 08's top it failed on 143 of 236 rows, and on run 15's on
149:

.. list-table:: Views minus flat, run 15, ps
   :header-rows: 1

   * - ports
     - setup
     - hold
   * - slice outputs (44)
     - +1.6 to +15.5 (4 over 6 ps)
     - +1.1 to +12.6 (39 over)
   * - slice inputs (32)
     - -16.0 to +56.3 (29 over)
     - -3.7 to +25.0 (28 over)
   * - slice ring words (8 in, 8 out)
     - +8.2 to +45.7
     - -2.7 to +26.0
   * - reorder outputs (8)
     - +3.9 to +4.9
     - +2.3 to +9.9 (1 over)
   * - reorder inputs (8)
     - +8.2 to +49.8
     - -9.4 to +11.7 (7 over)

The clock-to-output arcs agree within 6 ps in setup, so the top's derate,
the routed insertion delay and the missing clock-port driver each count
once there. Paths into a partition read optimistic: a view's setup and hold
arcs are single numbers written without the partition's own derate, and
the top's derate does not reach timing checks, so the 5% on the internal
data path and capture clock counts nowhere (``u_slice1/in0_row`` in run 08:
143.6 ps of internal data delay and 265.1 ps of capture insertion, 5% of
both is 20.8 ps); the arcs also ignore the input slew. Hold out of a slice
reads up to 13 ps optimistic, because ``write_timing_model`` writes one
clock-to-output table from the latest arrival. The flow's SDC now keeps
20 ps more setup and hold uncertainty at the partitions' clock pins
(``flow/sjf_top/flow.sdc``); the views themselves are unchanged, so the agreement
stays open: the setup and hold arcs need the partition's derate and a hold
view from the earliest arrival.

Run 16 (trial): the reset distribution
--------------------------------------

In a second checkout, from run 15's scan-chain database: ``top_rst_n`` and
the inverters on its nets move to the middle of the north channel, the 47
repair buffers of its tree go, and each region's 293 loads hang on 17
region buffers fed straight from the driver, for the design repair to
buffer. After the tree, setup was -105.3 ps again (21 endpoints). At global
route::

    [INFO FLW-0204] GRT sjf_top (final views): slow setup -2079.4 / -99238.4, hold -10.0 / -11.4; fast setup -1890.4 / -7142.3, hold -65.3 / -3081.3

The reset loads left the worst list, but the ring word into slice 0 took
the north-west corner's detour instead: one BUFx24 drove 177 fF with a
7.2 ns slew at ``u_slice0/ring_in_data[44]``. TNS fell from -113,450 to
-99,238 ps. The change was not taken into the flow; the reset tree and the
corner are the next run's work, judged again at global route.

What failed or went unchecked
-----------------------------

- The top is not signed off, and its repair stage does not run on this
  database (GRT-0229), so no hold, slew or marker repair follows the router.
- The views' error at partition inputs is open.
- The reset change and the corner's congestion were judged at global route
  only.
