Integration notes
=================

Ansan-SJF is a hard block for the chip. It takes fact-table rows on a 320-bit
AXI4-Stream, filters them in four slices and returns the survivors in order
on a 128-bit AXI4-Stream, all on ``clk_core`` at 909 ps. A register ring on
its own clock, ``clk_ring``, sets and reads the block. The behaviour behind
the ports is in the interface note (Ansan-SJF interface), the
micro-architecture in the specification (Ansan-SJF plan), and the derivation
of every port budget in the constraints note (Timing constraints).

The slices hold an insert buffer, and the queues between the slices hold
six rows, so that a build stream of uniform random keys loads one key per
cycle per slice (run 23). The slice (run 25), the reorder partition (run
23), the revision-2 slice (run 26) and the revision-2 top (run 27) are
signed off (SIGNOFF PASS). The top of the base revision is routed,
repaired, finished and streamed to GDS, and passes flat timing at both
corners in both modes (run 27), but it has no sign-off verdict. The clock
latencies of the top and the IR drop of every level were measured only on
the layouts of release 1.0 (tag ``v1.0``, runs 09, 11b and 18), and the
tables below give them with those runs. A rebuild of every level from an
empty build folder (run 28) has signed off the reorder partition again with
the same figures; its slice and top are not finished, and until they are,
the slice and top figures below are those of runs 25 to 27. The misses
listed at the end stay open. Every figure below comes with the run that
measured it.

Levels
------

The block is one top, ``sjf_top``, with four copies of one hardened slice and
one reorder partition. Each slice copy is placed in R0 orientation, west to
east, and the reorder partition stands at the east end under the north
channel, its east edge on the core's. The outlines were fixed at RTL
freeze.

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - die (um)
     - macros
     - layers
   * - ``sjf_top``
     - 1
     - 768.2 x 236.5 (181,696 um2)
     - the partitions only
     - signals up to M7, M8 and M9 for supply only
   * - ``sjf_slice``
     - ``u_slice0`` to ``u_slice3``
     - 159.6 x 222.5 (35,501 um2)
     - 8 x fakeram7_64x256, 2 x fakeram7_256x32
     - signals up to M6, supply pins on M7
   * - ``sjf_reorder``
     - ``u_reorder``
     - 68.0 x 68.0 (4,626 um2)
     - 4 x fakeregfile_64x64
     - signals up to M6, supply pins on M7

The block holds 44 macros. The slice master has no parameter override and no
instance number, because the ring addresses its nodes by hop count. Every
level routed to 0 router markers within these layers (the slice in run 25,
the reorder partition in run 18 and the top in run 27). The
partition abstracts block every layer that holds a partition shape, so only
the top's M8 and M9 pass over a partition.

Ports
-----

Every top port is registered next to its pin, and ``s_axis_tready`` and
``ring_in_ready`` come from registers. The port list with the meaning of each
bit is in the interface note, section Ports of sjf_top.

The budgets are those of the constraints note, section Ports of sjf_top. An
input budget is the delay that the chip may spend outside the block before
the pin, and an output budget is the delay that the chip needs after the pin.
Every ``-min`` delay is 0. Each input is driven by ``BUFx2_ASAP7_75t_R`` and
each output carries 4 fF.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - functional input / output (ps)
     - shift input / output (ps)
   * - ingress
     - ``s_axis_tdata[319:0]``, ``s_axis_tkeep[39:0]``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``clk_core``
     - 410 / 365
     - 5000 / 5000
   * - egress
     - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``, ``m_axis_tvalid`` out, ``m_axis_tready`` in
     - ``clk_core``
     - 410 / 365
     - 5000 / 5000
   * - core scan chains
     - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - ``clk_core``
     - 410 / 365 (blocked by case analysis)
     - 5000 / 5000
   * - register ring
     - ``ring_in_valid``, ``ring_in_data[47:0]`` in, ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data[47:0]`` out
     - ``clk_ring``
     - 5000 / 5000
     - 5000 / 5000
   * - ring scan chain
     - ``scan_ring_in`` in, ``scan_ring_out`` out
     - ``clk_ring``
     - 5000 / 5000
     - 5000 / 5000
   * - resets
     - ``rst_core_n``, ``rst_ring_n``
     - none
     - ``set_max_delay`` 909 from the pin, no hold check
     - ``set_max_delay`` 5000
   * - test mode
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

