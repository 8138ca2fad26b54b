Run 19: revision 2 compares the two heads
=========================================

Commit 69dc8b7 (RTL and proofs) and the commit of this record (repair round,
Vt swaps). The ECO on four
threads, on the signed-off slice of run 12e.

Cause carried from run 17
-------------------------

Run 17's revision 2 kept eight registered age flags, one for each pair of
lane 0's four window entries and lane 1's two. Their next state compared the
conflict queues' fill entries, whose sequence numbers come out of the back
store's fill select behind a buffer tree of 270 bits, and missed setup by
448.6 ps. The patch took 480 cells with 74 buffers at far drivers, over the
ECO's limit of 400.

A reading of the plan's revision-2 text (``doc/design_review.rst``, section
Revision 2) showed that only the two heads can meet in a conflict. Lane 0
chooses an entry behind its head only behind a build row, and lane 1 then
holds build rows, which need no bank, because ingress never has build and
probe rows in flight together. The flags for entries 1 to 3 could never
decide a grant. A scratch bench monitor confirmed it on all twelve runs:
lane 0 selected entries 1 to 3 in thousands of cycles, never while lane 1's
head wanted a bank. The mutant that survived the slice configuration's check
on an intermediate RTL with four per-entry compares (bit 2 of lane 1's
inverted number stuck at 0, in entry 2's compare) was of that kind: the same
mutant on entry 0 fails ``hot_keys`` with 4,940 errors, on entry 2 it passes
every run.

Fix
---

- ``eco/01-rtl.patch``: ``sjf_age_compare`` takes the top bit of
  ``head0[8:1] + ~head1[8:1]``, straight from the window flops, and the
  arbiter uses it in place of ``lane1_first`` while ``older_first`` is set.
  The conflict queues are the base's again.
- ``make eco-older-first-grant`` proves the rule, the older-first grant and
  the rotation on the patched sources, under the stated ingress rule, with
  four controls that must fail (``proofs/README.md``).
- ``flow/eco_repair.tcl``: one round of the base's repair stage on the
  routed ECO (see below).

Results
-------

Bench and mutants on the patched RTL (``signoff run --only bench,mutants``,
not recorded):

.. list-table::
   :header-rows: 1

   * - configuration
     - bench
     - mutants
     - survivors
   * - ECO slice
     - 15 of 15 items
     - pass
     - 103 and 105, the base's drop-tag and ready survivors, proved equivalent (``make proofs``)
   * - ECO top
     - 16 of 16 items
     - pass
     - 31 (drop tag bit 3 held, proved) and 99 (space copy loaded with 1 in reset, now proved)

The patch (``make eco-slice-route``)::

    [INFO FLW-0151] 1734 endpoints changed against build/eco/sjf_slice/synth.v
    [INFO FLW-0152] round 2: 133 cells made, 5 pins moved to new cones
    [INFO FLW-0155] the patch is proved equal to build/eco/sjf_slice/synth.v in round 2
    [INFO FLW-0172] 19 buffers at base drivers for new loads over 30.0 um away
    [INFO FLW-0175] loop sizing round 3: 51 cells on the paths, loop slack 124.2 to 145.9 ps
    [INFO FLW-0178] 0 router markers left after 8 rows
    [INFO FLW-0162] 152 cells added, 15 removed, 9 moved, 27 resized; 450509 base fillers taken out

Extracted, the routed patch missed setup by 124.3 ps (TNS -48.5 ns, 1,361
endpoints). The paths run from lane 1's head flops through the compare into
``eco_193``, an AOI211x1 that the patch placed 22 um west and 11 um south of
the two base gates it drives (15.6 fF, 226 ps of slew), then through the
grant into lane 1's window shift. Sizing had judged the loop on placement
estimates at +145.9 ps. The arbiter loop read +6.2 ps.

The base's repair stage on the routed ECO stopped at once on that net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'eco_193/Y' and net 'eco_net_192' at grid (72105, 110865): found route to 1 pins, expected 2

Its global route runs from eco_193 east to x = 113 um and back west to the
loads at x = 93 um. ``flow/eco_repair.tcl`` runs the same stage with the
nets that repair changes estimated from placement instead. The round found
1,361 setup endpoints and closed them with one buffer, seven Vt swaps and one
pin swap, then three hold buffers.

The round left -3.7 ps (TNS -25.6 ps) once extracted again, on the same
paths, where the resizer had counted on +10.9 ps. ``flow/eco_vt.tcl`` gives
the cells on every path under +5 ps the SLVT flavour of their master, which
keeps the footprint, so no net is routed again: 30 cells (20 of the window's
OA222x2 load muxes, 6 buffers and 4 of the patch's cells), none taken back
for hold.

.. list-table::
   :header-rows: 1

   * - ECO slice, extracted, SS
     - run 17 (age flags)
     - routed patch
     - repair round
     - Vt swaps (signed off)
   * - setup (ps)
     - -448.6
     - -124.3
     - -3.7
     - +11.1
   * - TNS (ps)
     - -117,430
     - -48,498.6
     - -25.6
     - 0
   * - hold at FF (ps)
     - +9.3
     - +9.9
     - +10.0
     - +10.0
   * - arbiter loop (ps, base +73.1)
     - +14.7
     - +6.2
     - +55.8
     - +61.3
   * - cells added or moved (limit 400)
     - 489
     - 161
     - 166
     - 166

The loop's slack at each stage: +73.1 ps in the signed-off base (run 12e),
+145.9 ps on placement estimates after the patch's own sizing, +6.2 ps
routed and extracted, +55.8 ps after the repair round and +61.3 ps after
the Vt swaps, so the change takes 11.8 ps of the base's 73.1 ps.

Own checks (``make eco-checks``, ``make eco-checks-bad``, ``make
eco-scan-shift``): 166 cells added or moved against 400, the clock tree as
in the base, the mode flop on ``clknet_leaf_58_clk_regs`` and on the chain
from ``scan_in[3]``, the chains in the base's order, the ECO database equal
to its netlist; each check fails on its bad database; 8 chains and 9,559
flops shift.

Sign-off of the ECO slice (``build/signoff/sjf_slice_eco``, ``--record``)::

    SIGNOFF PASS sjf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its pending rows for slack, electrical and the cell goal were removed. Setup
+11.1 ps and hold +21.5 ps at SS, hold +10.0 ps at FF, mutants pass with the
base's two survivors (both proved, ``make proofs``).

The ECO top (``make eco-top-gds``, then ``build/signoff/sjf_top_eco`` with
``--record``), the base top's database with the ECO slice's views, GDS and
report::

    SIGNOFF PASS sjf_top_eco: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +28.7 ps and hold +2.8 ps at FF as in the base top, levels passes on
the ECO slice's report, mutants leave survivors 31 and 99 (both proved), drc
passes on the 370 windows the deck sampled (3,233 s). Its pending row for
levels was removed.

``signoff run --release`` on the ECO slice: SIGNOFF PASS, 30 checks
(``build/signoff/release_sjf_slice_eco``). On the ECO top: SIGNOFF PASS,
30 checks (``build/signoff/release_sjf_top_eco``).

``make handoff-eco`` wrote 23 files into ``build/handoff/eco``. It first
failed as it must on a copy of the ECO top's stamp that named the base
slice's GDS ("the top's GDS was streamed with another sjf_slice/final.gds
than the one handed off").

Flat timing with the ECO slice, by ``scripts/flat_timing.tcl`` in a
scratch folder whose ``build/sjf_slice`` linked the ECO slice's netlist and
SPEF (``make flat-timing`` has no switch for revision 2)::

    FLAT slow func: setup WNS 11.1 ps, TNS 0.0 ps; hold WNS 24.5 ps, TNS 0.0 ps
    FLAT fast func: setup WNS 201.8 ps, TNS 0.0 ps; hold WNS 0.7 ps, TNS 0.0 ps
    FLAT slow shift: setup WNS 4511.2 ps, TNS 0.0 ps; hold WNS 27.0 ps, TNS 0.0 ps
    FLAT fast shift: setup WNS 4696.7 ps, TNS 0.0 ps; hold WNS 10.0 ps, TNS 0.0 ps

Not run: the full ``make signoff`` (see the README) and views-vs-flat with
the ECO slice.
