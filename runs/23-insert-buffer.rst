Run 23: insert buffer and six-entry queues between the slices
==============================================================

RTL and model of commit dd1853c, bench of 0779618, on sign-off 1.6d. The
slice and the top were taken to global route and placement as trials, and
neither is routed or signed off. The reorder partition, whose RTL did not
change, was signed off with the new bench.

Cause
-----

A long build stream loaded 0.960 to 0.971 keys per cycle per slice, below
the one key a cycle that the requirements ask for. The bench's ``build`` run
timed only beats 100 to 500 of one stream and gave 0.975. Two effects added
up, both visible in the queue model:

- Lane 0 granted at most one row a cycle, and each insert kept its bank
  busy for two cycles. In a cycle in which none of the first four entries
  had a free bank, nothing was granted, and with keys arriving at one a
  cycle that cycle was never made up. A slice fed without a stall loaded
  0.993 keys a cycle in the queue model.
- Q1 to Q3 held four rows, and the four-register space loop let their space
  fall at a count of 2, so the lost cycles of one slice stalled the slices
  in front and added up back to ingress.

Deeper queues alone gave 0.984 to 0.991 in the queue model, and a one-cycle
write-back alone, in a variant of it outside the project, 0.997 over 8000
beats with four-entry queues and 0.9992 over 40,000 beats with eight. Neither reaches one key per cycle, because a lane that can
grant at most one row a cycle can never make up a lost cycle.

Fix
---

- Every insert writes its block back in the cycle after its read, merged
  on the way from the bank's output to its input, so a bank is busy for one
  cycle.
- An insert whose bank is busy is parked in a four-slot insert buffer, and
  its row goes on. The buffer issues one parked insert a cycle on lane 1's
  bank port, which carries no read in build mode, so a slice can start two
  inserts in one cycle. A probe row that needs a bank waits for an empty
  buffer. Lane 0's candidate is its head, and the four-entry window is gone.
- Q1 to Q3 hold six rows, with space at a count of 3 at most.
- Plan (Arbiter, Clear, Links across a partition boundary, Top after the
  slices), interface note (Where requests meet, Clear), design review (R3,
  R4), reference model, queue model, proofs of the older-first grant and the
  ECO arbiter's equivalence, and the three ECO patches follow.

The queue model's slice fed without a stall stalled on a full buffer in no
cycle of three runs of 2 million cycles (seeds 1 to 3). With two slots it
stalled 18 to 24 times in 200,000 cycles.

Results on the RTL
------------------

Bench ``build_long`` (the build run's second test): 8000 beats of random
keys after a core reset, offered every cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - cycles for 8000 beats
     - cycles without a transfer
     - keys per cycle per slice
   * - release 1.0
     - 8239
     - 239
     - 0.971 (BENCH FAIL)
   * - this commit
     - 8000
     - 0
     - 1.000

Sign-off function checks, ``--only design,bench,mutants,coverage``::

    figures: bench_rows_per_kcycle=1847 bench_cycles=4558 bench_build_keys_per_kcycle=1000 bench_build_long_keys_per_kcycle=1000 bench_build_long_keys_per_100kcycle=1e+05 bench_build_long_idle_cycles=0

The workload run gives 1847 rows per 1000 cycles (1830 in release 1.0).

Write-back structure and utilization
------------------------------------

The first form of the write-back muxed the two ports' 256-bit masks into
every bank and placed the slice at 57.6%, over the floorplan check's 56%
plus one point. Trials from synthesis to global placement (four threads
unless given):

.. list-table::
   :header-rows: 1

   * - write data of a bank
     - synthesized cells
     - area (um2, macros included)
     - utilization at global placement
   * - release 1.0 (registered merge, one mask)
     - 38,495
     - 18,375.8
     - 56.2%
   * - both ports' decoded masks muxed per bank
     - 41,673
     - 18,650.8
     - 57.6% (eight threads)
   * - both masks AND-ORed per bank
     - 38,000
     - 18,512.0
     - 57.3%
   * - one decoder per bank on the selected bit positions
     - 40,325
     - 18,521.0
     - 57.1%
   * - per bank, a one-hot of the upper three bits ANDed with one of the
       lower two, merged in one AND-OR gate
     - 38,336
     - 18,451.8
     - 56.9% (56.9% on eight threads)
   * - the same, with port 1's row and bit positions selected by the
       buffer's empty flag in place of its issue
     - 38,133
     - 18,438.4
     - 56.9% (eight threads)

The last form is in the RTL. While an insert is parked no lane-1 row reads
a bank, so port 1's row and bit positions can follow the buffer whenever it
is not empty, and the issue select no longer drives 46 mux selects. The
first form's slice reached global route at +8.6 ps worst setup with the
arbiter loop at +23.6 ps; the last one at +6.7 ps with the loop at
+66.5 ps.

Slice trial to global route
---------------------------

The RTL of this commit, on the flow's eight threads::

    PLACE sjf_slice: WNS 6.3 ps, TNS 0.0 ps, 37638 cells, SLVT 12.1%
    [INFO FLW-0071] CTS sjf_slice: slow setup 9.0 / 0.0, hold 20.6 / 0.0; fast setup 61.6 / 0.0, hold 9.7 / 0.0
    [INFO FLW-0071] GRT sjf_slice: slow setup 6.7 / 0.0, hold 21.2 / 0.0; fast setup 78.9 / 0.0, hold 9.3 / 0.0

Global route wrote no congestion report (no overflow), and the design area
after its repair is 59% of the core. The picture (``runs/slice_grt_23.png``,
``make slice-picture``) shows the banks in the west and east columns and the
key-set copies at the ends of the centre column, as in release 1.0. The arbiter loop at global route, worst
bank first::

    u_banks.g_bank[3].u_ram.u_ram/ce_in (fakeram7_64x256) 1257.18 1190.69   66.48 (MET)
    u_banks.g_bank[7].u_ram.u_ram/ce_in (fakeram7_64x256) 1267.76 1172.73   95.03 (MET)

Top trial to placement
----------------------

The top was synthesized and placed against the placed views of the first
form's slice (the slice's pins and outline are unchanged) and the reorder
partition routed in the same build folder::

    SYNTH sjf_top: 30157 cells, 13329 flops, area 5491.5 um2 (macros included)
    PLACE sjf_top: WNS -1.4 ps, TNS -1.4 ps, 30963 cells, SLVT 1.2%
    TOP sjf_top: WNS -1.4 ps, TNS -1.4 ps, channels 23.7% used

