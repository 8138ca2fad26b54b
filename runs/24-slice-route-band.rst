Run 24: the slice with the insert buffer does not route in a working window
===========================================================================

RTL of commit dd1853c, flow of 98757db (the flow of 4eb69b6 with the top's
chain-stage prerequisite), eight threads. The slice's detailed route was
started from run 23's global route and stopped when it did not converge.
Four placement and floorplan changes were tried as trials, judged at
placement and, for one, at the first pass of the detailed route. No level of the new RTL but the
reorder partition is routed or signed off.

Detailed route of run 23's global route
---------------------------------------

Global route had no overflowed gcell, worst setup +6.7 ps at SS and hold
+9.3 ps at FF (run 23). The detailed route (``make slice-route`` through
``make signoff``) ran its passes as follows:

.. list-table::
   :header-rows: 1

   * - pass
     - markers after it
     - time
     - memory peak
   * - 0
     - 54,838
     - 33 min 30 s
     - 23.5 GB
   * - 1
     - 33,706
     - 45 min 44 s
     - 27.1 GB
   * - 2
     - 32,351
     - 39 min 8 s
     - 27.1 GB
   * - 3
     - 29,313 at 30%, stopped at 40% after 37 min
     -
     -

Release 1.0's slice routed in 5,032 s in all (run 21). After 2 hours 56
minutes this one was still at about 30,000 markers with passes of 40 to 90
minutes, so it was stopped. The top placed on the slice's placed views was
taken to global route beside it as a check of the top's own wiring: no
overflowed gcell (timing on placed views is not judged).

Cause: a congested band at mid-height
-------------------------------------

Global route reported no overflow, so it does not show the cause. The
markers of the first pass were mapped (``scripts/marker_map.py`` on the
router's marker report) on the second trial below, whose first pass left
50,678 markers against 54,838, with the same pattern of pin density. Its
report gives a box for 39,678 of them (M2 16,462, M3 11,644, M4 6,202, M5
2,299, the rest on M1, M6 and the cuts). Markers per 5 um bin, north up,
``#`` for 100 and more::

    130 ......10048672620313225.01......
    125 ......10005435301411122000......
    120 0......121212012352868320.......
    115 .......5##7#8#35176#8###001....0
    110 .......9####94#78#######6......0
    105 0......###6#94868#######1......0
    100 ......03##6#55896#9#8###1..0....
     95 .......4########8###5###0.......
     90 ......01####976878353###00......
     85 .......1##9###7##83762##0..0....
     80 0......1#####723161644#90......0
     75 0.....019##85#36164845#31......0
     70 ......141####333251553#620.....0
     65 ......0330121252251231622......0

Most markers lie in one band from 70 to 120 um up, across the whole centre
column from the west bank column's pin edge (x 40 um) to the east one's
(x 120 um); the fullest bins are at the two pin edges at 95 to 115 um (950
and 957 markers). A second, smaller patch lies at x 45 to 60 um, 135 to
150 um up. Below 60 um and above 165 um the centre column has few markers.

The band is where the floorplan brings the banks' control pins together:
the lower two banks of each column face their address, write-enable and
chip-enable pins up and the upper two face them down, so that they meet at
mid-height beside the arbiter loop: the second bank from the south has its
read-data pins at 64 to 77 um, its write-data pins at 84 to 96 um and its
control pins at 103 to 111 um, and the third bank its control pins at 111 to
119 um. The pin density of the placed
slice (``scripts/pin_density_map.tcl``, signal pins per um2 divided by four)
shows the same place::

    115 .......054332232222210110.......
    110 .......274232322232230660.......
    105 .......275233232332333671.......
    100 .......186533333332222580.......
     95 .......076333334442320450.......
     90 ........66343443213112520.......
     85 ........3643323422221241........
     80 .......064343454332223540.......

23 bins carry 20 pins per um2 or more, up to 32.6, against 8 to 15 over
most of the centre column. In them stand 1,365 of the 2,112 cells that
drive the banks' write-data pins (the one-cycle write-back's AND-OR gates,
one a bit) and 1,656 of the 4,204 cells that read the banks' read data.
Release 1.0 had the same floorplan and wrote back from registers; its
routed database is not at hand, so its pin density was not measured.

Placement trials
----------------

Each trial starts from the same synthesis and power grid; the first pass of
the detailed route was run only where the table gives it.

.. list-table::
   :header-rows: 1

   * - trial
     - placement WNS (ps)
     - bins of 20 pins/um2 or more, peak
     - write-data drivers in them
     - first pass markers
   * - run 23's placement (density 0.60)
     - +6.3
     - 23, 32.6
     - 1,365
     - 54,838
   * - write-data drivers padded by 2 sites either side in legalization
       (largest move 35.1 um)
     - +0.9
     - 19, 30.8
     - 993
     - not run
   * - global placement density 0.48 in place of 0.60
     - +2.3 (global route -12.5 ps setup)
     - 21, 34.3
     - 1,358
     - 50,678
   * - the router's layers and layer adjustments set before global placement
       (its routability mode then inflated 0.2 to 0.5% of the cell area,
       against 0.07%)
     - +3.7
     - 18, 34.7
     - 1,293
     - not run
   * - the bank columns' spare 32.9 um moved from above and below the
       columns to a gap between the second and third banks, the outer banks
       flush with the core's north and south edges
     - +2.0 (arbiter loop +138.7 ps, against +139.0)
     - 26, 28.7
     - 828
     - not run

None of the first three takes the band apart: the cells stay where the
control and write-data pins of the middle banks meet, and lowering the
density moved cells in the rest of the core more than in the band. The first
pass at density 0.48 left 8% fewer markers, in the same band. The gap between
the middle banks lowers the peak and lets the band's cells and wires pass
into the bank columns at mid-height (its pin map shows cells from x 10 um at
95 to 125 um up), at no cost to the loop at placement; it is the candidate
to route next, from a floorplan change that was not committed.

What was not done
-----------------

- No change reached the flow. The slice, the top and both revision-2 levels
  of the new RTL are not routed, repaired or signed off, and release 1.0
  stays the signed-off design.
- The markers of run 23's own placement were not mapped: its router stopped
  in its fourth pass without writing a report, and a first pass started
  again for the map was stopped to free memory for a trial.
- A fix has to spread the wiring of the band, not only the cells. The gap
  between the middle banks was judged at placement only. Global route with
  twice the layer adjustments was started, to find settings under which the
  band shows as overflow so that a change can be judged at global route
  instead of after 35 minutes of detailed route; its overflow passes took
  about two minutes each, and it was stopped after seven of fifty.

Reorder partition
-----------------

``make signoff`` at 4eb69b6 ran the reorder partition's sign-off on its
unchanged routed database before the slice's route was stopped::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sjf_reorder: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check now applies, since run 23 recorded its rows.
