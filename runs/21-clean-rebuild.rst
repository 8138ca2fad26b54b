Run 21: make signoff from an empty build folder
===============================================

``make signoff`` in a fresh clone of main, with ``build/`` a link to an empty
folder, on an otherwise idle machine. The first attempt (commit 5fbb02b)
found two faults in the make rules, which were fixed; the second attempt
(commit 7dece53) started again from an empty folder. It was stopped once by
the machine and resumed, and found a third fault, in the top's choice of
partition views, which was fixed (commit 5e6f790); the top was then built
with ``make top-final``, and one last ``make signoff`` at 5e6f790 gave every
step its verdict, each finished stage kept by its stamp. Every file that the
rebuild wrote equals the earlier signed-off builds (runs 12e, 18 and 19).

How it runs
-----------

Commit 5fbb02b changed ``make signoff`` from three waves into a graph: each
step starts once the steps that it needs have a verdict
(``SIGNOFF_AFTER_step`` in ``flow/signoff_checks.mk``), and every step gets
a verdict in ``build/signoff/steps/``. The order was tried on a stand-in
step command (every step ran once, after the steps it needs, and a failed
step still let the steps after it run). By the stage times of the last
builds, the waves took about 7.9 hours and the graph takes about 7.5 on its
longest chain: the slice's build (about 4 hours: detailed route about 1.5,
three repair rounds about 2.5), then the ECO slice (function stage and
repair round about 2 hours), its sign-off and the ECO top's sign-off. The
base's longest chain (the slice, the top's build of about 1.4 hours, the
top's sign-off) takes about 6.5 hours.

First attempt (5fbb02b): two faults in the make rules
-----------------------------------------------------

The sign-off command ran under ``SJF_SCAN_FREE=1``. The Makefile exports it
for the layout stages, whose constraints then leave ``scan_en`` free so that
shift paths get hold repair. Every ``signoff run`` that make started
inherited it, so sign-off read the flow's branch of the functional
constraints (``scan_en`` bounded by a 5 ns ``set_max_delay``) in place of
case analysis. The reorder partition, rebuilt byte for byte as run 18,
failed the record check for it::

    FAIL  record       13 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): max_delays_ns
            fail excepted_endpoints: 2994, recorded as 0 (within 0.02)
            fail exceptions: 3, recorded as 2 (within 0.02)
            fail timed_endpoints: 8397, recorded as 6900 (within 138)
    SIGNOFF FAIL sjf_reorder (not signed off): 27 passed; failed: record; ...

Every sign-off rule now runs the command with the variable unset
(``SIGNOFF_RUN`` in the Makefile, commits 9794b6c and 81f05d4, the landing
checks' runs included). The same partition then gave SIGNOFF PASS, 28
checks, with run 18's figures (2 exceptions, 0 excepted endpoints, 6,900
timed endpoints).

The level thread counts were taken from ``THREADS`` in the environment too.
The Makefile exports ``THREADS=4`` for the checks, and a make that make
starts read it back as if it had been given, so each step of ``make
signoff`` ran the slice's stages at four threads in place of eight (the
route's command line read ``-threads 4``; after 1 hour 49 minutes it had
just started optimization iteration 3, counting from 0). The run was
stopped. Only ``THREADS``
on make's command line now sets the level counts (commit 7dece53), which
was checked with ``make -n`` from the shell, with ``THREADS=4`` in the
environment, with ``THREADS=2`` on the command line and from a stand-in
step of ``make signoff`` (slice 8, reorder partition 4). The builds of runs
12e, 18 and 19 were made at eight threads (their stamps say so), not through
``make signoff``.

Before it was stopped, that attempt had rebuilt the whole reorder partition
and the slice up to global route. Every file compared equal to run 18's
(reorder partition) and run 12e's (slice) builds, the slice's floorplan,
placement, chains, tree and global route included, although they had run
at four threads.

Second attempt (7dece53)
------------------------

Started at 10:28:34 on an empty folder. Step verdicts and times as
``make signoff`` printed them::

    10:28:34 start slice-final
    10:28:34 start reorder-final
    11:06:14 PASS reorder-final
    11:06:55 PASS reorder-final-views
    11:06:56 PASS vt-mix-sjf_reorder
    11:16:32 PASS reorder-signoff

The reorder partition's sign-off::

    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Files of the rebuild against the earlier builds (sha256 of the bytes; a
GDS with its BGNLIB and BGNSTR dates set aside, a SPEF without its date
line):

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - ``sjf_reorder``: ``synth.v``, ``final.v``, ``final.def``,
       ``final.spef``, ``final.gds``, the abstract and the slow, typical and
       fast views
     - run 18
     - equal
   * - ``sjf_slice``: ``synth.v``, ``floorplan.odb``, ``placed.odb``,
       ``chains.odb``, ``cts.odb``, ``grt.odb``, ``route.odb`` (detailed
       route 5,032 s), ``eco.odb`` and its SPEF (first repair round
       2,781 s), ``eco2.odb`` (second round 2,202 s)
     - run 12e
     - equal

