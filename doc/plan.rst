Ansan-SJF plan
==============

Ansan-SJF is one semi-join filter cascade of the analytics accelerator. It
takes fact-table rows on a 320-bit AXI4-Stream, two per beat, filters each row
against up to four dimension tables in four filter slices, and returns the
survivors in fact-table order on a 128-bit AXI4-Stream, two per beat. It is
built in ASAP7 at 1.1 GHz (909 ps). The ports and registers are in the
interface note. This plan is the specification of everything behind them, down
to the cycle of every event, and the reference model follows it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - macros
   * - top
     - ``sjf_top``
     - 1
     - 12,000
     - none
   * - filter slice
     - ``sjf_slice``
     - 4 (``u_slice0`` to ``u_slice3``), one hardened master
     - 22,000
     - 8 x fakeram7_64x256, 2 x fakeram7_256x32
   * - reorder partition
     - ``sjf_reorder``
     - 1 (``u_reorder``)
     - 18,000
     - 4 x fakeregfile_64x64

The slice master is instantiated four times with no parameter override, so it
holds no instance number. Its ring node needs none because the ring addresses
nodes by hop count.

Data flow
---------

::

  s_axis -> port reg -> skid -> tag -> Q0 -> slice0 -> Q1 -> slice1 -> Q2 -> slice2 -> Q3 -> slice3 -> Q4 -> reorder -> EQ -> m_axis
                                              |drop         |drop         |drop         |drop              ^
  north channel  =============================+=============+=============+=============+==> drop tags ===+
                 <========================================= release pointer ==============================+

A row in flight is 207 bits (``ROW_W``), plus its valid. Field positions are in
``sjf_pkg``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [0]
     - build
   * - [1]
     - last
   * - [10:2]
     - seq
   * - [42:11]
     - row ID
   * - [170:43]
     - keys 0 to 3
   * - [174:171]
     - key_valid[3:0]
   * - [206:175]
     - slots 0 to 3

An end marker is a row with build = 1, last = 1 and key_valid = 0. It needs no
bank and no key-set access, survives every slice and retires without output,
so it is treated as a build row that inserts nothing. After slice 3 the keys
are dropped and a row is 75 bits (``OUT_W``): build, last, seq, row ID, slots.

Sequence numbers are 9 bits. At most 256 are in flight, so any two rows in
flight can be ordered by age from their numbers alone, which the functional
ECO needs. A row keeps its lane (seq[0]) through every slice.

Cycle conventions
-----------------

Every rule below is stated per cycle. A value "at cycle t" is the value of a
register during cycle t. An event "at cycle t" (a push, a pop, a grant) is
decided during cycle t and changes registers at the edge that ends it, so its
effect is seen at cycle t+1.

Queues
~~~~~~

Every queue in the data path is a FIFO with bubble-free push and pop at full
and empty (Zero-Waste FIFO for GPU pipelines, sections 3.1 and 4.4). A row
pushed at cycle t is at the head at t+1 if the queue was empty. A push at full
is taken when a pop happens in the same cycle. Data leaves a queue from a
register.

Links across a partition boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition ports are registered on both sides. Two kinds of link follow.

- Into a partition (Q0 to Q3 into a slice, Q4 into the reorder partition). The
  queue in the top presents its head. The receiving partition drives a ready
  from its own register. A row moves at cycle t when the head is valid and
  ready is high, and the receiver's input register holds it at t+1.
- Out of a partition (a slice into Q1 to Q4, the reorder partition into EQ).
  The sender's output register drives valid and data, and every cycle in which
  valid is high is a push. The queue drives ``space`` from a register in the
  top, and the sender registers it again before use. So the loop from the
  queue's count back to the queue is four registers long (count, space, the
  sender's copy, the sender's output register) and up to three pushes are
  already on their way when space falls. Space registers reset to 1 and the
  senders' copies to 0. The queue sets
  ``space(t+1) = count(t+1) <= D - 3``, and with D = 4 it carries one row per
  cycle. With two entries it would carry at most one row every two cycles.
  Q1 to Q3 have D = 6, so that each can hold rows that the next slice has not
  yet taken while the slice in front keeps sending, and Q4 has D = 4.
  EQ has one more stage on the way (the record read), so it uses
  ``space(t+1) = count(t+1) <= D - 4`` with D = 6.

