Run 04: first back-end pass of the partitions and the top
=========================================================

Commit f37396f, the back-end scripts
(``make -f Makefile -f flow/backend.mk`` and ``flow/top_backend.mk``), four
threads per run. Scan chains, clock trees and global routing ran on every
level. Detailed routing of the two partitions was still converging when the
figures below were taken, and the top was routed only globally, on the
partitions' placed views.

The slice after global route (``make slice-picture``): banks 0 to 3 in the
west column and 4 to 7 in the east, the key-set copies at the north and south
ends of the centre column, and the lanes and arbiter between them.

.. image:: slice_grt.png

Scan. Eight chains per partition, ordered west to east, 1193 or 1194 flops
each in a slice and 178 or 179 in the reorder partition. The shift simulation
passes on both stitched netlists. The top's 10,348 core-clock flops join the
eight chains in six segments around the partitions, and its 473 ring-clock
flops form the ring chain. No chain ends on a synchronizer's first stage.

Clock trees. The SRAM clock pins were taken off the net before the tree was
built and hung on the register tree after it, so the SRAMs are clocked close
to the flops:

.. list-table::
   :header-rows: 1

   * - level
     - sinks
     - flops, mean (slow)
     - SRAMs, mean (slow)
     - flops, mean (fast)
   * - sjf_slice
     - 9,551 flops, 10 SRAMs
     - 373.4 ps
     - 393.2 ps
     - 211.6 ps
   * - sjf_reorder
     - 1,431 flops, 8 SRAM clock pins
     - 218.9 ps
     - 245.6 ps
     - 123.1 ps

Timing after the tree and after global routing, each followed by setup and
hold repair at both corners (estimated wires, 5% derates):

.. list-table::
   :header-rows: 1

   * - level and stage
     - slow setup WNS / TNS (ps)
     - slow hold WNS (ps)
     - fast setup WNS (ps)
     - fast hold WNS (ps)
   * - sjf_slice, tree built, before repair
     - -94.0 / -416.4
     - -33.5
     - 55.0
     - -46.3
   * - sjf_slice, after tree repair
     - 14.4 / 0
     - 15.9
     - 70.2
     - 9.7
   * - sjf_slice, after global route and repair
     - 14.3 / 0
     - 17.8
     - 77.7
     - 9.9
   * - sjf_reorder, after tree repair
     - -5.1 / -9.7
     - 24.0
     - 79.1
     - 9.1
   * - sjf_reorder, after global route and repair
     - 15.8 / 0
     - 23.8
     - 91.2
     - 10.0

Hold repair after the tree inserted 4,371 buffers in the slice, most of them
on SRAM inputs as the plan expected, and 1,270 in the reorder partition. The
arbiter loop kept 104.1 ps at global route (bank 3 ``ce_in``), above the 90 ps
reserve.

Detailed routing. Both partitions routed with many violations in the first
iterations: the slice went from 22,129 to 4,932 markers and the reorder
partition from 11,675 to 5,835 after the second iteration, at about 20 minutes
an iteration. In the reorder partition they spread over M2 to M6 (end-of-line
keep-out 3,093 on M2, shorts 1,046 on M2), with global-route overflow next to
the register files' pin edge and about 31 um of wire per um2 of core. The
partition is wire-bound at 56%, so its cell spreading, pin access to the
register files, or the status table's wiring must change before it routes
clean. Not yet known: the final DRC count, routed timing and the routed
partition views.

Top. Global routing finished with no overflow (476,417 um) on the placed
views, after lowering the M7 derate to 0.10. Those views carry an unbuffered
clock pin of about 2.5 pF per slice, so the partitions' insertion delays read
zero and the top's boundary timing cannot be judged until the routed views
exist. The top's own tree has 716 to 1,010 ps of latency at the slow corner,
which is too wide and needs work before the top can close.
