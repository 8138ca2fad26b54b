Run 02: first synthesis, cell counts and CQ_DEPTH
=================================================

Commit 49da3f4, ``make slice-synth reorder-synth top-synth`` (ASAP7 slow
corner, LVT, RVT and SLVT libraries, partitions as black boxes at the top).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - flops
     - locked ceiling (1.5 x cells)
   * - sjf_slice (CQ_DEPTH 8)
     - 22,000
     - 37,044
     - 9,551
     - 66,000
   * - sjf_reorder
     - 18,000
     - 10,611
     - 1,431
     - 54,000
   * - sjf_top, own logic
     - 12,000
     - 24,813
     - 10,821
     - 36,000

The slice at other depths, from scratch syntheses of the RTL of commit
6b045c2 with the default changed: 30,662 cells at CQ_DEPTH 4, 33,750 at 6 and
36,468 at 8. Two
causes put every level off its estimate:

- ASAP7 has no scan flop with a true output, so about half the flops bring an
  inverter (about 4,300 in a slice, 5,900 in all).
- The queues of 207-bit rows are flops: Q1 to Q3 alone hold 5,028 flops in the
  top, and each conflict-queue entry is a 270-bit register in the slice.

The queue model (run 01) puts CQ_DEPTH 4, the depth nearest the slice
estimate, at 1.448 rows per cycle, and only depths of 7 and above reach 1.8.
We keep CQ_DEPTH at 8, where the requirement states its throughput, and take
the synthesized counts as the corrected estimates. No cell was added or
removed to reach a count.
