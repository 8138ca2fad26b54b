Design review
=============

The plan was reviewed before any design work by readers who had no part in
it and got only the requirements and the plan. Each finding below comes with
the case that fails, and the fix now in the plan. A second reading of the
plan added the last four rows of the first table. Bench runs are named as in the testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - covered by
   * - R1. With egress stalled, the release pointer at 1 and next_seq at 256, a two-row beat takes seqs 256 and 257, and 257 shares status entry and record with seq 1.
     - serious
     - A beat is taken only when the sequence numbers in flight plus its rows are at most 256.
     - run ``window`` (egress held until the window fills with one-row and two-row beats, pointer odd and even), the model's assertion of at most 256 in flight
   * - R2. A survivor marked last and the next frame's first survivor retire in one beat, so row 41 leaves in the wrong frame.
     - serious
     - Retiring stops after an entry marked last. An empty beat carries tlast when that entry had no output.
     - run ``frames``
   * - R3. Two-entry queues with ready registered on both sides of a boundary carry 0.5 rows per lane-cycle, and stages after the bank read cannot stop.
     - serious
     - Verdict buffer of two with a grant rule that keeps it from overflowing, queues with a space rule of count at most D-3 (four entries, six between slices), a six-entry egress queue with D-4.
     - runs ``workload`` (1847 rows per 1000 cycles) and ``clear`` (clears during traffic, timed to the model's cycle, and egress stalls; no row lost)
   * - R4. In-order inserts load 0.74 keys per cycle per slice against one.
     - serious
     - An insert writes back in the cycle after its read. An insert whose bank is busy is parked in a four-slot insert buffer, which issues on lane 1's bank port, and its row goes on while a slot is free.
     - run ``build`` (build rate figure, back-to-back inserts into one bank and block, and ``build_long``, 8000 beats of random keys with no cycle lost)
   * - R5. An affine hash cannot be re-seeded out of a key-set collision.
     - serious
     - One AND-NOT step per round makes the hash nonlinear.
     - ``python3 model/sjf_hash.py pair`` (a pair colliding under one seed and apart under another), run ``keyset`` (full 256-key set)
   * - R6. A valid-only ring input loses words during and just after a reset.
     - serious
     - ``ring_in_ready``, registered in the ring domain, low while either side of the input FIFO is in reset or the FIFO is full.
     - reset runs, each with a ring write in the first ring cycle after the reset and a read-back
   * - R7. The top outline does not close at 3.5:1.
     - serious
     - Slices at about 1:1.4, top about 735 x 220 um, each ratio held within 10%.
     - floorplan check in CI (aspect ratios, channels)
   * - R8. The top's share of IR drop fails at the reorder partition (2.5 W/mm2 of macro power).
     - serious
     - Shares of 0.5% per partition and 2.5% at the top, bumps as 16 um pads every 50 um per rail.
     - the ir check at each level: the partitions pass (slice 0.39% and 0.43% in run 10, passing again in run 12c; reorder 0.26% and 0.29%, run 11c, passing again in run 18); the top passes at 1.44% and 2.05% with the M8 and M9 straps at 5.4 um (run 18; 3.27% and 4.40% in run 08)
   * - R9. The locked cell limits are twice the estimates.
     - none
     - No change. The limit is a ceiling on the synthesized netlist, the estimate is the target and is reached by CQ_DEPTH.
     - cell counts of the first synthesis in the run table
   * - The 48-bit ring word had no done field.
     - minor
     - Word is write, done, hop[2:0], address[10:0], data[31:0].
     - run ``ring``
   * - A commanded clear that starts just after an insert's grant would meet its write-back.
     - minor
     - A clear starts only with the slice empty and no bank busy.
     - run ``clear``
   * - In a core-only reset the core pointer jumps to zero before the ring side is reset, and the ring side can pop a stale word.
     - minor
     - The FIFO's two sides leave reset by handshake.
     - reset runs
   * - A record read in the cycle that it is written returns the previous lap's record.
     - minor
     - An entry reads as done one cycle after its record is written.
     - every run (cycle comparison with the model)
   * - The kit's fakeregfile_64x64 model is single-port, and fakeram7_64x256 ships none.
     - minor
     - Own behavioural models of the three macros.
     - the macros check at sign-off
   * - With every bank in a column oriented alike, the farthest control pin is about 111 um from the arbiter.
     - minor
     - The upper two banks of each column are flipped (about 92 um).
     - floorplan check in CI (macro orientation)
   * - About 2,200 SRAM inputs per slice need about 50 ps of hold at every corner.
     - minor
     - The slice area leaves room for their hold buffers.
     - hold at the fast corner: met in the slice after the repair stage (run 12c), in the reorder partition (+10.2 ps, run 18) and at the top after its repair rounds (+2.8 ps, run 18)
   * - 0.15 um2 a cell is low for a register-heavy slice.
     - minor
     - 0.19 um2 a cell, about 31,000 um2 a slice.
     - cell and area figures of the first synthesis
   * - A slice with its key set disabled overwrites the slot that an earlier slice found.
     - serious
     - Ingress sets every slot to 0, and a slice writes its dimension's slot only when its key set is enabled.
     - run ``slots``
   * - A probe beat with tlast and no rows loses the end of its frame.
     - serious
     - Such a beat takes one sequence number as an end marker that retires without output, so its tlast leaves on an empty beat.
     - run ``frames``
   * - ``ring_in`` takes and loses words after a core-only reset begins, because the ring side learns of it late.
     - serious
     - On a core reset the ring sides stop and ``ring_in_ready`` falls first, and the core resets only after the acknowledgement. The minimum reset length includes this.
     - reset runs (ring words offered at every ring cycle of a core reset)
   * - A clear commanded right after a frame's last beat was taken overtakes its rows in earlier slices.
     - moderate
     - Specified: the host may write settings or start a clear only after ``m_axis`` has delivered the tlast of every frame already sent. A clear taken earlier filters the rows still on their way against the cleared filter.
     - run ``clear`` (key sets probed again after a clear must miss)

Revision 2
----------

The older-first grant of revision 2 was read the same way, with the
requirements, the plan and the interface note only. The first design kept
eight registered age flags, whose refill compare missed setup by 448.6 ps
(run 17). The reading found the rows below, and the design now compares the
two heads.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - test or run
   * - The plan gives the arbiter loop no budget, and after base sign-off the ECO has only placement and sizing of at most 400 cells to close it.
     - serious
     - The plan states the loop's slack in the base and what revision 2 takes from it, measured on the routed slice.
     - ECO loop trial (``make eco-slice-route``), setup at sign-off of the ECO slice
   * - Lane 0 selects an entry behind its head only behind a build row, and lane 1 then holds build rows, which need no bank, so only the heads can meet in a conflict. Compares against window entries 1 to 3 never decide a grant and cost about 90 gates.
     - moderate
     - One compare of the two heads' sequence numbers.
     - proof of the older-first grant (``make eco-older-first-grant``), mutants check of both revision-2 configurations
   * - After older-first grants the conflicts that follow differ from the base's, so "the rotation carries on where the base revision would have it" is not what the design does.
     - moderate
     - The interface note says the priority bit holds the parity of all conflicts since the core reset, in both settings.
     - run ``hot_keys`` (bit off, on, off again against the model), proof of the older-first grant (rotation property)
   * - CONFLICT_CYCLES was described as cycles with both lanes wanting one free bank, which also counts cycles where one lane has no room.
     - minor
     - Described as cycles in which both candidates were eligible and wanted the same bank.
     - ring reads of CONFLICT_CYCLES in the bench, compared with the model