The top floorplan check passed at global placement (channels 9.966 um, edge
strips 19.914 um together). The two extra entries of Q1 to Q3 add 2,484
flops, and the top's cells fill 23.7% of the rows in its strips and
channels.

The slice's detailed route on this RTL was started and stopped after about
an hour, at 80% of its first pass, so that the landing checks had the
machine. Nothing after global route has a figure.

Function checks and landing checks
----------------------------------

``signoff run --only design,bench,mutants,coverage`` passes at the slice, the
reorder partition and the top, with 100% of lines and branches. The
revision-2 slice's bench passes (``sjf_slice_eco``, ``--only design,bench``).
``make proofs``, ``make eco-equiv-off`` and ``make eco-older-first-grant``
pass on the new sources, each control failing as it must. ``.ci/run`` in a
clean clone of dd1853c with an empty ``HOME``::

    13 passed, 0 failed

Mutant survivors of the new logic and the bench stimulus that now catches
each (the numbers are the command's draws):

.. list-table::
   :header-rows: 1

   * - survivor
     - stimulus in the ``build`` and ``keyset`` runs
   * - slice: an insert to a busy bank parks although its row is not granted
     - a build stream behind a slice fed keys of one bank, so that the
       slices in front run out of space while inserts wait on busy banks
   * - slice: one bit of the buffer port's insert mask set on every write-back
     - dense blocks with every second member parked, and near misses that
       must drop
   * - top: one key bit of an entry lost in slice 1's lane-0 back store
     - key-set probes on one bank from both lanes, so that the slices in
       front back up into their back stores
   * - slice: one bit of a bank's write data left set by the clear
     - near misses after a clear whose banks last read dense blocks
   * - top: one write-data bit of a bank always 1, or its old value dropped
     - near misses over every bit position of every bank, and every member
       probed again

With that stimulus the mutants check catches 30 of 30 and 18 of 20 at the
slice (survivors 103 and 105, the drop-tag and in-ready kinds that ``make
proofs`` covers) and 30 of 30 and 20 of 20 at the top, with 100% of lines
and branches at both. The build run takes 8.5 s of the bench's 40 s.

Reorder partition
-----------------

Its RTL and flow are release 1.0's, rebuilt in the same build folder
(``make reorder-final``, four threads). ``signoff run --record`` at 0779618::

    figures: bench_rows_per_kcycle=1847 bench_cycles=4558 bench_build_keys_per_kcycle=1000 ... setup_slack_ns=0.028639 hold_slack_ns=0.010226 timed_endpoints=6900
    SIGNOFF PASS sjf_reorder: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slack figures are run 18's. Its rows of ``runs/signoff.csv`` now hold
the new bench figures (and 43.26 mW against 43.24). ``.ci/run`` in a clean
clone of 5fc3f82, the commit before the record: ``13 passed, 0 failed``.
