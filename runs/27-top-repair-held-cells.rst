Run 27: the top's repair rounds with splits at their pins and routed cells held
==============================================================================

RTL of commit dd1853c, flow of commit 4e53a09, eight threads for the top.
The top of the new RTL, routed clean in run 26, was repaired on its
extracted layout, finished and signed off, and so was the revision-2 top.

Run 26's first repair round
---------------------------

Run 26's first round on the routed top (since then without buffer removal
in the setup repair) ended after 7,847 s at -117.8 ps slow setup (TNS
-515.6 ps), from -58.1 ps before it, and its detailed route stopped at the
last of its 12 passes with 110 markers, most of them on M3 in the west
strip (x below 21 um). Read from its databases:

- The slew splits placed a buffer at the middle of its load pins' cells.
  Of the 25 pins over the limit, 16 were ``u_slice0/in1_row`` pins, on the
  slice's east edge at y = 1 to 106 um; their buffers went to the slice's
  middle and the legalizer put them on its east edge at y = 114 um, 10 to
  113 um from their pins. The design repair then buffered the nets from
  the ingress to these buffers (BUFx16f chains down the west strip and
  along the south edge). The worst path after the round ran from
  ``u_ingress.u_q0_lane1.head_data[31]`` through six such buffers to
  ``u_slice0/in1_row[31]`` (-117.8 ps).
- Each cell the resizer adds is legalized among the cells it may move. To
  make room for 96 new cells in the west strip, which the ingress and Q0
  overfill, it moved 1,084 routed cells there by up to eight rows. A plain
  legalization of the routed database moves no cell, so the moves came
  from the additions. 2,318 nets were routed again.