Resumed (7dece53), and a third fault in the make rules
------------------------------------------------------

The machine stopped the run in the slice's third repair round, the only
step then running. ``make signoff`` ran again in the same checkout at 13:53:51; the stamps kept every
finished stage (the third round started again from ``eco2.odb``), and every
sign-off step ran again::

    13:53:52 PASS reorder-final, reorder-final-views, vt-mix-sjf_reorder
    14:03:18 PASS reorder-signoff
    14:34:08 PASS slice-final
    14:36:09 PASS slice-final-views
    14:36:13 PASS vt-mix-sjf_slice
    14:44:33 FAIL top-final
    15:03:03 PASS slice-signoff
    15:03:03 FAIL top-signoff

The slice's sign-off::

    SIGNOFF PASS sjf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The slice's third repair round took 2,275 s, its finish 104 s, and every
file of the slice equals run 12e's: ``eco3.odb``, ``final.odb``,
``final.v``, ``final.def``, ``final.spef`` (without its date),
``final.gds`` (without its dates), the abstract, the slow, typical and fast
views and the chain file.

The top's build stopped in its chain stage::

    [ERROR FLW-0201] missing partition view build/sjf_slice/views/sjf_slice_fast.lib

The Makefile picks the top's partition views (``PARTITION_VIEWS``) once,
when make starts: the routed views if every one of them exists, the placed
ones otherwise. It exports the choice, so that the makes that one make
starts agree. ``make signoff`` started before the slice's routed views
existed, so it chose the placed views, and each of its steps, started hours
later, inherited that choice. The top then built its synthesis to placement
on the placed views, and its chain stage asked for the slice's placed fast
view, which no step makes. Earlier top builds were started by ``make
top-final`` once the routed views existed. Each step's make now decides for
itself (``env -u PARTITION_VIEWS`` in ``SIGNOFF_STEP_RUN``, commit 5e6f790).
With ``PARTITION_VIEWS=placed`` in the environment and the routed views in
place, a make read ``placed`` before the change and a step's make reads
``final`` after it.

The scheduler of that run was stopped while the ECO slice's function stage
ran (``eco-slice-route``, started 14:36:09), and that step was left to
finish on its own: PASS at 16:47:15 (function stage 3,535 s, repair round
3,919 s). The top was built with ``make top-final`` from commit 5e6f790 in
the same checkout, from 15:05:33 to 16:44:12; its synthesis was kept by its
stamp, and every later stage ran again on the routed views (chains to GDS
5,340 s, four repair rounds among them).

The last make signoff (5e6f790)
-------------------------------

``make signoff`` once more in the same checkout, from 16:47:46. The stamps
kept every stage of both revisions, and every sign-off step and own check
ran::

    16:47:46 PASS reorder-final
    16:47:47 PASS reorder-final-views
    16:47:47 PASS slice-final
    16:47:47 PASS vt-mix-sjf_reorder
    16:47:49 PASS slice-final-views
    16:47:50 PASS eco-slice-route
    16:47:52 PASS top-final
    16:47:53 PASS vt-mix-sjf_slice
    16:51:45 PASS eco-slice-finish
    16:52:19 PASS eco-top-gds
    16:52:39 PASS eco-checks
    16:54:24 PASS eco-checks-bad
    16:56:04 PASS eco-scan-shift
    16:57:54 PASS reorder-signoff
    17:00:23 PASS scan-shift
    17:05:40 PASS flat-timing
    17:13:16 FAIL views-vs-flat
    17:13:18 PASS four-state
    17:13:25 PASS vt-mix-sjf_top
    17:16:32 PASS slice-signoff
    17:19:52 PASS eco-slice-signoff
    18:14:54 PASS eco-top-signoff
    18:40:15 PASS top-signoff
    22 passed, 1 failed