Ingress
-------

The ingress sits in the west strip of the top.

1. Port register. A beat moves into it at cycle t when ``s_axis_tvalid`` and
   ``s_axis_tready`` are high at t.
2. Skid buffer, 3 entries. The port register pushes into it in every cycle in
   which it holds a beat. ``s_axis_tready(t+1) = count(t+1) + v(t+1) <= 2``,
   where v is the port register's valid, and it is 0 while ingress is in
   reset. A beat spends at least one cycle in the buffer, so with back-to-back
   beats count plus v is 2, and a two-entry buffer (a limit of 1) would let
   only two beats through in three cycles.
3. Tag stage, on the head beat of the skid buffer. The beat has ``n`` rows:
   the present rows of a probe beat, 1 for a probe beat with tlast and no row,
   2 for a build beat. A probe beat with no row and no tlast is popped at once.
   Otherwise the beat is taken at cycle t when all of these hold:

   - ``in_flight + n <= 256``, with ``in_flight = (next_seq - release_ptr) mod 512``
   - the beat's kind (tuser) equals the current mode, or ``in_flight = 0``
   - each lane that receives a row has room in Q0, which is a count below 4
     or a pop from that lane of Q0 at t

   When it is taken, its rows get ``next_seq``, ``next_seq + 1`` in row order,
   each goes to lane seq[0] of Q0, ``next_seq`` grows by n, the mode becomes
   the beat's kind, and the skid buffer pops. Build rows take their keys and
   key valid flags from row 0, their row ID from row 0 as well, and the last
   flag only on the second row. Probe rows take last only on the beat's
   highest sequence number. Slots start at 0.
4. Q0, one 4-entry queue per lane, feeding slice 0.

``release_ptr`` is the reorder partition's release pointer after five
registers in the north channel (``release_ptr(t) = P(t-5)``), so ingress sees
retirement late, which only makes the window check stricter. The mode starts as
probe after reset and ``next_seq`` starts at 0.

Filter slice
------------

Each slice has two identical lanes and one bank arbiter. A lane's pipeline:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1
     - input register
   * - S2
     - select key[dim], first hash round for the three seeds
   * - S3
     - second hash round, bank, block row, eight bit positions, slot = base_slot ^ disp[bucket]
   * - CQ
     - conflict queue; its head is granted by the arbiter and drives the bank pins
   * - S5
     - bank and key-set macros read
   * - S6
     - bit test, key compare, verdict
   * - out
     - survivor output register (R7) or drop-tag register (D7)

With no conflict and no stall a row is in S1 at cycle t, heads the conflict
queue at t+3, and leaves in R7 or D7 at t+6. Counting the cycle at which it
was taken from the queue in front of the slice, that is 7 cycles, within the 8
that the reorder window is sized for.

Hash
~~~~

All rotations are left rotations of 32-bit words.

::

  round1(x, s): a = x ^ s
                b = a ^ (~rotl(a, 5) & rotl(a, 13))
                c = b ^ rotl(b, 7) ^ rotl(b, 19)
  round2(c):    d = c ^ (~rotl(c, 11) & rotl(c, 23))
                e = d ^ rotl(d, 3) ^ rotl(d, 17)
  H(k, s) = round2(round1(k, s))

  h1 = H(key, BLOOM_SEED0)   h2 = H(key, BLOOM_SEED1)   h3 = H(key, KEYSET_SEED)
  bank = h1[2:0]   row = h1[8:3]
  bitpos[0..3] = h1[13:9], h1[18:14], h1[23:19], h1[28:24]
  bitpos[4..7] = h2[4:0], h2[9:5], h2[14:10], h2[19:15]
  bucket = h3[5:0]   base_slot = h3[13:6]   slot = base_slot ^ disp[bucket]

