Timing constraints
==================

Ansan-SJF runs on two clocks. ``clk_core`` times the data path, the slices,
the reorder partition and the core side of both ring FIFOs. ``clk_ring`` times
the ring sides of the ring FIFOs and the ring reset logic. The two are
asynchronous. The partitions see only the core clock, on their port ``clk``.

Each level has one SDC file for each mode. All times are in ps and all loads
in fF, as in the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - shift mode
   * - ``sjf_top``
     - ``constraints/sjf_top.func.sdc``
     - ``constraints/sjf_top.shift.sdc``
   * - ``sjf_slice``
     - ``constraints/sjf_slice.func.sdc``
     - ``constraints/sjf_slice.shift.sdc``
   * - ``sjf_reorder``
     - ``constraints/sjf_reorder.func.sdc``
     - ``constraints/sjf_reorder.shift.sdc``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk_core``
     - ``clk_core`` (top), ``clk`` (partitions)
     - 909
     - 10000
   * - ``clk_ring``
     - ``clk_ring`` (top only)
     - 10000
     - 10000

Every clock has a setup uncertainty of 25 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5% early and late on the whole design.
The fakeram and fakeregfile Liberty files have one view for every corner, so
the SRAM macros get 10% each way in the partition files.

In functional mode ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis. In shift mode both are held at 1, and both clocks run at 10 ns. The
partitions have ``scan_en`` only.

Two environment variables change what a tool run reads:

- ``SJF_SCAN_FREE=1`` leaves the test inputs free in the functional files. It
  is meant for the flow, so that paths through the scan muxes get hold repair. The test
  inputs are then bounded by ``set_max_delay 5000`` and have no hold check,
  because they only change at the shift rate. Sign-off never sets it.
- ``SJF_VIEW=1`` drops the driving cell on the partition's clock port in the
  functional files. The run that writes a partition's timing view sets it,
  since ``write_timing_model`` would otherwise add the driver's delay (about
  25 ps) to every arc of the view.

Every input, clocks included, is driven by ``BUFx2_ASAP7_75t_R`` and every
output carries 4 fF. Port delays count from the mean clock arrival at the
registers (``at_mean_arrival`` from the sign-off package), which is the bare
clock before the tree is built. Every ``-min`` delay is 0.

Ports of sjf_top
----------------

The top ports take the budgets of the specification. Every top port is
registered next to its pin.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - func input / output
     - shift input / output
   * - ingress
     - ``s_axis_t*`` (``s_axis_tready`` out)
     - ``clk_core``
     - 410 / 365
     - 5000 / 5000
   * - egress
     - ``m_axis_t*`` (``m_axis_tready`` in)
     - ``clk_core``
     - 410 / 365
     - 5000 / 5000
   * - core scan chains
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 410 / 365
     - 5000 / 5000
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 5000 / 5000
     - 5000 / 5000
   * - ring scan chain
     - ``scan_ring_in``, ``scan_ring_out``
     - ``clk_ring``
     - 5000 / 5000
     - 5000 / 5000
   * - resets
     - ``rst_core_n``, ``rst_ring_n``
     - none
     - ``set_max_delay`` 909
     - ``set_max_delay`` 5000
   * - test mode
     - ``scan_en``, ``scan_mode``
     - none
     - held at 0
     - held at 1

The scan chains are blocked by case analysis in functional mode, but they are
given the ingress and egress budgets there so that the flow's free-scan run
times them sensibly.

The top SDC names nothing inside the partitions. The top is timed with the
slice and reorder Liberty views that the flow writes, so its side of every
boundary path is checked against what each partition really needs.

Partition budgets
-----------------

Every partition port is registered on both sides of the boundary, except the
ready of a link into a partition, which the top's queue uses to pop in the
same cycle. A flat path across a boundary therefore has three parts:

- launch: a flop in the top or in a neighbour partition, and its drive to the
  pin
- channel: the wire across the 10 um channel, with any vertical offset between
  the two pins
- capture: the pin, the wire to the input register and its setup, or the top's
  logic behind a partition output

We give each part a share of the 909 ps period. A partition then sees an input
delay of launch plus channel, and an output delay of channel plus capture.
Where both ends are partitions (the ring words and the scan chains run slice to
slice and slice 3 to the reorder partition directly), input delay plus output
delay is the period plus the channel share, so the two internal parts and the
channel add up to exactly one period. Each partition subtracts the 25 ps
uncertainty from its own part again, which leaves that much margin on the flat
path.