The delays count from the mean clock arrival at the block's registers, not
from the ``clk_core`` pin. The chip's registers on the other side of a port
must therefore be clocked at that mean arrival, which no run has recorded.
The arrivals at the top's flops and the skew of its port registers are given
under Clocks.

``ring_out`` has no ready. The chip must take one word in every ring cycle in
which ``ring_out_valid`` is high.

The pins stand on these edges of the top, and the top floorplan check fails
on any port off its edge. Pins on the west and east edges are on M6, and
pins on the north edge on M5.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
   * - ``s_axis`` row 0 (``s_axis_tdata[159:0]``, ``s_axis_tkeep[19:0]``), ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser``
     - west, above the middle of the slices
   * - ``scan_in[7:0]``
     - west, at the middle of the slices
   * - ``s_axis`` row 1 (``s_axis_tdata[319:160]``, ``s_axis_tkeep[39:20]``)
     - west, below the middle of the slices
   * - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, then ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready`` at the north end
     - east, below the reorder partition
   * - ``scan_out[7:0]``
     - east, below the reorder partition, after ``m_axis_*``
   * - ``ring_in_*``, ``ring_in_ready``, ``scan_ring_in``
     - north, at the west corner
   * - ``ring_out_*``, ``scan_ring_out``
     - north, at the east corner
   * - ``clk_core``
     - north, at the middle of the die
   * - ``rst_core_n``, ``rst_ring_n``, ``scan_en``, ``scan_mode``
     - north, just west of ``clk_core``
   * - ``clk_ring``
     - north, just east of ``clk_core``

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
     - reaches
   * - ``clk_core``
     - ``clk_core`` (``clk`` at the partitions)
     - 909 ps
     - 10 ns
     - everything but the ring sides of the ring FIFOs
   * - ``clk_ring``
     - ``clk_ring``
     - 10 ns
     - 10 ns
     - the ring sides of both ring FIFOs and the ring reset logic

The two clocks are asynchronous. Every clock has a setup uncertainty of 25 ps
and a hold uncertainty of 8 ps, and cell and net delays are derated by 5%
each way. Every path between the clocks ends on a two-flop synchronizer or is
a ring FIFO word read behind a synchronized pointer, and is bounded by
``set_max_delay -ignore_clock_latency`` at 909 ps (5000 ps in shift mode)
with no hold check. The constraints note, section Exceptions, lists them.
The SDC sets no clock slew limit. Sign-off's clocks check holds clock pins to
60 ps at TT.

The block builds its own ``clk_core`` tree from the pin: a trunk along the
north channel, a tap above each partition's clock pin, and a pad of buffers
in front of each tap so that the partitions' port flops and the top's own
groups meet (specification, Clock trees). The latencies below count from the
``clk_core`` pin, all at the slow corner, on release 1.0's top.

.. list-table::
   :header-rows: 1

   * - sinks
     - latency
     - run
   * - the top's own flops
     - 430.2 to 555.8 ps, mean 479.1 ps (280.4 to 361.7 ps at the fast corner)
     - run 18, flat timing of every level's final netlist and SPEF
   * - the four slices' arbiter loop registers
     - 472.8 to 531.0 ps
     - as above
   * - every flop of every level
     - 430.2 to 555.8 ps, mean 494.5 ps
     - as above
   * - skew among the top's 535 port registers
     - 33.1 ps from their mean at the slow corner, against sign-off's 45.45 ps
     - run 18, sign-off
   * - a partition's clock pin to its port flops, in its view
     - 281 ps (slice), 182 ps (reorder partition)
     - specification, Clock trees (the run is not named there)
   * - the top's tree after balancing, latest latency
     - 540.7 ps at the slow corner, on placement estimates
     - run 18, tree stage
   * - ``clk_ring`` at the 441 ring port registers
     - within 30.8 ps of their mean of 320 ps at the slow corner
     - run 18, sign-off

