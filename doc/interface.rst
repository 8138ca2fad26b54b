Ansan-SJF interface
===================

Ansan-SJF filters a stream of fact-table rows against up to four dimension
tables and returns the rows that survive, in their original order. This note
gives everything that can be seen at the ports and on the register ring. The
micro-architecture behind it, with the cycle of every event, is in the plan.

Ports of sjf_top
----------------

Every port is registered next to its pin. Core-clock ports are timed against
``clk_core``, ring ports against ``clk_ring``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to the core
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 320
     - core
     - two rows, row 0 in [159:0]
   * - ``s_axis_tkeep``
     - in
     - 40
     - core
     - byte enables, row 0 in [19:0]
   * - ``s_axis_tuser``
     - in
     - 1
     - core
     - 1 for a build beat
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - from a register
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - two survivor records, the older in [63:0]
   * - ``m_axis_tkeep``
     - out
     - 16
     - core
     - 8 bits per record
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - end of frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     -
   * - ``m_axis_tready``
     - in
     - 1
     - core
     -
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     -
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - from a register
   * - ``ring_in_data``
     - in
     - 48
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - no ready: one word per ring cycle at most
   * - ``ring_out_data``
     - out
     - 48
     - ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - core
     - core-clock chains
   * - ``scan_out``
     - out
     - 8
     - core
     - core-clock chains
   * - ``scan_ring_in``
     - in
     - 1
     - ring
     - ring-clock chain
   * - ``scan_ring_out``
     - out
     - 1
     - ring
     - ring-clock chain

Both streams follow AXI4-Stream. A transfer takes place in a cycle in which
valid and ready are both high. ``m_axis_tvalid`` and the data that goes with it
are held until the transfer.

Input rows
----------

A row has five 32-bit fields. Row ``r`` of a beat sits at
``s_axis_tdata[160r +: 160]`` with its keep bits at ``s_axis_tkeep[20r +: 20]``.

.. list-table::
   :header-rows: 1

   * - bits of the row
     - keep bits of the row
     - field
   * - [31:0]
     - [3:0]
     - row ID
   * - [63:32]
     - [7:4]
     - key 0
   * - [95:64]
     - [11:8]
     - key 1
   * - [127:96]
     - [15:12]
     - key 2
   * - [159:128]
     - [19:16]
     - key 3

In a probe beat (``s_axis_tuser`` = 0), row ``r`` is present when the four keep
bits of its row ID are all set, and key ``k`` of a present row is valid when
its four keep bits are all set. Other keep patterns of a field count as absent.
A present row takes one sequence number, row 0 before row 1. A probe beat with
``s_axis_tlast`` = 1 and no row present takes one sequence number too, as an end
marker that carries the end of the frame and makes no look-up. A probe beat
with neither rows nor ``s_axis_tlast`` is taken, counts in BEATS_ACCEPTED and
has no other effect.

In a build beat (``s_axis_tuser`` = 1), row 0 carries one key for each
dimension. Key ``k`` is present when its four keep bits are set, and row 1 must
be empty (its keep bits are ignored). A build beat always takes two sequence
numbers. Each slice inserts the present key of its own dimension into its
Bloom filter and its key set.

The end of a frame is the row with the highest sequence number of the beat
that carried ``s_axis_tlast``.

Output records
--------------

Each output beat carries up to two survivors, in fact-table order, the older
one in ``m_axis_tdata[63:0]``. A record is 64 bits.

.. list-table::
   :header-rows: 1

   * - bits of the record
     - field
   * - [31:0]
     - row ID
   * - [39:32]
     - slot of dimension 0
   * - [47:40]
     - slot of dimension 1
   * - [55:48]
     - slot of dimension 2
   * - [63:56]
     - slot of dimension 3

``m_axis_tkeep[7:0]`` is all ones when the first record is present and
``m_axis_tkeep[15:8]`` when the second one is. A beat with one record uses the
low half. Exactly one beat with ``m_axis_tlast`` = 1 leaves for each frame that
ended at the input, build frames included. tlast is set on the beat that
retires the end of the frame. When that retirement holds no survivor (the end
of the frame and the rows just before it were dropped, or were build rows or
an end marker), the beat is empty (``m_axis_tkeep`` = 0). Rows of two frames
never share a beat.