The shares were sized from these slow-corner figures. The cell figures were
read in OpenSTA with the SS RVT Liberty. The wire figure is half of R times C
for the platform's estimate of 32 ohm/um and 0.17 fF/um.

.. list-table::
   :header-rows: 1

   * - item
     - delay (ps)
   * - DFFHQNx1 clock to QN, 0.5 fF
     - 65
   * - DFFHQNx1 setup
     - 29
   * - BUFx4 stage, unloaded to 17 fF
     - 52 to 67
   * - 100 um of signal wire (3.2 kohm, 17 fF)
     - about 28

A launch over 100 um then needs about 160 ps and a capture over 100 um with
two levels of fan-out for a valid or enable about 235 ps, 5% more with the
derate. The channel needs one repeater at most, about 95 ps.

.. list-table::
   :header-rows: 1

   * - link
     - launch
     - channel
     - capture
     - partition input delay
     - partition output delay
   * - registered link (rows, space, drop tags, beats, release pointer, ring, reset, scan)
     - 35% (318)
     - 15% (136)
     - 50% (455)
     - 50% (455)
     - 65% (591)
   * - ready into the queue pop
     - 25% (227)
     - 10% (91)
     - 65% (591)
     -
     - 75% (682)

The ready link gives most of the period to the top, because the pop of Q0 feeds
the tag stage, ``next_seq``, the skid buffer and the Q0 write enables in the
same cycle. The ready pins sit on the west edge of the partition next to the
queue, so the channel part has no vertical run. The partition is left 202 ps
after the uncertainty for its ready flop and the wire to the pin, so that flop
must be placed at the pin and must not drive anything else of size.

In shift mode the same shares of the 10 ns period give 5000, 6500 and 7500 ps.

.. list-table::
   :header-rows: 1

   * - level
     - inputs, 50%
     - outputs, 65%
     - outputs, 75%
   * - ``sjf_slice``
     - ``rst_n``, ``scan_in``, ``in*_valid``, ``in*_row``, ``out*_space``, ``ring_in_*``
     - ``scan_out``, ``out*_valid``, ``out*_row``, ``drop*``, ``ring_out_*``
     - ``in0_ready``, ``in1_ready``
   * - ``sjf_reorder``
     - ``rst_n``, ``scan_in``, ``in*_valid``, ``in*_row``, ``drop_*``, ``beat_space``, ``ring_in_*``
     - ``scan_out``, ``beat_*``, ``release_ptr``, ``ring_out_*``
     - ``in0_ready``, ``in1_ready``

Exceptions
----------

The partitions have no exception other than the case analysis on ``scan_en``.
The top has these, in both modes.

.. list-table::
   :header-rows: 1

   * - exception
     - func
     - shift
     - reason
   * - ``set_max_delay -ignore_clock_latency`` between ``clk_core`` and ``clk_ring``, both ways, with ``set_false_path -hold``
     - 909
     - 5000
     - The clocks are asynchronous. Every path between them ends on a two-flop synchronizer or is a ring FIFO word read behind a synchronized pointer. The bound keeps the skew between Gray pointer bits far below either period.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_core_n`` and ``rst_ring_n``, with ``set_false_path -hold``
     - 909
     - 5000
     - The pins are asynchronous. The minimum reset length allows one core cycle from the pin to the first synchronizer stage. In shift mode the pins also reach the reset pipeline and the ring FIFO resets through the ``scan_mode`` bypass.
   * - ``set_case_analysis`` on ``scan_en`` and ``scan_mode``
     - 0
     - 1
     - The mode itself.

In the first synthesized top netlist the crossing bound covers these
endpoints, and nothing else:

.. list-table::
   :header-rows: 1

   * - crossing
     - endpoints
   * - ring input FIFO words into the top node's word register (ring to core)
     - 48
   * - ring output FIFO words into the ``ring_out_data`` register (core to ring)
     - 48
   * - Gray pointer synchronizers, two per FIFO
     - 16
   * - reset handshake synchronizers (core request, core cleared, ring down)
     - 3

No multicycle path, clock group or false path inside one clock is used.

Checks
------

