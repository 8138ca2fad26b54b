Run 09: the clear copied per bank, repair margins, routed abstracts at the top
==============================================================================

Commits 7bc772a to the commit of this record. The slice now runs on eight
threads (four before), the reorder partition and the top on eight.

The last RTL change: a clear register per bank
----------------------------------------------

Run 05's worst setup path began at the clear sequencer's ``clearing`` flop:
one flop drove 256 write-data gates, and each gate drove the data pin of all
eight banks in the west and east columns (2,048 pins), through five buffers
of which two were hold buffers (-39.9 ps at SS). Each bank now takes the
clear from a register of its own, loaded from the sequencer's next state, so
that it always equals the sequencer's flop, and has its own 256 gates. The
bank pins see the same values in every cycle; nothing at the ports changes.
Synthesis would merge the eight equal registers into one: the slice's
settings name them (``keep_registers``, with the count of 8 that synthesis
asserts; a selection that matched nothing stopped it). Bench, mutants and
coverage pass on the new RTL (``make ci-function-sjf_slice``), and sign-off's
equiv and rtl pass on the routed slice.

Synthesis: 38,495 cells (37,044 before), 9,558 flops.

Flow changes in the same run
----------------------------

- Repair on global routes keeps 10% of margin on slew and capacitance at
  every level. In the reorder partition this alone changed nothing: the
  slew misses of run 07 sat on one BUFx6f driving 59 OA33 inputs, which
  global-route estimates put under the limit. The partitions' flow now also
  holds fanout to 24 (``max_fanout`` in the back-end settings; the top's flow
  SDC already had it).
- Slice M5 straps at 2.7 um (5.4 before), as in the reorder partition.
- A slice hold margin of 25 ps was tried first: hold repair after the tree
  found 15,309 endpoints short, mostly shift paths, and stopped at the buffer
  limit after 8,902 buffers (RSZ-0060). The margin stays at 10 ps.
- The top's floorplan now reads the routed partitions' abstracts once they
  exist, so its database holds the abstracts that the GDS and sign-off read.
- The top's flow SDC sets the library's slew limit (320 ps) on every pin:
  the partitions' timing views give their inputs none, and repair had left
  3.0 ns on slice 0's ring word.
- The top's legalization after the tree may move a cell up to 100 um, and
  balancing may ask up to 32 pad stages (see the top below).

Run 10: the slice without the fanout limit
------------------------------------------

The slice again from its tree stage (commit cc204b4), with the slew margin
and no fanout limit. Global route: slow setup +11.2 ps, hold +15.6 ps; fast
hold +10.0 ps; 58% utilization. Detailed route 5,421 s on eight threads,
0 markers. Finish: slow setup -31.2 ps (TNS -60.5 ps), fast hold +1.3 ps.

``signoff run signoff/sjf_slice.toml -j 4 --record``: SIGNOFF OPEN, 25
checks pass (drc, lvs, equiv, rtl, ir, clocks, mutants, coverage, bench
among them). 45,040 placed cells, 58.5% utilization, 94.8 mW, SLVT 4.25%;
scan shift passes (8 chains, 9,558 flops). Open:

- slack: setup -31.2 ps at SS, 3 of 21,348 endpoints (-43.8 ps in all), in
  the lane-0 front's hash (``s2_mix_key`` to ``push_slot``); output setup
  -20.2 ps at ``out1_row[178]``. Hold met.
- electrical: slew over 0.32 ns on 131 pins at SS (77 at TT, 96 at FF),
  worst 0.365 ns. The worst net is a BUFx5 driving 114 AND2 inputs, the same
  kind of net as the reorder partition's in run 07: global-route estimates
  keep it under the limit with the 10% margin, extraction does not.

The arbiter loop, timed through the banks' ce pins on the extracted layout:
46.2 ps of slack at the worst bank, against the reserve of 90 ps (89.1 ps in
run 05, -2.4 ps in run 09). IR drop and the rest as in run 09.

The fanout limit thus fixes the slices' slew and costs the loop; without it
the loop keeps half its reserve and slew fails. Next for the slice: a fanout
limit with larger buffers for the long fan-outs, or a repair round on the
extracted parasitics (an ECO stage), and the loop's grant logic kept out of
both.

Top sign-off: the partitions' scan inputs
-----------------------------------------

The ``tool:`` rows for the top's equiv and rtl checks were tried again with
sign-off 1.6d, whose ``[[inserted]]`` holds now take instance pins. The top's
configuration holds ``u_slice*/scan_in*`` and ``u_reorder/scan_in*`` at 0 in
both comparisons: those pins reach only the scan muxes of each segment's
first flops, which take D while scan_en is 0. On run 08's top (``--only
equiv,rtl``): both pass; rtl notes that 4 of 34,899 compare points (the
ingress Q0 registers it had left undecided) rest on 20,000 random cycles.
The two rows are gone from ``signoff/pending``.

Reorder partition
-----------------

Detailed route 1,157 s, 0 markers. Finish: slow setup -5.5 ps (TNS
-13.7 ps), fast hold +7.7 ps.

``signoff run signoff/sjf_reorder.toml -j 4 --record``: SIGNOFF OPEN, 25
checks pass (drc, lvs, equiv, rtl, electrical, clocks, mutants, coverage
among them). Open:

- slack: setup -5.5 ps at SS from ``drop_seq_q`` to three status rows'
  clock-gate enables (-2.7 ps in run 07); hold +8.7 ps.
- ir: 1.49% (VDD) and 1.53% (VSS) at the record files, as in run 07.

electrical passes: no pin over the slew limit (18 in run 07).

Slice
-----