Resets
------

Both resets are asynchronous, active low, and synchronized in their own
domain. Both clocks must run while a reset is low. The minimum low times are
those of the interface note, section Resets, and the specification derives
them under Clocks, resets and modes.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n``
     - 60 ns
     - ``ring_in_ready`` falls first, then the whole core domain resets and every row and ring word in the core is lost
   * - ``rst_ring_n``
     - 50 ns
     - both ring FIFOs reset on both sides, and the core keeps its rows and registers
   * - both
     - 60 ns
     - both of the above

After ``rst_core_n`` rises, ``s_axis_tready`` rises within 20 core cycles.
The slices then clear their filters for 64 cycles, so the first rows wait at
the slices. After the last reset rises, ``ring_in_ready`` rises within 7 ring
cycles, which the interface note derives under Resets. At power-up,
``rst_core_n`` alone is enough. While the logic behind a port is in reset, the
port takes no transfer.

The reset pins are bounded at one core period from the pin to the first
synchronizer stage, which the minimum reset length allows for. Every flop
reset in the block is synchronous, because the ASAP7 scan flops have no
asynchronous reset.

Test modes and scan
-------------------

Full mux-D scan is inserted by the flow. ``scan_en`` and ``scan_mode`` are
both 0 in functional mode and both 1 in shift mode, where both clocks run at
10 ns (interface note, Test modes). ``scan_mode`` selects the raw reset pins
in place of the synchronizers and the reset handshakes. Clock gates take
``scan_en`` on their test enable, and no chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - core chains
     - 8, from ``scan_in[7:0]`` to ``scan_out[7:0]``, west to east through the top's west segment, slices 0 to 3, the channels and the reorder partition
     - specification, Scan
   * - ring chain
     - 1, from ``scan_ring_in`` to ``scan_ring_out``, through the top's 473 ring-clock flops
     - run 04
   * - flops on the nine chains of the top
     - 52,828, with the partitions
     - run 27
   * - chains and flops of a slice
     - 8 chains, 9,517 flops (9,518 in revision 2)
     - runs 25 and 26
   * - chains and flops of the reorder partition
     - 8 chains, 1,431 flops
     - run 27
   * - shift rate
     - 10 ns on both clocks
     - interface note, Test modes
   * - length of the longest chain at the top
     - 6,549 flops
     - run 27 (26,245 shift cycles, which the scan-shift bench sets to four times the longest chain plus 49)

A flush and a pattern shift pass through every chain of each level's final
netlist in simulation (run 27, and the revision-2 slice in run 26).

The SDC covers functional and shift mode only. No file constrains a capture
cycle with ``scan_mode`` at 1 and ``scan_en`` at 0. Note also that OpenSTA
leaves the registers behind clock gates untimed in shift mode, since no
rising edge passes a gate whose test enable is held at 1 (constraints note,
Checks). Sign-off times them.

Supply and IR drop
------------------

The block has one supply domain with the pins ``VDD`` and ``VSS``. The top's
supply pins are its M9 straps, which cover the whole die, and M8 and M9
carry nothing but supply. Each partition brings its supply up to M7 straps,
which the top's M8 straps cross. The specification states no supply voltage,
so drops are given as a share of the rail.

Bumps stand on M9, one per rail every 50 um in each direction, and each is
taken as a 16 um pad. ``VDD`` bumps are at (25 + 50i, 25 + 50j) um and
``VSS`` bumps half a pitch away each way, at (50 + 50i, 50 + 50j) um, which
gives 75 and 60 sites on the die (specification, Power grid and IR drop). Sign-off's bump list is generated
from the top's grid and feeds each site at points every 4 um along each M9
strap of its rail under the pad (1,100 ``VDD`` and 880 ``VSS`` points).