We synthesized every level from the current RTL with the flow's synthesis
script (partitions as black boxes at the top) and read each SDC in OpenSTA with
the SS Liberty of all three Vt flavours and the macro Liberty. The top was
linked against partition views written with ``write_timing_model`` from the
synthesized partitions. The check fails on any warning that is not from a
Liberty reader (an object that matches nothing), on any line of
``check_setup`` other than inputs and endpoints that a ``set_max_delay``
bounds, on a report without paths, and at the top on a missing
``max_delay`` path for either crossing direction or either reset pin.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - OpenSTA check
     - early sign-off run
   * - ``sjf_top``
     - func, shift
     - pass
     - PARTIAL, with lock, sdc, constrained and exceptions passing (16 exceptions, all matched)
   * - ``sjf_slice``
     - func, shift
     - pass
     - PARTIAL, with the same four passing
   * - ``sjf_reorder``
     - func, shift
     - pass
     - PARTIAL, with the same four passing

The draft crossing entries at the end of this note passed the sign-off
crossing check in both modes (854 crossings in shift mode, every one listed),
on a database that holds the linked top netlist with pin-only abstracts of the
partitions.

Both checks failed on a copy of the top's functional SDC with ``m_axis_tready``
misspelled (``port 'm_axis_treadyy' not found``, and one input without a
delay). The OpenSTA check also failed on a copy without the ``clk_ring`` to
``clk_core`` bound, and on a copy of the reorder file without the ready output
delays.

Known gaps:

- OpenSTA passes no rising edge through an ICG whose test enable is held at 1,
  so in shift mode it leaves the registers behind clock gates untimed (2,696
  endpoints at the top, 414 in a slice and 64 in the reorder partition). Our check lists them apart and accepts them in shift
  mode only. Sign-off times them.
- The early runs used draft port entries for the partitions (below), since the
  partition limits have none yet, and the top run had no partition Liberty, so
  paths into and out of the partitions were not judged there.
- At synthesis, with no wires, the reorder partition's ``in*_ready`` misses its
  682 ps output delay by up to 51 ps, and ``release_ptr[0]`` its 591 ps by
  9 ps. Both readies are the partition's reset register, which also drives the
  reset of the whole partition through a buffer tree. A separate register for
  the readies would meet it. The release pointer should meet once the flow
  buffers the output ports. The slice meets every budget there.
- Slack through the partition views in the top check is not meaningful yet.
  Those views came from unplaced netlists with an unbuffered clock net, and
  their clock-to-output arcs read as negative at the top (``in0_ready`` of
  slice 0 at -731 ps).

Draft sign-off entries
----------------------

Modes of the top, in the same form as the partitions' configurations:

.. code-block:: toml

   [[mode]]
   name = "func"
   sdc = ["constraints/sjf_top.func.sdc"]

   [[mode]]
   name = "shift"
   sdc = ["constraints/sjf_top.shift.sdc"]

Port budgets for ``sjf_slice`` and ``sjf_reorder``, which the early runs of
both partitions passed with:

.. code-block:: toml

   [[timing.port]]
   name = "in*_ready"
   modes = ["func"]
   output_ns = [0.0, 0.682]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4.0

   [[timing.port]]
   name = "*"
   modes = ["func"]
   input_ns = [0.0, 0.455]
   output_ns = [0.0, 0.591]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4.0

   [[timing.port]]
   name = "in*_ready"
   modes = ["shift"]
   output_ns = [0.0, 7.5]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4.0

   [[timing.port]]
   name = "*"
   modes = ["shift"]
   input_ns = [0.0, 5.0]
   output_ns = [0.0, 6.5]
   driver = "BUFx2_ASAP7_75t_R"
   load_ff = 4.0

Crossings of the top. The register names are those of the synthesized
netlist. The top bit of a Gray pointer equals that of the binary pointer, and
synthesis keeps either register under its own name (``write_bin[3]`` in one
run, ``read_bin[3]`` in the next), so both are listed.

.. code-block:: toml

   [[crossing]]
   scheme = "reset"
   from = ["rst_core_n", "rst_ring_n"]
   modes = ["func"]
   reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

   [[crossing]]
   scheme = "other"
   from = ["rst_core_n", "rst_ring_n"]
   modes = ["shift"]
   reason = "scan_mode passes the raw reset pins around the synchronizers and handshakes"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_ring_*_fifo.*_gray*", "u_ring_*_fifo.*_bin[3]"]
   reason = "Gray-coded ring FIFO pointers, whose top bit synthesis may merge with the binary pointer's"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_reset_ctrl.u_core_pin_sync.q", "u_reset_ctrl.core_cleared", "u_reset_ctrl.ring_down"]
   reason = "reset handshake between the core and ring sides of the ring FIFOs"

   [[crossing]]
   scheme = "qualified"
   from = ["u_ring_in_fifo.memory_entry*", "u_ring_out_fifo.memory_entry*"]
   reason = "ring FIFO words, read only behind the synchronized write pointer"
