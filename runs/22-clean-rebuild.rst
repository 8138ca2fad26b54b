Run 22: make signoff from an empty build folder at 212c83f
==========================================================

``make signoff`` in a fresh clone of commit 212c83f, with ``build/`` a link
to an empty folder under ``/var/cache``, started at 06:47:35 on an otherwise
idle machine. The sign-off command on the machine is now version 1.6d. The
flow and the constraints are those of commit 55d3110, the first commit that
shares the corner loading and the chain walk between the levels; the commits
since then change the README alone. Run 21's build folders were gone from
the machine, so nothing was kept from them.

Landing checks on the new sign-off version
------------------------------------------

``.ci/run`` in a clean clone of 212c83f, with an empty ``HOME``, beside the
start of this run::

    13 passed, 0 failed

Reorder partition
-----------------

Step verdicts as ``make signoff`` printed them::

    06:47:35 start reorder-final
    07:35:20 PASS reorder-final
    07:36:16 PASS reorder-final-views
    07:36:17 PASS vt-mix-sjf_reorder
    07:49:24 PASS reorder-signoff

The sign-off lines::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.028639 hold_slack_ns=0.010226 timed_endpoints=6900 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The figures are run 18's (setup +28.6 ps, hold +10.2 ps at FF), and the
record check finds every main figure within 2% of ``runs/signoff.csv``.
Run 18's files were no longer on the machine, so the files were not
compared byte for byte this time.

``signoff run --release`` on the same files, in the same clone, with its
own output folder::

    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project's usual parent folder, so the lock check
found no locked files to compare there and was not applicable; ``signoff
lock`` in the project's checkout passes (``LOCK PASS``, 3 locked files).

Thread count of the layout stages
---------------------------------

The reorder partition was also built in a second build folder from the same
commit with ``make reorder-final THREADS=3``, against the four threads of
``make signoff``. Every checkpoint from synthesis to the finish is equal in
its bytes (sha256 of ``synth.v``, ``placed.odb``, ``chains.odb``,
``cts.odb``, ``grt.odb``, ``route.odb``, ``eco.odb``, ``final.odb``,
``final.v`` and ``final.def``); the GDS differs in its dates only. The
detailed route took 2,410 s on three threads and 1,902 s on four. With run
21's finding that the slice's stages up to global route are equal on four
and eight threads, the layout results did not depend on the thread count in
any stage tried so far. The slice's detailed route and repair rounds were
not tried at another count, so the Makefile keeps its fixed counts.

Slice
-----

Stage times against run 21's::

    stage          run 22    run 21
    route          6,464 s   5,032 s
    eco (round 1)  3,617 s   2,781 s
    eco2           2,920 s   2,202 s
    eco3           3,105 s   2,275 s

The machine ran about 30% slower than in run 21, partly because the landing
checks and the second reorder build ran beside the slice's detailed route.
The first repair round's figures::

    [INFO FLW-0071] ECO_BEFORE sjf_slice: slow setup -31.2 / -60.5, hold 11.7 / 0.0; fast setup 75.4 / 0.0, hold 1.3 / 0.0
    [INFO FLW-0133] ECO sjf_slice: 145 pins over the slew limit on the extracted layout moved behind 7 buffers
    [INFO FLW-0131] ECO sjf_slice: 233 cells added, 469 nets to route again, 45034 cells held
    [INFO FLW-0071] ECO sjf_slice: slow setup -27.0 / -37.1, hold 14.2 / 0.0; fast setup 75.7 / 0.0, hold -4.9 / -7.3

The second round left ``-0.5 / -0.5`` at the slow corner, as in run 12c,
and the third ``slow setup 15.3 / 0.0, hold 21.8 / 0.0; fast setup 75.2 /
0.0, hold 9.8 / 0.0``, the figures of run 12d. Step verdicts::

    11:49:05 PASS slice-final
    11:51:25 PASS slice-final-views
    11:51:30 PASS vt-mix-sjf_slice
    12:26:02 PASS slice-signoff

The sign-off lines::

    figures: ... synth_cells=38485 ... setup_slack_ns=0.015304 hold_slack_ns=0.009923 timed_endpoints=43690 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS sjf_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Where it stopped
----------------

The run was stopped at about 12:30, before the end of the machine's
working window, so that the landing checks do not run beside it. The top's
build had reached global route (synthesis to ``grt.odb`` done, detailed
route running) and the ECO slice's function stage was running; every step
after them had no verdict. ``make signoff`` in the same checkout goes on
from there, with each finished stage kept by its stamp.

Not run
-------

The sign-off runs of the top, the ECO slice and the ECO top, the ECO's own
checks, and the own checks that need the top (scan shift, flat timing,
views against flat, four-state, the top's Vt mix). ``signoff run
--release`` on the slice.