A hash of XORs and rotations alone is affine, and two keys that collide under
one seed would collide under every seed. The AND-NOT step of each round makes
the hash nonlinear, so a new seed separates such a pair. round1 runs in S2 and
round2 in S3.

A Bloom block is 256 bits, word w in bits [32w+31:32w] of bank ``bank`` at
address ``row``. ``bloom_hit`` is the AND over w of bit ``bitpos[w]`` of word w.
An insert sets those eight bits.

Flow control into a slice
~~~~~~~~~~~~~~~~~~~~~~~~~

S1 to S3 cannot stall. Let O(t) be the number of rows in S1, S2, S3 and the
conflict queue, and acc(t) and grant(t) the rows taken and granted at t. Then
``in_ready(t+1) = (O(t) + acc(t) - grant(t) < CQ_DEPTH) & !clear_pending(t+1) & !clearing(t+1)``,
so the conflict queue, which holds CQ_DEPTH rows, never overflows.

Arbiter
~~~~~~~

A row needs a bank when key_valid[dim] is set and either it is a probe row and
bloom_en is set, or it is a build row in lane 0. A lane-1 build row and every
row without a valid key needs none. An insert is a lane-0 build row that needs
a bank. An insert that reads its block at cycle t ORs its mask into the block
as it leaves the bank and writes it back at t+1, so its bank is busy at t+1.
No read is issued to a busy bank.

An insert does not wait for its bank. When its row is granted and the bank is
busy, the insert is parked in the insert buffer, four slots that each hold a
bank, a block row and eight bit positions, and the row goes on at once. Inserts
commute, so the buffer issues them in any order. It issues at most one a cycle
on lane 1's bank port, which carries no read in build mode, so a slice can
start two inserts in one cycle and make up the cycles in which the head's bank
was busy. A row stalls for its insert only when the buffer is full, which the
queue model did not show in three runs of 2 million cycles with uniform random
keys.

Each lane has a verdict buffer of two entries. With n5 and n6 the rows in S5
and S6 of a lane, B its buffer count and S its registered copy of the queue's
space, ``launch_est = S & (B > 0 | n6)``, and the lane has room when
``n5 + n6 + B - launch_est <= 1``. So the buffer never overflows, yet a lane
with space granted every cycle flows at one row a cycle.

At each cycle t:

1. Lane L's candidate is its head entry.
2. A candidate is eligible when the lane has room and one of these holds:

   - it needs no bank
   - it is an insert, and its bank is not busy or the insert buffer has a free
     slot at t
   - it is a probe row, its bank is not busy, and the insert buffer is empty
     at t

3. A conflict is both candidates eligible, both needing a bank, with the same
   bank. On a conflict the lane named by the priority bit (0: lane 0) is
   granted and the other is not. The bit starts at 0 and flips after every
   conflict. CONFLICT_CYCLES counts conflicts.
4. Every other eligible candidate is granted. A granted row leaves the
   conflict queue, reads its key-set copy at ``slot`` (probe with a valid
   key), or writes its key to its key-set copy at ``slot`` (build with a valid
   key, lane 0 also setting valid flag ``slot``), and enters S5 at t+1. A
   granted probe row that needs a bank drives its bank's ce and address (read)
   at t. A granted insert reads its block at t if its bank is not busy, and
   otherwise takes the lowest slot of the insert buffer that is free at t,
   which holds it from t+1.
5. The insert buffer issues the lowest occupied slot whose bank is neither
   busy nor the bank of an insert at lane 0's head. It reads that block at t
   on lane 1's bank port, and the slot is free at t+1. A slot taken at t can
   issue from t+1.

The two reads of one cycle never meet on a bank. A probe row waits for an empty
insert buffer, so the buffer and lane 1's probe rows never read together, and
the buffer steers clear of an insert at lane 0's head. A busy bank takes no read, so every
read of a block follows the write-back of any earlier insert into it.

