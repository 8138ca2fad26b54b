Run 21: make signoff from an empty build folder
===============================================

``make signoff`` in a fresh clone of main, with ``build/`` a link to an empty
folder, on an otherwise idle machine. The first attempt (commit 5fbb02b)
found two faults in the make rules, which were fixed; the second attempt
(commit 7dece53) started again from an empty folder. The second attempt did
not finish in the time there was: its state is given below, step by step.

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

At 13:45 the slice was in its third repair round, the only step running. The steps left are the slice's third repair round,
its finish, GDS and views, the top's build, the ECO chain, every sign-off
but the reorder partition's, and the own checks. The run goes on by
``make signoff`` again in the same checkout: the stamps keep every
finished stage, and every sign-off step runs again.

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