``flow/sjf_top/eco.tcl`` now places a split buffer at the middle of its
load pins themselves, and locks every placed cell from the round's first
legalization on, so that a new cell takes a free site. At the round's last
legalization the cells that the repair resized are freed to move, and
afterwards every cell is placed again. A trial on the routed database with
every cell locked showed that the resizer still resizes locked cells (the
setup repair's four Vt swaps) and moves none.

Repair rounds
-------------

Round 1 again from the routed database (``make build/sjf_top/eco.odb``,
2,612 s against run 26's 7,847 s)::

    [INFO FLW-0071] ECO_BEFORE sjf_top (final views): slow setup -58.1 / -99.7, hold 17.2 / 0.0; fast setup 213.0 / 0.0, hold -6.0 / -10.6
    [INFO FLW-0289] 38317 placed cells held for the repair
    [INFO FLW-0133] ECO sjf_top: 25 pins over the slew limit on the extracted layout moved behind 24 buffers
    [INFO RSZ-0038] Inserted 66 buffers in 44 nets.
    [INFO RSZ-0051] Resized 4 instances: 0 up, 0 up match, 0 down, 4 VT
    [INFO RSZ-0032] Inserted 32 hold buffers.
    [INFO FLW-0290] 4 resized cells freed for the last legalization
    [INFO FLW-0131] ECO sjf_top: 218 cells added, 416 nets to route again, 0 cells held
    [INFO FLW-0071] ECO sjf_top (final views): slow setup 1.6 / 0.0, hold 17.0 / 0.0; fast setup 211.0 / 0.0, hold 9.4 / 0.0

The design repair found 44 nets over its margin (72 in run 26). The
round's own count of held cells reads 0 because the top's wrapper had
locked them already. The detailed route of the 416 nets went 1,658, 34,
28, 1, 1 and 0 markers. The worst setup path after the round runs from
the reorder partition to ``release_pipe[0][2]`` (+1.6 ps); no pin is over
the slew or capacitance limit.

The second round (``flow/sjf_top/eco_skew.tcl``) delayed 15 clock gates
and sized up 1,266 weak buffers on its first legalization, before the
cells were held; the sizing moved their neighbours, and 8,798 nets were
routed again (24,376 markers after the first pass, 0 after the seventh),
3,784 s in all::

    [INFO FLW-0071] ECO2 sjf_top (final views): slow setup 7.9 / 0.0, hold 15.8 / 0.0; fast setup 208.9 / 0.0, hold 2.2 / 0.0

A finish of round 1's database in a scratch folder, with ``signoff run
--only slack,clocks,electrical`` on it, passed all three (30, 16 and 13
items; setup +1.6 ps, hold +9.4 ps). The third round was stopped at its
start. The top's build now ends its repair with round 1 (commit 4bf651c);
the scripts of rounds 2 to 4 stay in the tree outside the build, and their
make rules are those of commit 4e53a09.

Flat timing and the Vt stage
----------------------------

``make flat-timing`` on that finish failed at SS in func mode::

    flat-timing: slow func, worst setup through u_reorder: -3.0 ps at release_pipe[0][2]$_SDFF_PN0_/D
    FLAT slow func: setup WNS -3.0 ps, TNS -3.0 ps; hold WNS 17.0 ps, TNS 0.0 ps

The partitions' views read the same path at +1.6 ps. The top's Vt stage
(``flow/sjf_top/eco_vt.tcl``, commit 5308958) runs the revision-2 slice's
Vt stage on the repaired top with a margin of 10 ps: each cell on a path
under the margin takes its SLVT flavour, which keeps the footprint, pins
and routing, and a swap that leaves its cell's output under the hold
margin is taken back::

    [INFO FLW-0240] VT round 1: 8 cells on paths under 10.0 ps, 0 taken back for hold, 8 swapped in all
    [INFO FLW-0071] VT sjf_top (final views): slow setup 10.8 / 0.0, hold 17.0 / 0.0; fast setup 213.0 / 0.0, hold 9.4 / 0.0

The sign-off runs started on round 1's finish were stopped, and the finish,
GDS and sign-off ran again on the Vt stage's database.


Finish, own checks and sign-off
-------------------------------

``make top-signoff`` with ``SIGNOFF_RUN`` set to add ``--record`` ran the
finish (148 s), the GDS (49 s) and the top's sign-off run on six jobs;
``make eco-top-gds`` then merged the revision-2 slice's GDS into the same
layout, and ``signoff run --record signoff/sjf_top_eco.toml -j 8 --out
build/signoff/sjf_top_eco`` (the command of ``make eco-top-signoff`` on
eight jobs in place of twelve, so that both runs fit the machine's cores)
ran beside it::

    [INFO FLW-0071] FINAL sjf_top (final views): slow setup 10.8 / 0.0, hold 17.0 / 0.0; fast setup 213.0 / 0.0, hold 9.4 / 0.0

Own checks on the finished levels of this commit::

    FLAT slow func: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 17.0 ps, TNS 0.0 ps
    FLAT slow shift: setup WNS 4492.9 ps, TNS 0.0 ps; hold WNS 29.0 ps, TNS 0.0 ps
    FLAT fast func: setup WNS 206.2 ps, TNS 0.0 ps; hold WNS 9.4 ps, TNS 0.0 ps
    FLAT fast shift: setup WNS 4703.6 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    SCAN-SHIFT PASS: 9 chains, 52828 flops, 26245 shift cycles at 10 ns
    SCAN-SHIFT PASS: 8 chains, 9517 flops, 4809 shift cycles at 10 ns        (slice)
    SCAN-SHIFT PASS: 8 chains, 1431 flops, 765 shift cycles at 10 ns         (reorder partition)
    FOUR-STATE PASS: no control output unknown in 1421 core and 123 ring samples up to 1370.0 ns
    vt-mix sjf_top: PASS (SLVT 1.85% of 38779 cells, limit 28.0%)
    views-vs-flat: FAIL (148 port groups differ by more than 6.0 ps, see build/checks/views_vs_flat/table.func.rpt)

Flat timing with the revision-2 slice, by ``scripts/flat_timing.tcl`` in a
scratch folder whose ``build/sjf_slice`` linked the revision-2 slice's
netlist and SPEF, passed in the four sessions (slow func +6.3 ps setup,
fast func +9.4 ps hold, slow shift +29.1 ps hold, fast shift +10.0 ps
hold). Views against flat timing stays a listed miss: 148 of 236 port
groups over 6 ps, worst +62.7 ps at ``u_slice3/scan_in`` (setup), and 10
groups where the views read worse than flat, worst -21.8 ps at
``u_slice0/in1_row``. It was run with the base slice only.

Both sign-off runs passed 26 checks, with frozen, rebuilt and antenna not
applicable, before drc: the top's drc took about 2.5 minutes a window on
each of its six jobs with 370 windows to run. The top's run was stopped
after 95 windows, so that the revision-2 top's could end sooner. The
revision-2 top's run (``build/signoff/sjf_top_eco``)::

    SIGNOFF PASS sjf_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.8 ps, hold +9.4 ps. The run wrote the revision-2 top's figures to
``runs/signoff.csv``.

What was not done
-----------------

- The top of the new RTL has no sign-off verdict: its run was stopped in
  drc, and drc, levels, goals and record did not run to their end. Its
  figures in ``runs/signoff.csv`` are still release 1.0's.
- Views against flat timing was run with the base slice only.
- The partitions' repair stage (``flow/eco.tcl``) still places a split
  buffer at the middle of its load pins' cells; its stamps hold the
  signed-off slice and revision-2 slice, and it was not changed.