Revision 2 (the functional ECO) adds MODE.older_first. While it is 1, a
conflict grants the lane with the older row, row a being older than row b
when (seq_b - seq_a) mod 512 is 1 to 255, and the priority bit still flips
after every conflict. While it is 0 the arbiter works exactly as in steps 1
to 5. Only the two heads can meet in a conflict, because each lane's
candidate is its head. One compare of the heads' sequence numbers, straight
from the queues' head flops, takes the place of the priority bit in the grant
while the mode bit is set. It runs beside the busy-bank terms and stays off
the path from the busy banks to the grant. The arbiter loop runs from the
busy, insert-buffer and head flops through the grant to the banks' chip
enables. In the routed slice of release 1.0, which chose lane 0's candidate
from a four-entry window, it kept 73.1 ps of slack at SS (run 12e), and
revision 2 took 11.8 ps of it (run 19).

Bank pins at cycle t, in order of precedence: the clear (write 0), an insert
write-back, a read (a granted row's or the insert buffer's). A read of a bank
being written is excluded by the busy rule.

Verdict and output
~~~~~~~~~~~~~~~~~~

At S6 a probe row survives by the rule in the interface note. A survivor of a
slice with keyset_en set gets slot[dim] = slot. ROWS_PROBED counts probe rows
in S6 and ROWS_DROPPED the drops. A dropped row goes to D7 (valid, seq, last)
at once. A survivor goes to R7 if S is high and the buffer is empty, and
otherwise into the buffer. R7 takes the buffer's head when S is high. So
``R7.valid(t+1) = S(t) & (B(t) > 0 | survivor in S6 at t)``. Rows can leave a
lane out of order (a drop passes buffered survivors, inserts in build mode),
which the reorder partition undoes.

Clear
~~~~~

``clear_pending`` is set by a ring write of 1 to MODE.clear and by reset. The
cycle after a cycle with clear_pending set, no row in S1 to S6, the conflict
queue, the verdict buffer or the insert buffer, no bank busy and no row taken, ``clearing`` is
set for 64 cycles and clear_pending is cleared. In those cycles the slice
writes zero to row 0, 1 and so on of all eight banks at once. The valid flags
are cleared in the first of them. After reset, clearing runs at cycles 1 to 64
and in_ready can first be high at cycle 65.

