Run 25: write-back fences in front of the bank data pins
========================================================

RTL of commit dd1853c, flow of ee5a793, eight threads. The slice was laid
out again with the middle-bank gap of run 24 and a fence for each bank's
write-data drivers, routed, repaired on its routed database, finished and
signed off (SIGNOFF PASS, 28 checks). The top and both revision-2 levels of
the new RTL are not yet routed or signed off.

Cause
-----

The gap between the middle banks, routed first, lowered the first pass's
markers only from 54,838 (run 23's placement) to 50,164, and the mapped
report still showed a band from 65 to 150 um up, now fullest in the west
half of the centre column and in the gap itself::

    150 ......31028652826526252001......
    145 ......402#3##78#5524328100......
    140 ......016#48###4463####100......
    135 ...00..1########475####60.......
    130 .......6####9###257#8##90.......
    125 10000.0###6#####25598###10.00..0
    120 #.02103###9#9###475658#90..0...0
    115 0...1####9788###254468#5........
    110 ....077##9##5##93226547#1.......
    105 ....06###96#4579343746081.......
    100 .10.035##95763792423522#0.......
     95 #.222.09####836835235055.10000.0
     90 .......1#9##424755371100........
     85 .......2##9#527643257030........
     80 .......0#####66722368110........
     75 ......009###99#52306521210......
     70 .......3#####9782442#52100......

    40300 markers: M1 169, M2 16230, M3 12026, M4 6479, M5 2447, M6 294, ...

The distance from each bank's write-data pins to the gates that drive them
explains it. Each bit of a bank's write data is one AND-OR gate that merges
the insert mask into the block read from the same bank's read-data pins.
Global placement put these gates at the lanes' read muxes, which read the
same read data, so that 2,048 write-data wires ran back across the centre
column:

.. list-table::
   :header-rows: 1

   * - placement
     - write-data drivers, mean distance to their pin
     - placed pin density, bins of 20 per um2 and more, peak
     - first pass markers
   * - release 1.0's RTL (registered merge), global placement
     - 6.7 to 14.2 um
     - not measured
     - not run
   * - the new RTL, gap between the middle banks
     - 27.3 to 80.4 um
     - 26, 28.7
     - 50,164
   * - with 6 um fences
     - 7.3 to 8.4 um
     - 8, 24.0
     - 30,601
   * - with 4 um fences
     - 5.6 to 6.5 um
     - 3, 21.6
     - 30,891

Fix
---

``flow/sjf_slice/floorplan.tcl`` now puts each bank's 256 write-data
drivers in an exclusive fence in front of its data pins, from the macro
halo to 4 um into the centre column and over the span of its read-data
and write-data pins (31.8 um). The floorplan stage stops if a bank has
other than 256 drivers. Buffers that repair adds join no fence.

A 6 um fence was tried first. Its global placement held 57.001% of the
core, over the floorplan check's limit of a point above 56%, because the
buffers of the fenced gates' select nets grew by 5.2 um2. The 4 um fence
holds the gates closer together and placed at 56.97%.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - gap only (run 24 trial)
     - 6 um fences
     - 4 um fences (this flow)
   * - global placement, share of the core
     - 56.99%
     - 57.00% (check fails)
     - 56.97%
   * - global placement iterations
     - 1,508
     - 846
     - 542
   * - placement WNS (ps)
     - +2.0
     - +1.9
     - -1.4
   * - global route, SS setup / SS hold / FF hold (ps)
     - -6.2 / +7.6 / +0.3
     - +0.0 / +26.3 / +10.0
     - +10.6 / +25.1 / +7.3
   * - arbiter loop at global route (ps)
     - +63.6
     - +70.3
     - +94.9
   * - global route time
     - 1,418 s
     - 495 s
     - 881 s
   * - markers after pass 0 / pass 1
     - 50,164 / not run
     - 30,601 / 24,502 at 30%, stopped
     - 30,891 / 9,725

Global route had no overflowed gcell in any of them. The slice of run 09,
on release 1.0's RTL, left 30,142 and 9,406 markers after its first two
passes and routed clean in 5,910 s; the fenced slice follows the same
course, where run 23's placement left 54,838 and 33,706. The slice after global route is
in ``runs/slice_grt_25.png``.

The 4 um fenced slice's detailed route (``make slice-route``, eight
threads) ended with no marker and no antenna violation, in 11,645 s at a
peak of 25.1 GB. Markers after each pass, from its log::

    30,891, 9,725, 8,702, 1,141, 343, 117, 93, 74, 53, 53, 43, 23, 8, 8, 0