A slot field is 0 at ingress. A slice whose key set is enabled writes the
matched slot into the field of its own dimension. Every other slice passes the
field on unchanged.

Filter outcome
--------------

Each slice is set to one dimension ``d`` by its MODE register. For a probe
row, the slice computes

    survive = (!bloom_en | (key_valid[d] & bloom_hit)) & (!keyset_en | (key_valid[d] & keyset_hit))

``bloom_hit`` is set when every one of the eight bits that the key hashes to is
set in its Bloom filter block. ``keyset_hit`` is set when the key-set slot of the
key holds this key and its valid flag is set. A slice with both filters
disabled passes every row. A row that does not survive a slice is dropped
there and never reaches a later slice. Build rows and end markers are never
dropped.

The Bloom filter has no false negatives: a key that was inserted since the
last clear always hits. Its false-positive rate is set by the seeds and the
number of keys. The key set is exact for keys that were inserted with the
displacement table that is loaded, and the host must pick seeds and
displacements for which no two keys of a table share a slot. The reference
model finds them.

Throughput
----------

With uniform random keys, ``m_axis_tready`` held high and every row surviving
every slice, the cascade accepts at least 1.8 rows per cycle. A build stream
of uniform random keys loads one key per cycle per slice.

Register ring
-------------

The ring carries 48-bit words. A word enters at ``ring_in`` when
``ring_in_valid`` and ``ring_in_ready`` are high, passes every node in the
order below, and leaves at ``ring_out`` in the order it entered. Outside reset
``ring_in_ready`` stays high, because the core reads the input FIFO in every
core cycle in which it holds a word. A word can therefore be sent in every ring
cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47]
     - write (1) or read (0)
   * - [46]
     - done
   * - [45:43]
     - hop count
   * - [42:32]
     - register address
   * - [31:0]
     - data

A node that receives a word with done = 0 and a hop count of 0 performs the
access and sets done. A write stores the data. A read replaces the data with
the register's value. A node that receives a word with done = 0 and a non-zero
hop count decrements it. A word with done = 1 passes unchanged. So a word sent
with hop count ``n`` is performed by node ``n``, and a word that leaves with
done = 0 addressed no node.

.. list-table::
   :header-rows: 1

   * - node
     - hop count
   * - top
     - 0
   * - slice 0 to slice 3
     - 1 to 4
   * - reorder partition
     - 5