Each bank takes the clear from a copy of ``clearing`` of its own, loaded from
the sequencer's next state, so that each bank's 256 write-data gates stand
beside it. From one flop, those gates served all eight banks across the
slice, and the path missed setup by 39.9 ps at SS (run 05). Synthesis keeps
the eight copies apart (``keep_registers`` in the slice's settings).

Top after the slices
--------------------

- Q1 to Q3: per lane, 6 entries, push from a slice's R7, pop into the next
  slice. Q4: per lane, 4 entries, 75 bits, into the reorder partition, whose
  ready is high from the first cycle after reset.
- Drop tags: the tag of slice k passes ``4 - k`` registers in the north
  channel before the reorder partition's input register, so slice 0's drop
  tags pass four and slice 3's one.
- EQ: 6 entries, between the reorder partition's beat register and the
  ``m_axis`` port register. The port register loads from EQ when it is empty
  or ``m_axis_tready`` is high.

Reorder partition
-----------------

The 256 records of 64 bits (row ID and four slots, as on ``m_axis``) sit in four
64x64 register files: the record of seq s is in file s[1:0] at address s[7:2].
Lane 0 carries even numbers and writes files 0 and 2, lane 1 writes files 1
and 3, so the two writes of a cycle never meet. A status table of 256 entries
(done, survivor, last) sits in flops.

- Input. A survivor row or drop tag is held in the input register at cycle w.
  At w a survivor's record is written and its entry set to done and survivor
  (a build row or end marker: done only), and a drop tag's entry set to done.
  last is set from the row or tag. The entry reads as done from w+1, when the
  record can be read.
- Release. At cycle t, with pointer P and egress space S_e (registered copy
  of EQ's space), retire the largest n in 0 to 4 such that entries P to P+n-1
  are all done, none before the last of them is marked last, and they hold at
  most two survivors. n is 0 when S_e is low. P(t+1) = P(t) + n, and the
  retired entries are cleared.
- Records. At each cycle t every file is read at the address of the one of
  P to P+3 that it holds, so the records of any retired survivors are there at
  t+1.
- Beat. At t+1 the survivors retired at t are packed in order, and the beat
  register is loaded when there is at least one survivor or the last retired
  entry is marked last. tlast is that mark. The beat is on the partition's
  output at t+2.
- Release pointer out: P itself, to the north channel.

The partition never back-pressures the slices; only the release pointer limits
ingress.


Partition ports
---------------

Every output of a partition comes from a register and every input goes to
one, except the ready of a link into a partition, which the top uses
directly. The synchronous reset ``rst_n`` comes from the top's reset pipeline
and is registered once more inside.

.. list-table:: sjf_slice
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronous reset (active low)
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - scan
   * - ``scan_out``
     - out
     - 8
     - scan, tied low in the RTL
   * - ``in0_valid``, ``in0_row``
     - in
     - 1, 207
     - lane 0 from the queue in front
   * - ``in0_ready``
     - out
     - 1
     - registered
   * - ``in1_valid``, ``in1_row``, ``in1_ready``
     -
     -
     - lane 1, the same
   * - ``out0_valid``, ``out0_row``
     - out
     - 1, 207
     - lane 0 survivors, one push per valid cycle
   * - ``out0_space``
     - in
     - 1
     - space of the queue behind
   * - ``out1_valid``, ``out1_row``, ``out1_space``
     -
     -
     - lane 1, the same
   * - ``drop0_valid``, ``drop0_tag``
     - out
     - 1, 10
     - lane 0 drop tag {last, seq}
   * - ``drop1_valid``, ``drop1_tag``
     - out
     - 1, 10
     - lane 1 drop tag
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring words out

.. list-table:: sjf_reorder
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - in
     - 1, 1, 1, 8
     - as for the slice
   * - ``scan_out``
     - out
     - 8
     - tied low in the RTL
   * - ``in0_valid``, ``in0_row``
     - in
     - 1, 75
     - lane 0 survivors from Q4
   * - ``in0_ready``
     - out
     - 1
     - registered
   * - ``in1_valid``, ``in1_row``, ``in1_ready``
     -
     -
     - lane 1, the same
   * - ``drop_valid``, ``drop_tag``
     - in
     - 8, 80
     - drop tags, slice k lane L at index 2k+L, tag bits [10i+9:10i]
   * - ``beat_valid``, ``beat_data``, ``beat_keep``, ``beat_last``
     - out
     - 1, 128, 16, 1
     - output beats, one push per valid cycle
   * - ``beat_space``
     - in
     - 1
     - space of EQ
   * - ``release_ptr``
     - out
     - 9
     - release pointer P
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 48
     - ring words in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 48
     - ring words out

Register ring
-------------

In the core domain the ring is a plain pipeline with no back-pressure. The
input async FIFO (north-west, 8 words) is read whenever it is not empty. Each
node has an input register and an output register, so it adds two cycles. The
output async FIFO (north-east, 8 words) is written with every word that leaves
the reorder node, and its ring side sends one word per ring cycle whenever it
holds one. Since one word at most enters per ring cycle, it never overflows.
Both FIFOs use Gray-coded pointers with two-flop synchronizers (Design and
Verification of Asynchronous FIFO for Clock Domain Crossing Error Detection
using UVM, sections 2.2 and 2.3).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - reaches
   * - ``clk_core``
     - 0.909 ns
     - 10 ns
     - everything but the ring sides of the ring FIFOs
   * - ``clk_ring``
     - 10 ns
     - 10 ns
     - ring sides of both ring FIFOs and the ring reset logic

Core reset. ``rst_core_n`` is synchronized by two core flops. The request goes
to the ring domain through two ring flops, the ring sides of both FIFOs enter
reset and ``ring_in_ready`` falls, and the acknowledgement returns through two
core flops. Only then is the internal core reset asserted. It passes three
registers in the north channel and one input register in each partition (and
the same four in the top's own logic), so every level leaves reset in the same
cycle. Cycle 0 below is the first cycle after that.

The minimum low time covers that sequence. Two core flops and up to one core
cycle of sampling (2.7 ns), three ring cycles to see the request (30 ns), one
ring cycle to register the acknowledgement (10 ns), three core cycles to see it
(2.7 ns) and four core cycles of pipeline (3.6 ns) give 49 ns, so
``rst_core_n`` must stay low for at least 60 ns.

Ring reset. ``rst_ring_n`` is synchronized by two ring flops and holds both
ring FIFOs in reset on both sides. Each FIFO leaves reset by handshake: the
ring side first, then the core side once it has seen that through two core
flops, and ``ring_in_ready`` only after the ring side has seen the core side
leave. Three ring cycles to see the request and one to register it, plus three
core cycles for the core side, give 43 ns, so ``rst_ring_n`` must stay low for
at least 50 ns.

``scan_mode`` selects the raw reset pins in place of the synchronizers and
handshakes, because ASAP7 scan flops have no asynchronous reset and every
reset in the design is synchronous.

After a core reset the first cycle at which ``s_axis_tready`` is high is
cycle 1, the slices clear at cycles 1 to 64, and the top counts as empty.

Clock trees
-----------

Each partition builds its own ``clk_core`` tree from its clock pin, with the
SRAM clock pins taken off the net during the build and hung on the register
tree afterwards, so that no SRAM is clocked far ahead of its flops. The
partition views give the insertion delay to the port flops (281 ps in a slice
and 182 ps in the reorder partition at the slow corner, in the views the top
was built against).

The reorder partition's status table has 64 gated rows of twelve flops,
which the placer keeps together. Its gated trees take BUFx8 roots and no
non-default rule: with a BUFx16f root on each and double-spaced root nets,
71 BUFx16f and 42 clock gates stood in 10 x 15 um and the detailed route did
not converge there; with BUFx4 roots two row flops missed the 60 ps clock
slew at TT (runs 06 and 07).

The top's ``clk_core`` tree follows the data flow along the die:

- A trunk in the middle of the north channel: a root buffer at the clock pin,
  a west and an east half, and four branch buffers at one, three, five and
  seven eighths of the core width.
- One tap above each partition's clock pin, fed from the nearest branch,
  which drives that pin alone.
- The top's own sinks in groups: the flops of each gap between partitions
  (west strip, the four channels and the space around the reorder
  partition) form one group, and each clock gate is a group of its own with
  the tree below it. Every group has a tap in the north channel and a stock
  tree below it, so no top tree spans the die.
- A pad of buffers between the branch and every tap, partition or group,
  sized at the slow corner so that each group's mean flop arrival and each
  partition's port-flop arrival (pin arrival plus view insertion) meet the
  latest of them.

The flat timing script reports the insertion delay and skew of the whole tree
by level copy, and of the bank arbiter loop's registers in each slice,
because the sign-off command counts one level's registers only.

Sizes and outlines
------------------

The estimates of the architecture were 22,000 cells a slice, 18,000 for the
reorder partition and 12,000 for the top's own logic. The first synthesis
(ASAP7 slow corner, CQ_DEPTH 8) gave:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - flops
     - macros
   * - slice
     - 22,000
     - 37,044
     - 9,551
     - 10
   * - reorder partition
     - 18,000
     - 10,611
     - 1,431
     - 4
   * - top, own logic
     - 12,000
     - 24,813
     - 10,821
     - none

Every ASAP7 scan flop has only an inverted output, so about one flop in two
brings an inverter (about 5,900 in all), and the queues of 207-bit rows make
the top's flop count. The slice count depends on CQ_DEPTH (30,662 cells
at 4, 33,750 at 6, about 37,000 at 8), but the queue model gives 1.448, 1.770 and
1.841 rows per cycle at those depths, and only depths of 7 and above reach
1.8. We keep CQ_DEPTH at 8, where the requirement states the throughput, and
take the synthesized counts as the corrected estimates. With the insert
buffer and six-entry queues between the slices, synthesis gives 38,133 cells
(9,517 flops) a slice and 30,157 cells (13,329 flops) for the top's own logic
(run 23). Each count stays below its locked ceiling.

Utilization is (standard cells + macros) / core area = 56% in both
partitions.

- Slice. The macros take 12,449 um2 (eight banks of 33.25 x 46.8 um) and
  702 um2 (two key-set copies of 8.36 x 42 um). The first placement held
  6,272 um2 of standard cells and taps after scan swap and repair, so the core
  needs (6,272 + 13,151) / 0.56 = 34,680 um2, which is 157.4 x 220.4 um at
  1:1.40 (allowed 1.35 to 1.65). With the insert buffer the slice places at
  57.0% on that outline (run 25). The bank columns stand flush with the
  north and south core edges, with their spare 32.9 um between the second
  and third banks, and each bank's 256 write-data gates are held in a 4 um
  fence in front of its data pins, so that the write-back's wires stay
  beside the bank (run 25).
- Reorder partition. Four record files take 936 um2. With its standard cells
  the core is 65.8 x 65.8 um. The files stand in a 2 x 2 group on the west
  side: one column flush with the west edge, mirrored, and one 14 um further
  east in R0, so that both face the rows of the channel between them. With
  both columns facing east and a 4 um channel, every wire of the west column
  crossed the east column on M6 beside the 470 input pins, and routing did
  not converge.
- Top. The slice height plus a 10 um north channel and a small margin, and
  10 um of west strip, 157.4 um per slice, 10 um channels and the reorder
  partition, give about 755 x 235 um (3.2:1, allowed 3.15 to 3.85). The die
  took a second 10 um strip east of the reorder partition for the egress.
  From run 17 the reorder partition's beats and scan outputs leave from its
  south edge into the egress below it, the row of partitions stands flush
  with the core's east edge, and the west strip takes both strips' 20 um on
  the same die: the ingress, Q0, the ring input and the top node share its
  north-west corner with slice 0's inputs, where the router took nets round
  the corner in run 15. Every channel between partitions stays at 10 um.

These outlines are fixed at RTL freeze from the final synthesized areas.

Power grid and IR drop
----------------------

The static drop limit of 3% per rail is shared out between the levels, since
their drops add: at most 0.5% inside each partition, measured from its pins,
and 2.5% at the top, measured from the bumps. The top's thin M9 carries most
of the drop, and the reorder partition puts 2.5 W/mm2 of macro power alone
(four 4 mW macros on 65.8 x 65.8 um) under it.

- Partitions. Rails on M1 and M2, straps on M5 and M6 across the rows, and
  M7 straps that are the partition's supply pins. The SRAM supply pins are M4
  bars, reached by the M5 straps of a macro grid. The reorder partition's M5
  straps stand 2.7 um apart, since at 5.4 um one VDD strap crossed each
  8.36 um record file and the drop there was 3.28% (run 07).
- Top. Rails and M5 to M7 straps in its own strips and channels, and M8 and
  M9 straps of 1.6 um over the whole die, which cross the partitions' M7 pins.
  M8 and M9 carry supply only.
- Bumps. One per rail every 50 um in each direction on M9, each taken as a
  16 um pad on the straps for the IR-drop run: VDD at (25 + 50i, 25 + 50j) um
  and VSS half a pitch away each way, at (50 + 50i, 50 + 50j) um, 75 and 60
  sites on the 768.2 x 236.5 um die. Sign-off feeds each site at points every
  4 um along each M9 strap of its rail under the pad.

The constraints note derives each partition's port budgets from the flat
paths across its boundary.

Scan
----

Full mux-D scan, inserted by the flow. Eight core chains run west to east
through the top's west segment, slices 0 to 3, the channels and the reorder
partition to ``scan_out``. One ring chain runs through the top's ring-clock
flops. Every partition has the ports ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]`` in its RTL, outputs tied low until the flow stitches them.
Clock gates (``sjf_clock_gate``) take ``scan_en`` on their test enable. No chain
ends on a synchronizer's first stage.