It laid 672,237 um of wire and 646,641 vias, none above M6.

Repair, finish and sign-off
---------------------------

``make slice-final slice-final-views`` at ed389c7 (flow files as ee5a793)
ran the three repair rounds on the extracted routed database, the finish
and the views. The flow's own timing after each stage, slow setup and fast
hold (worst, ps)::

    global route    +10.6 / +7.3
    before round 1  -38.4 / -6.1   (on the extracted route)
    round 1         -0.8  / +9.7   47 cells resized, 313 hold buffers, 45 slew buffers; 815 nets routed again, 4,865 s
    round 2         +1.2  / +9.6   8 resized, 6 hold buffers; 31 nets, 3,626 s
    round 3         +16.1 / +9.4   9 cells added; 131 nets, 3,484 s
    finish          +16.1 / +9.4   8 chains traced, 9,517 flops, 136 s

Each round's incremental route takes most of its time in the router's first
passes over the whole slice (round 1: 26 and 23 minutes for its first two),
about 1.4 to 1.8 times release 1.0's rounds in run 21 (2,781 and 2,202 s).
The arbiter loop through the banks' ce pins keeps 82.9 ps at the final
stage (bank 0; release 1.0: 73.1 ps), against the plan's 90 ps. The SLVT
share is 10.53% of 45,485 cells (``make vt-mix-sjf_slice``).

``make signoff`` at ed389c7, with ``SIGNOFF_RUN`` set to add ``--record``,
signed the slice off (``build/signoff/sjf_slice_full``)::

    figures: bench_rows_per_kcycle=1847 bench_cycles=4558 bench_build_keys_per_kcycle=1000 bench_build_long_keys_per_kcycle=1000 bench_build_long_keys_per_100kcycle=1e+05 bench_build_long_idle_cycles=0 synth_cells=38123 die_area_um2=35501 core_area_um2=34681 cell_area_um2=7288.3 wire_length_um=6.7225e+05 power_mw=95.099 period_ns=0.909 setup_slack_ns=0.023231 hold_slack_ns=0.010017 timed_endpoints=43528 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS sjf_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +23.2 ps and hold +10.0 ps (release 1.0's slice: +15.3 and +9.9).
Gate simulation passed 24 of 24 items on the final netlist, and drc passed.
The run wrote the slice's figures to ``runs/signoff.csv``. The same make
signed off the reorder partition again with the same figures (SIGNOFF PASS,
28 checks). The routed slice is in ``runs/slice_final_25.png``
(``make sjf_slice-final-picture``).

What was not done
-----------------

- The marker map of the fenced slice was not made: the flow's router writes
  its report only every fifth pass, and a separate first pass for the map
  would not fit in memory beside the route.
- The top and both revision-2 levels of the new RTL. The same ``make
  signoff`` built the top on the slice's final views through its clock
  tree (-22.6 ps slow setup, +9.8 ps fast hold) and global route, and was
  stopped in the first passes of its detailed route. After global route's
  repair the top stands at -135.7 ps (TNS -691.9 ps) slow setup and
  -6.5 ps hold, against -33.0 ps for release 1.0's top in run 18. Its four
  worst paths run from ``top_rst_n`` in the north2 clock region through
  about 700 ps of buffered wire to the enable of ``u_egress_gate.u_icg`` in
  strip 5.
- The revision-2 patch of the new slice was not found. ``flow/eco_function.tcl``
  counted 1,220 changed endpoints. Its rounds made 70, 1,137, 983, 1,137 and
  1,187 cells, and in each the proof found a difference whose counterexample
  went into the next round. On release 1.0's slice it was proved in round 2
  with 133 cells (run 19). The make was stopped in round 6, to land. A patch
  of that size would be far over the ECO's limit of 400 cells.
