Run 25: write-back fences in front of the bank data pins
========================================================

RTL of commit dd1853c, flow of ee5a793, eight threads. The slice was laid
out again with the middle-bank gap of run 24 and a fence for each bank's
write-data drivers, and taken into detailed routing. The top and both
revision-2 levels of the new RTL are not yet laid out or signed off.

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

What was not done
-----------------

- The marker map of the fenced slice was not made: the flow's router writes
  its report only every fifth pass, and a separate first pass for the map
  would not fit in memory beside the route.