The sign-off lines::

    SIGNOFF PASS sjf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS sjf_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS sjf_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks::

    SCAN-SHIFT PASS: 8 chains, 9558 flops, 4829 shift cycles at 10 ns   (slice)
    SCAN-SHIFT PASS: 8 chains, 1431 flops, 765 shift cycles at 10 ns    (reorder partition)
    SCAN-SHIFT PASS: 9 chains, 50484 flops, 25069 shift cycles at 10 ns (top)
    SCAN-SHIFT PASS: 8 chains, 9559 flops, 4833 shift cycles at 10 ns   (ECO slice)
    FLAT slow func: setup WNS 13.4 ps, TNS 0.0 ps; hold WNS 24.7 ps, TNS 0.0 ps
    FLAT slow shift: setup WNS 4511.2 ps, TNS 0.0 ps; hold WNS 27.0 ps, TNS 0.0 ps
    FLAT fast func: setup WNS 200.0 ps, TNS 0.0 ps; hold WNS 0.6 ps, TNS 0.0 ps
    FLAT fast shift: setup WNS 4695.6 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps
    VIEWS-VS-FLAT func: 236 rows, worst difference +48.8 ps (u_slice0/in1_row setup), 148 over 6.0 ps
    FOUR-STATE PASS: no control output unknown in 1421 core and 123 ring samples up to 1370.0 ns
    vt-mix sjf_slice: PASS (SLVT 4.29% of 45308 cells, limit 28.0%)
    vt-mix sjf_reorder: PASS (SLVT 12.19% of 12530 cells, limit 28.0%)
    vt-mix sjf_top: PASS (SLVT 1.69% of 33337 cells, limit 28.0%)
    ECO CELLS: PASS, 166 added or moved against a limit of 400
    ECO CLOCK TREE: PASS, the same as in the base
    ECO FLOP: PASS, 1 new flops on base leaves and scan chains

``eco-checks-bad`` failed each ECO check on its bad database, as it must.
``views-vs-flat`` fails, as listed in ``signoff/pending`` (run 20's causes);
it is the one failed step.

Files of the top and the ECO slice against the earlier builds (as above):

.. list-table::
   :header-rows: 1

   * - file
     - against
     - result
   * - ``sjf_top``: ``synth.v``, ``floorplan.odb``, ``placed.odb``,
       ``chains.odb``, ``cts.odb``, ``grt.odb``, ``route.odb``, ``eco.odb``
       to ``eco4.odb``, ``final.odb``, ``final.v``, ``final.def``,
       ``final.spef``, ``final.gds``, the chain file
     - run 18
     - equal
   * - ECO slice: ``route.odb``, ``eco.odb``, ``eco_vt.odb``, ``named.odb``
     - run 19
     - equal

So the committed files rebuild every signed-off database of both revisions
byte for byte (GDS and SPEF dates aside), and the sign-off of each is
PASS again on the rebuilt files.

Time
----

The rebuild was not one uninterrupted run. Its stage times, summed from
each level's ``reports/runtime.txt``: slice 13,871 s (3.9 h, detailed route
5,032 s and three repair rounds 7,258 s; the third round ran twice, since
the machine stopped the first), reorder partition 2,260 s, top 6,396 s (of
which 481 s on the placed views before the fault), ECO slice 7,975 s. Wall
times: 10:28:34 to the machine's stop in the slice's third repair round;
13:53:51 to 16:47:15 (resumed run and the top by hand); the last make
signoff from 16:47:46 to 18:40:33 (1 h 52 min; the top's sign-off 1 h 24 min, its drc 5,012 s, with the ECO top's beside it).

What was not run
----------------

``signoff run --release`` was not run on the rebuilt files; it passed on
run 18's base levels and run 19's revision-2 levels, whose files the
rebuild equals.

The top rebuilt from the same commit
------------------------------------

Beside the slice's rounds, and at a lower priority, the top was built with
``make top-final`` in a scratch checkout whose build folder held copies of
run 12e's slice and run 18's reorder partition. The stamps of both
partitions held, so only the top ran (synthesis to GDS, four repair
rounds). Against run 18's top:

.. list-table::
   :header-rows: 1

   * - files
     - result
   * - ``synth.v``, ``floorplan.odb``, ``placed.odb``, ``chains.odb``,
       ``cts.odb``
     - equal
   * - ``grt.odb``
     - differs in its bytes, with the same stamp and the same log figures
       (overflow 0, slow setup -33.0 ps, fast hold -6.3 ps)
   * - ``route.odb`` and its SPEF, ``eco.odb`` to ``eco4.odb``,
       ``final.odb``, ``final.v``, ``final.def``, ``final.spef``,
       ``final.gds``
     - equal

So the committed files rebuild run 18's top exactly, given those
partitions. The global route checkpoint is the only file that differs; the
detailed route that starts from it gives the same database, and so does
every stage after it. This is
no part of the ``make signoff`` run.

Views against flat timing with the revision-2 slice
---------------------------------------------------

``make views-vs-flat`` had not been run with the ECO slice (run 19). It ran
in a scratch checkout of the same commit whose build folder held run 18's
top and reorder partition and run 19's ECO slice (its ``final.v``,
``final.spef`` and views)::

    VIEWS-VS-FLAT func: 236 rows, worst difference +48.8 ps (u_slice0/in1_row setup), 148 over 6.0 ps

The table differs from the base's only in the last digit of a few rows, so
revision 2 keeps the same miss, for the same causes (run 20).
