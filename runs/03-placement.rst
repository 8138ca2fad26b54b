Run 03: every level placed at 909 ps
====================================

Commit 49da3f4, ``make slice-place reorder-place views top-place`` with four
threads. Timing is at the slow corner with 5% derates on cells and nets,
ideal clocks and placement-estimated wires, so every slack here is an
estimate ahead of the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - cells placed
     - utilization
     - WNS (ps)
     - TNS (ps)
   * - sjf_slice
     - 157.4 x 220.4
     - 37,014
     - 56%
     - +7.3
     - 0
   * - sjf_reorder
     - 65.8 x 65.8
     - 10,371
     - 56%
     - +42.7
     - 0
   * - sjf_top
     - 766.0 x 234.4 (die 768.2 x 236.5)
     - 25,699
     - 19.4% of the channel rows
     - +5.2
     - 0

The arbiter loop ends on the bank macros' ``ce_in`` pins. Its worst slack is
120.6 ps (bank 3, the farthest flipped bank of the west column), above the
90 ps that the plan keeps for the functional ECO, with routing still to come:

::

  u_banks.g_bank[3].u_ram.u_ram/ce_in (fakeram7_64x256)  834.00  713.43  120.57 (MET)
  u_banks.g_bank[0].u_ram.u_ram/ce_in (fakeram7_64x256)  834.00  697.02  136.98 (MET)

The top missed by 310.6 ps after global placement, on the scan enable (slew
repair alone strung its 10,800 loads into one chain of about 800 buffers) and
on the reset fan-out to the egress registers at the east end. A fanout limit
of 24 in the flow's copy of the SDC made repair build a tree, and the top
closed at +5.2 ps. The worst path left is the top's own reset register to the
``m_axis_tkeep`` registers.

The first placement of the slice on the plan's 149 x 208 um outline held
6,272 um2 of standard cells and taps, so we grew the outlines to 56% (slice
157.4 x 220.4 um, reorder partition 65.8 x 65.8 um). They are to be fixed at
RTL freeze.

Not checked at this stage: hold, the fast corner, clock trees, routing and IR
drop. Global placement of the top reports divergence (GPL-0324) and reverts
to a snapshot, because the router counts every tile over the fully blocked
partitions as overflowed.
