Run 28: make signoff from an empty build folder, the slice's repair route
=========================================================================

``make signoff`` from an empty build folder (``build/`` a link to an empty
folder under ``/var/cache``), started at 14:20:39 on 2026-12-30 at commit
c69e2bf. It is the run that the README's sign-off row waits for: the base
top of the current RTL has no sign-off verdict, and its record figures are
not taken.

First attempt: the slice's first repair round stops
----------------------------------------------------

Step verdicts as ``make signoff`` printed them::

    14:20:39 start reorder-final
    14:20:39 start slice-final
    15:37:34 PASS reorder-final
    15:39:01 PASS reorder-final-views
    15:39:03 PASS vt-mix-sjf_reorder
    15:58:15 PASS reorder-signoff
    18:55:08 FAIL slice-final
    20:00:54 FAIL slice-final-views
    20:00:54 start top-final
    20:00:54 start slice-signoff
    20:00:55 FAIL vt-mix-sjf_slice
    20:02:39 FAIL eco-slice-route

The slice's detailed route took 10,554 s and the first repair round then
stopped in its own detailed route, in the second pass, 65 minutes in::

    [INFO FLW-0071] ECO_BEFORE sjf_slice: slow setup -48.1 / -399.2, hold 13.6 / 0.0; fast setup 73.2 / 0.0, hold -1.5 / -3.1
    [INFO FLW-0133] ECO sjf_slice: 62 pins over the slew limit on the extracted layout moved behind 6 buffers
    [INFO FLW-0131] ECO sjf_slice: 225 cells added, 533 nets to route again, 44822 cells held
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_queue0.g_back.g_entry\[3\].value\[157\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 158 DRT-1231

So ``build/sjf_slice/final.odb`` and the slice's routed views were never
written. The step after it, ``slice-final-views``, ran the same round again
and stopped on the same pin. The top's step then started beside the
slice's sign-off step, and, under the step command of c69e2bf, built the
top on the placed slice views (``sjf_slice view_lef``, ``view_slow`` in its
log) to global placement before the machine stopped. This is the pattern of
the reported ``make signoff`` of c69e2bf: every ``sjf_top`` check that
reads ``build/sjf_slice/views/sjf_slice_final_slow.lib`` failed, and the
top's cell area and wire length were not those of a top built on the
routed views.

The router computes access points only for the pins of the nets it is
given on a routed database; its search and repair then tore up an untouched
net (this flop's scan enable) beside a changed one. The top's repair stage
has retried its route on such stops since run 17, but the partitions'
rounds did not.

Mend (commits 0725c56 and 3ae3b0c)
----------------------------------

- ``flow/eco_route.tcl``: every repair round (``flow/eco.tcl``, so the
  partitions' rounds, the top's round and the revision-2 base repair)
  retries its detailed route after a DRT-1231 stop, with the named pin's net
  taken off the layout, at most eight times. The top's own copy is gone.
  The file is in every repair stamp, so the reorder partition's round ran
  again too.
- ``make signoff`` runs no step whose needed steps did not all pass; such
  a step fails with a log that names them. Before, a later step ran the
  failed stages again, and steps that started together could run one stage
  twice at once in one folder.
- ``make route-retry`` and the new ``make signoff-order`` (both in ``make
  check``) fail on the code before the mend; see the README's own checks.

Second attempt, resumed in the same build folder at 0725c56
------------------------------------------------------------

Started at 20:53:42 on 2026-12-30. The stamps kept every stage of both
partitions up to their detailed routes; the repair rounds ran again.
Started at 20:57:07 on 2026-12-30 at commit 3ae3b0c, with ``SIGNOFF_RUN``
set to ``env -u SJF_SCAN_FREE signoff run --record``, so that each level's
sign-off writes its figures to ``runs/signoff.csv``: the layouts are new
builds, and the base top's figures are to be taken. (A start at 0725c56
three minutes before was stopped for that, in the first minutes of the
repair rounds.) The stamps kept every stage of both partitions up to their
detailed routes; the repair rounds ran again.

Reorder partition::

    20:57:07 start reorder-final
    21:09:57 PASS reorder-final
    21:09:59 PASS reorder-final-views
    21:10:01 PASS vt-mix-sjf_reorder
    21:30:40 PASS reorder-signoff

Its repair round did not stop and gave the database it gave in the first
attempt: the views' stamps, which hash ``final.odb``, were unchanged, so the
views were not written again. The sign-off line::

    figures: ... cell_area_um2=1666.6 wire_length_um=1.2573e+05 power_mw=43.264 period_ns=0.909 setup_slack_ns=0.028639 hold_slack_ns=0.010226 timed_endpoints=6900 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures written equal those of ``runs/signoff.csv`` before (runs 23
and 25), so the file did not change for this level.

Slice: first repair round with the retry
----------------------------------------

The round repaired what it repaired in the first attempt (225 cells added,
533 nets to route again) and its detailed route stopped on the same pin.
The retry took that net (``net2924``) off and routed again; that route
stopped once more, on the scan input of
``g_lane[0].u_verdict.s5_row[139]`` (net ``_03860_``), and the third route
ran to its end. Markers after the first passes of each route, from the
round's log::

    route 1:  2,140, 428, then DRT-1231
    route 2:  2,580, 857, then DRT-1231
    route 3:  2,953, 1,230, 1,147, 810, then 801 in each of the last 60 passes

Each new route began from more markers than the one before. The round ended
at 00:04 on 2026-12-31, after 11,186 s, with 801 markers (599 metal
spacing, 89 shorts, 86 end-of-line keep-outs and 27 others; by layer M1
170, M2 469, M3 124, M4 26, M5 2, V2 2, V3 8). Most lie between clock-gate
or signal nets and the VDD and VSS rails on M1 and M2, in the west half of
the slice (fullest 5 um bins at x = 40 to 65 um, y = 95 to 120 um, from
``scripts/marker_map.py``). Its timing::

    [INFO FLW-0071] ECO sjf_slice: slow setup 8.4 / 0.0, hold 21.6 / 0.0; fast setup 73.9 / 0.0, hold 8.1 / 0.0

The round checks only that every net is routed, so round 2 started on this
database. It added 32 cells, chose 78 nets to route again (its design
repair stopped on RSZ-0074, as the round allows), and its route read 389
markers after its first pass.

Round 2's route read 389 and 175 markers after its first two passes,
stopped on DRT-1231 (scan input of ``g_front[0].u_front.s2_row[206]``, net
``_09707_``), and the retried route read 564, 350, 344, then 175 in each of
its last 63 passes. The round ended at 02:15 with 175 markers (166 metal
spacing) and::

    [INFO FLW-0071] ECO2 sjf_slice: slow setup 11.0 / 0.0, hold 24.8 / 0.0; fast setup 74.0 / 0.0, hold 9.7 / 0.0

State when this record was written
----------------------------------

At 02:20 on 2026-12-31 round 3 of the slice had started. Nothing after the
slice's repair rounds has run in this attempt: the slice's finish, views
and sign-off, the top's build and sign-off, revision 2 and the own checks.
``make signoff`` in the same build folder goes on from the stamps.

Not done or not known
---------------------

- Whether the slice's rounds end with no marker.
- A retry in a new router session (a fresh ``openroad`` on the database
  from before the route, with the named nets' wires removed) was not tried;
  the retry runs in the session whose route stopped.
- The slice differs from run 25's from global placement on (627 placer
  iterations against 542; at global route +2.8 ps setup at SS, +22.1 ps
  hold at SS and +1.8 ps at FF, against +10.6, +25.1 and +7.3; 624,275
  vias against 646,641), from the same RTL, slice flow and thread count.
  The cause was not found.