Global route: slow setup +11.3 ps, hold +15.6 ps; fast hold +9.9 ps;
59% utilization after repair. Detailed route on eight threads: 30,142,
9,406, 7,537, 988, 321, 194, 64, 22, 22, then 0 markers (5,910 s). Finish:
slow setup -34.2 ps (TNS -1,080.9 ps), fast hold +2.6 ps.

``signoff run signoff/sjf_slice.toml -j 4 --record``: 24 checks pass,
among them drc, lvs, equiv, rtl, clocks, mutants, coverage and routing; the
verdict read FAIL only because the IR row in the pending list no longer
failed, and that row is removed. Open:

- slack: setup -34.2 ps at SS, 96 of 21,348 endpoints (-1,069 ps in all),
  now from ``u_ring.word`` to the ring read word and from the bank read
  selects: both run through chains of BUFx2 fan-out buffers (24 loads each)
  that the new fanout limit added. The clear path is gone. Output setup
  -16.7 ps at ``out1_row[178]``. Hold is met (+2.6 ps at FF; -4.3 ps in
  run 05).
- electrical: slew over 0.32 ns on 6 pins at SS, worst 0.358 ns
  (38 pins in run 05).

ir passes: 0.390% (VDD) and 0.431% (VSS) at the lane-0 key-set copy, against
0.5% (0.739% in run 05). 46,241 placed cells, 58.7% utilization, 94.9 mW.

The fanout limit also cost the arbiter loop its reserve. Timed through the
banks' ce pins on the extracted layout (slow corner), the loop's worst path
now has -2.4 ps (89.1 ps in run 05): two BUFx2 fan-out buffers of 19 and 16
loads on the grant logic add about 145 ps. The slice's settings drop the
limit again (run 10 below). A limit above every net (100,000) crashed the
tree builder, which clusters sinks by the fanout limit as well, so the limit
is now set only where a level's settings give one.

Scan shift on the run-09 slice netlist: 8 chains, 9,558 flops, pass. SLVT
4.31% of 46,241 cells (reorder partition 12.06% of 12,553); scan shift of the
reorder partition passes.

Top: trials in a second clone
-----------------------------

With the partitions of run 08, the top ran from its floorplan to global
route on four threads with the routed abstracts, the slew limit and one more
change: flops in the north channel (the ring node and the ingress overflow)
in clock groups of their own by the nearest trunk branch, since a strip's
tree had put the ring node's leaf buffer 80 um below its flops (237 ps of
clock slew in run 08). The north groups' trees arrived late, balancing
raised the latest latency from 593 to 685 ps, and the pads grew from 364 to
630 buffer stages, stacked at their taps in the north channel: 2,173 clock
nets against 1,780. The first global route was still removing overflow after
six rounds of 50 extra iterations and was stopped. The north groups were
taken out again.

Top
---

From the floorplan on eight threads, against the routed partitions of this
run. Placement: 25,829 cells, 85% of the top's free area. Legalization after
the tree found no site for four ingress cells within 500 sites and 100 rows
(DPL-0036), and the next attempt's first balance round asked 25 pad stages
of the west strip's group against a limit of 24: the stage now allows
100 um and 32 stages. The balance ended at a latest latency of 756.5 ps,
the earliest 25.9 ps before it. After the tree: slow setup -141.0 ps,
hold +10.0 ps; fast hold +9.7 ps.

Global route did not converge: after three rounds of 50 extra iterations
to remove overflow, with the router taking the non-default rule off clock
nets of the ingress Q0 lanes, the run was stopped (about 25 minutes into the
stage). The balance had raised the latest latency to 756.5 ps (593 in
run 08), and the pads to 730 buffer stages (364 in run 08), all stacked at
their taps in the north channel, as in the trial above. Gate groups that got
no pad arrived at about 740 ps against about 600 in the trial, so their own
trees had become slower. The wider legalization reach is not the cause for
the gates themselves: between the chains stage and the end of the tree
stage, one of 67 clock gates moved, by 1 um. The cause is not found yet.
The top's routed database stays that of run 08.

Next for the top: balance to a target that the gates' own trees set without
stacking pads at one point (spread the pads along the trunk, or pad inside
the tree), and relieve the west strip (ingress and Q0) before raising the
legalizer's reach.

Run 08's top against the run-09 partitions
------------------------------------------

Sign-off on run 08's routed top with the partitions' run-09 views, reports
and GDS, without drc, bench, coverage and mutants (``--only``, ``--record``,
figures in ``runs/signoff.csv``): equiv, rtl, crossings, routing, gatesim,
power and sdc pass. Open: slack (setup -617.9 ps at SS on the ring word into
slice 0, 44 endpoints; hold -25.6 ps at SS and -64.3 ps at FF), clocks (port
skew 71.7 ps; 604 clock pins over 60 ps at TT), electrical (87 pins at SS),
ir (3.27% and 4.40%), macros (the placed abstracts in run 08's database) and
levels. lvs failed: the top's GDS still merges run 07's partition GDS, which
no longer matches the partitions' databases; goals could not be judged
without the bench.

After run 10, the top's GDS was streamed again from run 08's DEF with the
partitions' current GDS, and lvs passes on it (``--only lvs``). Flat timing
(``make flat-timing``) on run 08's top with the run-09 reorder partition and
the run-10 slice:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - slow, func
     - -1,008.2 / -12,081.1
     - -25.6 / -33.0
   * - slow, shift
     - +4,450.9 / 0
     - -25.6 / -33.0
   * - fast, func
     - -683.0 / -4,744.8
     - -64.3 / -5,775.7
   * - fast, shift
     - +4,620.4 / 0
     - -24.7 / -256.3

The worst setup path is the ring word from the top node into slice 0's
``u_ring.word``. Clock report (slow): top flops 489.2 to 702.1 ps, the
slices' arbiter loops 563.8 to 600.5 ps.
