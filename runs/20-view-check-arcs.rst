Run 20: why the partition views read better than flat timing
============================================================

Trials in a scratch folder on run 18's databases and views (commit 88841e0).
Nothing in the flow changed and no database was rebuilt. Every session ran
in sta on one thread. The flat step of ``make views-vs-flat`` ran once a
corner, and its slacks were byte-identical to run 18's, so every trial reused
them.

Cause
-----

``make views-vs-flat`` (run 18) has 148 of 236 port groups over 6 ps, worst
+48.8 ps at ``u_slice0/in1_row`` (setup). Three effects add up, and together
they give the worst group to 0.2 ps.

- ``write_timing_model`` sets every derate aside while it builds the model.
  Views written with the partition's 0.95 and 1.05 in place are
  byte-identical to run 18's (reorder slow, slice fast). The four
  ``set_timing_derate ... 1.0`` lines in ``flow/final_views.tcl`` therefore
  do nothing, and the SRAMs' 10% does not reach the view either, which its
  comment gets wrong. The check arcs lose 5% of the internal data path and of
  the capture clock, and the top's derate never reaches a check arc.
- The partition SDC's BUFx2 driver is folded into every check arc, and the
  arcs are single numbers with no slew axis. The top drives some partition
  pins with up to 220 ps of slew.
- Clock-to-output arcs take the late arrival, in the fast view too. The kit's
  pin capacitance ranges make the early arrival inside a slice up to 13 ps
  sooner without any derate (``in0_ready``: 265.1 ps late, 253.9 ps early).

The worst group, view against flat (same launch, same arrival at the pin)::

    view:  178.21   11.94  688.92 ^ u_slice0/in1_row[0] (sjf_slice)
                    63.99 1169.86   library setup time          slack 480.94
    flat:   1.15   21.15   77.29  754.24 ^ u_slice0/hold11822/Y (BUFx2_ASAP7_75t_R)
                  -31.46 1330.33   library setup time          slack 432.15

The check value of ``in1_row[0]`` (rise, slow corner), measured in the
slice's own session with an ideal launch at the pin:

.. list-table::
   :header-rows: 1

   * - setup check value
     - ps
   * - run 18's view (BUFx2 driver, no derate)
     - -64.0
   * - with the partition's derate, BUFx2 driver
     - -41.9
   * - at 178 ps on the pin, no derate
     - -38.4
   * - at 178 ps on the pin, with derate
     - -15.1

With the last value the view reads 431.98 ps against 432.15 ps flat. The
same measurement with derates off and the BUFx2 driver reproduces all 1,906
slice and 1,118 reorder check values of run 18's views to 0.001 ps.

Trials
------

Differences are views less flat, so positive means the views are optimistic.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - groups over 6 ps
     - worst setup (ps)
     - worst hold (ps)
   * - run 18
     - none
     - 148
     - +48.8
     - +26.4
   * - A
     - views written with the 5% derate (identical files), derate 1.0 on the view cells at the top
     - 214
     - +73.8
     - +41.0
   * - B1
     - ``-cell_check`` derate 0.95 early, 1.05 late on the view cells at the top
     - 156
     - +52.0
     - +32.2
   * - B2
     - ``-cell_check`` derate 1.05 early, 0.95 late
     - 135
     - +45.6
     - +20.5
   * - C1
     - check arcs measured with the derate, BUFx2 driver kept
     - 105
     - +31.8
     - +13.0
   * - S
     - check arcs as tables over the pin slew, no derate, no driver
     - 162
     - +28.7
     - +22.0
   * - C2
     - tables over the pin slew, with the derate
     - 60
     - +8.1
     - +12.5
   * - C3
     - C2, and the fast view's clock-to-output arcs at the early arrival
     - 4
     - +8.1
     - -7.9
   * - C4
     - C3, and the top's clock slew on the clock port
     - 7
     - +6.4
     - -8.1
   * - C5
     - C3, clock-to-output tables measured at each load
     - 11
     - +13.9
     - -8.8

A and B cannot work: the derate never reaches the view, and a check value is
a folded difference (often negative) that no factor restores. C3 leaves four
groups, all on boundary nets whose wire resistance the lumped pin model does
not follow: ``u_slice0/in1_ready`` and ``u_slice3/out0_valid`` in setup
(+7.4 and +8.1 ps, the first top gate after the pin is 7 to 14 ps slower
flat) and the ring path from slice 3 to the reorder partition in hold
(-7.9 ps, the view pessimistic, a 32 fF wire).

What follows
------------

The fix is a view writer that reads the partition SDC without its driving
cell, measures each data input's setup and hold with the partition's own
derates over pin slews of 5 to 400 ps (an ideal launch clock at the pin,
input delay and uncertainty 0, the core clock's own paths false), writes
them as tables on the constrained pin's transition, and moves the fast
view's clock-to-output tables by the early arrival less the late one. The
top's ``flow/sjf_top/flow.sdc`` then loses the 20 ps of extra uncertainty on
the partitions' clock pins that stood in for the views' optimism. A trial
script of that kind wrote views that gave C3's table.

It was not applied. The views are in the stamps of every top stage, so it
rebuilds the whole top and reruns its sign-off, and hold into top registers
from slice outputs reads up to 12 ps worse with it, against +2.8 ps of hold
at the top. Even then the check fails on the four boundary groups above. The
``views_vs_flat`` row in ``signoff/pending`` stays.

Not checked: shift mode (the rule compares func only), the typical view,
and clock-to-output arcs through an SRAM, which would keep the top's 5%
rather than the SRAM's 10%.