The static drop limit is 3% per rail. It is shared out, since the drops of
the levels add. A partition may drop at most 0.5% from its own pins, and the
top 2.5% from the bumps.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - VDD / VSS drop
     - power
     - run
   * - ``sjf_slice``
     - 0.5%
     - 0.390% / 0.431%
     - 95.1 mW
     - drop run 09, power run 25
   * - ``sjf_reorder``
     - 0.5%
     - 0.26% / 0.29%
     - 43.26 mW
     - drop run 11b, power run 23
   * - ``sjf_top``, from the bumps
     - 2.5%
     - 1.44% / 2.05%
     - 440.7 mW with the revision-2 slice
     - drop run 18, power run 27

Hand-off
--------

``make handoff`` copies the base revision from the build folder into
``build/handoff/base``, and ``make handoff-eco`` copies revision 2 into
``build/handoff/eco``. Neither target builds anything. Each first checks that
every file exists and names every missing one, and stops before copying if
any is missing.

.. list-table::
   :header-rows: 1

   * - file
     - levels
     - contents
   * - ``LEVEL/final.gds``
     - all three
     - layout, the top's with both partitions' GDS merged in
   * - ``LEVEL/final.v``
     - all three
     - netlist after fill, without tap and filler cells
   * - ``LEVEL/final.spef``
     - all three
     - parasitics of one extraction with the kit's rule set, read at every corner
   * - ``LEVEL/views/LEVEL_final.lef``
     - partitions
     - abstract of the routed partition
   * - ``LEVEL/views/LEVEL_final_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - partitions
     - timing view at SS, TT and FF, from the routed database and its SPEF
   * - ``constraints/LEVEL.func.sdc``, ``constraints/LEVEL.shift.sdc``
     - all three
     - the constraints of each level and mode
   * - ``manifest.sha256``
     -
     - the sha256 of every file above, for ``sha256sum -c``

The timing views carry no derate, because the view writer
(``write_timing_model``) sets every derate aside, the SRAMs' 10% included
(run 20). The top applies its own 5% to their arcs.

Some of this needs care:

- The kit's SRAM models (fakeram7 and fakeregfile) have one typical view for
  every corner, derated by 10% each way in the partition constraints. Every
  SRAM timing in the block, and every slack through an SRAM, is therefore an
  estimate.
- The kit ships no layout for the SRAM macros. They are empty cells in every
  GDS, and sign-off takes them as black boxes from their LEF.
- The hand-off holds no abstract and no timing view of ``sjf_top`` itself.
  The flow writes views only for the partitions, so the top's pin positions
  are only in its GDS.
- The partition views of placed databases have no clock tree (their
  clock-tree paths are set to zero). They are not in the hand-off.
- Each SDC reads the sign-off package's SDC procedures (``at_mean_arrival``),
  which the hand-off does not contain. The flow variables ``SJF_SCAN_FREE``
  and ``SJF_VIEW`` must be left unset when the files are read for sign-off.
- The partition SDC files time a partition alone. The top's SDC names
  nothing inside the partitions, which are timed through their views there.
  Flat timing reads every partition copy with its own SPEF.

The top's GDS holds the partitions' layout as it was when the top was
streamed. The routed top of run 27 was streamed with the slice of run 25
and the reorder partition of run 23, which are the ones handed off. The targets
compare the partition GDS and abstracts that the top's stream read with the
ones they hand off, and stop on any difference.
``HANDOFF_ACCEPT_STALE_TOP=1`` hands off anyway and adds ``stale_top.txt``,
which names each difference.