At the rated clocks a word leaves at ``ring_out`` 5 ring cycles (50 ns) after
the ring edge that took it. It crosses the core in 16 core edges (two
synchronizer flops, the input FIFO's valid register, two registers in each of
the six nodes and the output FIFO's write), so it is written 13.6 to 15.5 ns
after that edge, clear of the ring edges on either side. The output FIFO's two
synchronizer flops, its valid register and the ``ring_out`` port register take
the next four ring edges.

An address that a node does not decode reads 0 and ignores writes. Bits that
a register's table does not list read 0 and ignore writes. Counters wrap at
2^32, and a write sets a counter to the written value.

Registers of a slice
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - reset
     - bits
   * - 0x000
     - MODE
     - 0
     - [1:0] dimension, [2] bloom_en, [3] keyset_en, [4] clear, [5] older_first
   * - 0x001
     - STATUS
     -
     - read only: [0] clearing, [1] clear pending, [2] idle
   * - 0x002
     - BLOOM_SEED0
     - 0
     - seed of the first Bloom hash
   * - 0x003
     - BLOOM_SEED1
     - 0
     - seed of the second Bloom hash
   * - 0x004
     - KEYSET_SEED
     - 0
     - seed of the key-set hash
   * - 0x008
     - ROWS_PROBED
     - 0
     - probe rows that reached the verdict
   * - 0x009
     - ROWS_DROPPED
     - 0
     - rows dropped
   * - 0x00A
     - CONFLICT_CYCLES
     - 0
     - cycles in which both lanes' candidates were eligible and wanted the same bank
   * - 0x010 to 0x01F
     - DISP0 to DISP15
     - 0
     - displacements, four per word: entry 4i+j in bits [8j+7:8j] of DISPi

Writing 1 to MODE.clear starts a clear, and writing 0 to it has no effect.
MODE.clear reads 1 from the write until the clear has ended. A clear waits
until the slice holds no row, no parked insert and no pending write, stops
taking rows from that moment, writes zero to every Bloom filter row (64
cycles) and clears every key-set valid flag. Rows waiting in front of the slice stay there and are
filtered after the clear. A clear also runs after every core reset.

STATUS.idle is set when no row is in the slice's pipeline, conflict queues
or verdict buffers, no insert is parked and no bank is busy with a write-back,
which is the condition for a clear to start. A clear written while a clear runs starts the
64 rows again.

MODE.older_first exists from revision 2 of the slice (the functional ECO),
where it turns on the older-first grant described under "Where requests
meet". It resets to 0 and reads back the value last written. In the base
revision the bit is reserved. It reads 0 there and writes to it are ignored.

Registers of the top and the reorder partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - node
     - address
     - name
     - bits
   * - top
     - 0x000
     - STATUS
     - read only: [8:0] next sequence number, [17:9] release pointer as seen at ingress, [18] build mode
   * - top
     - 0x001
     - ROWS_ACCEPTED
     - rows and end markers given a sequence number
   * - top
     - 0x002
     - BEATS_ACCEPTED
     - input beats taken by the tag stage, empty ones included, up to 3 behind the ``s_axis`` transfers
   * - reorder
     - 0x000
     - STATUS
     - read only: [8:0] release pointer
   * - reorder
     - 0x001
     - ROWS_EMITTED
     - records that the reorder partition has passed towards ``m_axis``, up to 14 ahead of the ``m_axis`` transfers
   * - reorder
     - 0x002
     - BEATS_EMITTED
     - beats that the reorder partition has passed towards ``m_axis``, up to 7 ahead of the ``m_axis`` transfers
   * - reorder
     - 0x003
     - ROWS_RETIRED
     - sequence numbers retired

Host rules
----------

The host may write MODE, seeds or displacements, or start a clear, only when
``m_axis`` has delivered the tlast of every frame already sent, build frames
included. A slice reads its settings in several pipeline stages, so a change
during traffic can apply to part of a row's look-up, and a clear started
while rows are still on their way to a slice empties the filter before they
reach it. Counters and status may be read at any time.

A build frame must not be followed by a probe frame that needs its keys
before the build frame's tlast has left ``m_axis``. Ingress already holds a
probe beat back until every build row in flight has retired, so the order
within the cascade is safe without this rule. The rule only makes the result
independent of where frames are split.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - both lanes of a slice want the same free Bloom bank
     - one is granted, chosen by a rotating priority bit that starts at lane 0 and flips after each such conflict; the other bids again the next cycle. In revision 2 with MODE.older_first set, the older row is granted instead
   * - a lane wants a bank that is writing back an insert
     - a probe row waits for the next cycle, in which the bank is free; an insert is parked in the slice's insert buffer and its row goes on; with all four slots taken it waits until one is free
   * - an insert and a probe on one bank
     - cannot meet: ingress switches between build and probe beats only with no sequence number in flight
   * - two inserts on one bank and one block
     - the second reads the block only after the first one's write-back, so both keys are in the block
   * - inserts in build mode
     - an insert whose bank is busy is parked in one of the slice's four insert slots and written in a later cycle, so inserts can complete out of order. Inserts are ORs, and the result does not depend on the order. A probe row that needs a bank waits until no insert is parked
   * - ring write to a register that rows are using
     - the new value applies from some pipeline stage on, so part of the traffic in flight can use either value; the host rules above avoid this
   * - ring read of a counter during traffic
     - returns the count at the cycle the node performs the read
   * - ring write to a counter in a cycle in which it counts
     - the counter takes the written value, and that cycle's count is lost
   * - clear during traffic
     - the clear waits until the slice is empty and takes no row until it ends; no row is lost, but rows waiting in front of the slice are filtered against the cleared filter
   * - release pointer and a new beat at the window edge
     - a beat is taken only when the sequence numbers in flight plus its rows are at most 256
   * - a beat of the other kind while rows are in flight
     - the beat waits at ingress until every sequence number in flight has retired

Older-first grant
~~~~~~~~~~~~~~~~~

In revision 2 a slice can settle a bank conflict by age. While
MODE.older_first is 1, the lane whose row is older gets the bank, and the
younger row bids again in the next cycle. Row a is older than row b when
(seq_b - seq_a) mod 512 lies in 1 to 255. At most 256 sequence numbers are in
flight and the two rows of a conflict sit in different lanes, so one of them
is always the older, across the wrap from 511 to 0 as well.

While the bit is 0, revision 2 grants exactly as the base revision does,
cycle for cycle. The rotating priority bit flips after every conflict in
both settings, so it holds the parity of the conflicts since the core reset.
Clearing MODE.older_first (under the host rules above) leaves it as it is,
and the next conflict goes to the lane that it names. Because the older-first
grant can change which rows meet later, that lane need not be the one that
the base revision would have chosen on the same traffic.

.. list-table::
   :header-rows: 1

   * - both lanes want one bank
     - MODE.older_first = 0
     - MODE.older_first = 1
   * - both candidates eligible (a conflict)
     - the lane named by the rotating bit
     - the lane with the older row
   * - one lane has no room
     - the other lane, no conflict
     - the other lane, no conflict

Every conflict counts in CONFLICT_CYCLES and flips the rotating bit,
whichever lane wins. Lane 0's row is the older when (lane 1 - lane 0) mod 512
lies in 1 to 255. A few conflicts with the bit at 1, by the sequence numbers
of the two rows:

.. list-table::
   :header-rows: 1

   * - lane 0 row
     - lane 1 row
     - (lane 1 - lane 0) mod 512
     - granted
   * - 20
     - 25
     - 5
     - lane 0
   * - 2
     - 509
     - 507
     - lane 1, whose row was taken before the wrap
   * - 508
     - 3
     - 7
     - lane 0, whose row was taken before the wrap

Resets
------

``rst_core_n`` and ``rst_ring_n`` are asynchronous inputs, each synchronized in
its own domain. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_core_n``
     - 60 ns
     - the ring sides of both ring FIFOs stop first and ``ring_in_ready`` falls; then the whole core domain resets, every row and ring word in the core is lost, the slices clear their filters, and every register returns to its reset value
   * - ``rst_ring_n``
     - 50 ns
     - both ring FIFOs reset on both sides and the ring words in them are lost; rows and registers of the core are kept
   * - both
     - 60 ns
     - both of the above

At power-up, ``rst_core_n`` alone is enough, because a core reset also resets
the ring sides of both ring FIFOs.

While the logic behind a port is in reset, the port takes no transfer:
``s_axis_tready`` and ``ring_in_ready`` are low and ``m_axis_tvalid`` and
``ring_out_valid`` are low. After ``rst_core_n`` rises, ``s_axis_tready`` rises
within 20 core cycles and a beat can be taken in its first cycle. The slices
then clear their filters for 64 cycles, so the first rows wait at the slices.
After the last reset rises, ``ring_in_ready`` rises within 7 ring cycles and
the first word taken is handled normally. The release passes two ring
synchronizer flops, the flop that holds the ring sides down, the core's
synchronizer and acknowledgement (at most four core cycles, so the
acknowledgement settles well before the next ring edge), two more ring
synchronizer flops and the input FIFO's ready register, which is 6 ring edges.
A seventh is needed when the release reaches the first ring synchronizer just
at a ring edge, as when ``rst_core_n`` rises less than 2.7 ns before one.

A core reset does not reach the ring side until that side has stopped, so no
word is taken by ``ring_in`` once the core has begun to reset. A word taken
before that can be lost.

Test modes
----------

In shift mode (``scan_en`` = 1, ``scan_mode`` = 1) both clocks run at 10 ns and
the eight core chains shift from ``scan_in`` to ``scan_out``, the ring chain
from ``scan_ring_in`` to ``scan_ring_out``. ``scan_mode`` selects the raw reset
pins in place of their synchronizers and the reset handshakes. In functional
mode both must be 0.