These variables change what the targets read and write:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``HANDOFF_BUILD``
     - ``build``
     - build folder of the base revision
   * - ``HANDOFF_ECO_BUILD``
     - ``build/eco``
     - build folder of the revision-2 slice
   * - ``HANDOFF_DIR``
     - ``build/handoff``
     - where the revisions are written
   * - ``HANDOFF_ACCEPT_STALE_TOP``
     - 0
     - 1 hands off a top whose GDS holds other partition layouts

Revision 2 changes the slice alone. Its ports are those of the base, so
``make handoff-eco`` takes the slice's files from ``build/eco/sjf_slice``,
the top's GDS from ``build/eco/sjf_top`` and every other file from the base.
The flow of revision 2 routes the change into the base's routed slice
(``make eco-slice-route``), then names, chains, finishes, streams and writes
the views of the result (``make eco-slice-finish``). ``make eco-top-gds``
streams the base top's layout with the revision-2 slice into
``build/eco/sjf_top/final.gds``. The revision-2 slice
takes one repair round on its extracted parasitics after the patch
(``flow/eco_repair.tcl``) and SLVT flavours on its last setup paths
(``flow/eco_vt.tcl``) before it is named.

Register ring and MODE.older_first
----------------------------------

The ring carries 48-bit words. A word is performed by the node its hop count
names (top 0, slices 1 to 4, reorder partition 5). The register map is in the
interface note, section Register ring, with the subsections Registers of a
slice and Registers of the top and the reorder partition. When the host may
write settings is in its section Host rules.

Revision 2 (the functional ECO) adds one bit to each slice's MODE register.
It changes the bank arbiter's grant on a conflict and nothing at the ports.
The rule is given in the interface note, section Older-first grant, under
Where requests meet.

.. list-table::
   :header-rows: 1

   * - item
     - base revision
     - revision 2
   * - MODE, address 0x000 of each slice, bit [5]
     - reserved, reads 0, writes ignored
     - ``older_first``, reads back the value last written
   * - reset value
     - 0
     - 0
   * - conflict, bit at 0
     - the lane named by the rotating priority bit
     - exactly as the base revision, cycle for cycle
   * - conflict, bit at 1
     - no such setting
     - the lane with the older row

Row a is older than row b when (seq_b - seq_a) mod 512 lies in 1 to 255.
The rotating bit flips after every conflict in both settings, and every
conflict counts in CONFLICT_CYCLES. Under the host rules, a host can tell the
revisions apart by writing 1 to MODE.older_first, with the other MODE fields
written back unchanged and MODE.clear at 0, and reading MODE back.

The project's targets keep 90 ps of slack on the arbiter loop after routing
for this change. The signed-off slice has 82.9 ps (run 25). Revision 2
compares the two heads' sequence numbers straight from the window flops and
uses the result in place of the rotating bit, so the compare runs beside the
busy-bank terms. Routed into the signed-off slice and repaired, with the
patch's own sizing of the loop's cells, it leaves the loop at +146.9 ps
(run 26).

Open misses
-----------

.. list-table::
   :header-rows: 1

   * - level
     - miss
     - limit
     - run
   * - ``sjf_top``
     - the partitions' views read paths into a partition up to 62.7 ps (setup) better than flat timing, in 148 of 236 port groups over the limit
     - within 6 ps
     - run 27
   * - ``sjf_slice``
     - arbiter loop slack 82.9 ps
     - 90 ps
     - run 25
   * - ``sjf_top``
     - no sign-off verdict for the base revision
     - SIGNOFF PASS at every level
     - run 27
   * - all
     - cell counts above the architecture's estimates (38,133 a slice, 10,611 reorder, 30,157 top, synthesized), below the locked ceilings
     - the estimates
     - run 23

The thinnest passing figures are hold at FF, +9.4 ps at the revision-2 top's
sign-off and in flat timing with either slice, and setup at SS, +6.3 ps in
flat timing (run 27). The revision-2 slice signs off with setup +16.0 ps and
hold +10.0 ps at FF (run 26).
