Run 26: reset feeds in the north channel, and the same words in every patch round
==================================================================================

RTL of commit dd1853c, eight threads for the top and four for the ECO
slice, side by side. The top of the new RTL was built again from its clock
tree on the signed-off slice's final views, and routed. The revision-2
patch of the new slice was found, proved, routed, repaired and finished.

The top: reset feeds
--------------------

Run 25's top stood at -135.7 ps after global route, on four paths from
``top_rst_n`` to the enables of the egress clock gate and its copies. The
reset distribution of the tree stage (``flow/sjf_top/cts.tcl``) hangs each
region's reset loads on a buffer at their middle, fed straight from the
register in the middle of the north channel. The strips' buffers stand at
mid-height in the channels between the partitions, so the net's Steiner tree
ran across the partitions, where no buffer can stand. Placed, the repair
buffers of run 25 read::

    top_rst_n$_DFF_P_   384.8, 230.3   north channel
    rebuffer7068        356.1,  87.5   strip 2
    wire10774           522.1,   3.8   strip 3, south edge
    wire10769           690.3,   3.2   strip 4, south edge
    reset_6_strip5      756.0, 144.2   strip 5, under the reorder partition

The reset ran down strip 2, east along the die's south edge, up strip 4
and into strip 5: 743 ps from the register's output to the clock gates'
enables, where the north channel's direct path is about 460 um.

Each strip's reset buffer is now fed by a buffer of its own in the north
channel above the strip's gap, where the strip's clock root is fed from
(12 feed buffers, ``FLW-0257``). The repair then buffers straight wires
along the north channel and down each strip.

.. list-table:: Top of the new RTL, slow corner unless named (ps); flow figures with the flow SDC
   :header-rows: 1

   * - stage
     - run 25
     - run 26
     - release 1.0 (run 18)
   * - after the tree
     - -22.6
     - +11.9
     - -9.5
   * - global route after repair: setup / TNS
     - -135.7 / -691.9
     - +12.4 / 0.0
     - -33.0 / -236.3
   * - global route: hold SS / FF
     - -6.5 (SS)
     - -1.7 / +0.5
     -
   * - tree, global route, detailed route (s)
     - 709, about 3,600, stopped
     - 806, 781, 2,358
     - -, 303, 814

Global route left no overflowed gcell. Detailed route ended with no marker
and no antenna violation in 2,358 s. Extracted, before the first repair
round, the top read -58.1 ps slow setup (TNS -99.7 ps, four endpoints, the
worst at ``release_pipe[0][7]``) and -6.0 ps fast hold (release 1.0:
-28.3 ps before its first round).

The first repair round
----------------------

The round first split 25 input pins that were over the slew limit on the
extracted layout behind 24 buffers, each buffer placed through the
legalizer (about 2.5 minutes a buffer with the ECO slice routing beside it).
Then the setup repair stopped at its first buffer removal::

    [ERROR GRT-0013] Net net4985 is not present in FastRouteCore structures when trying to merge with net net4984

The top's repair stage (``flow/sjf_top/eco.tcl``) now calls the setup
repair without buffer removal, and the round was started again from the
routed database.

The revision-2 patch
--------------------

``flow/eco_function.tcl`` drew new random words in each round (the seed
was the round's number). On the slice with the insert buffer it found
1,220 changed endpoints, 1,078 of them the conflict queues' slot entries,
which the grant decides. Run 25's rounds::

    round 1:    3 base nets replaced,   70 cells, differs at u_ring.ring_out_data[5]
    round 2:  247 base nets replaced, 1,137 cells, differs at a bank address
    round 3:  229 base nets replaced,   983 cells, differs at a lane front's occupancy
    round 4:  260 base nets replaced, 1,137 cells, differs at a lane front's in_ready
    round 5:  278 base nets replaced, 1,187 cells, differs at read_bank1[0]

Round 1 had found the grant's cut (the rotating priority bit's loads in
the grant, 3 nets) and missed only the MODE read-back bit, a rare decode
that the words did not reach. A script outside the flow ran the same
rounds with the seed held at 1: round 2 kept the cut, copied the read-back
bit's cone, replaced 4 base nets and was proved with 93 cells. The patcher
now draws the same words from seed 1 in every round and adds the
counterexamples so far (commit 110cace). ``make eco-slice-route``::

    [INFO FLW-0151] 1220 endpoints changed against build/eco/sjf_slice/synth.v
    [INFO FLW-0164] 3 base nets replaced, 1 endpoints left to copy
    [INFO FLW-0152] round 1: 70 cells made, 20 pins moved to new cones
    [INFO FLW-0169] the patch differs at u_ring.ring_out_data[5]$_SDFF_PN0_/D, its counterexample joins the words
    [INFO FLW-0164] 4 base nets replaced, 1 endpoints left to copy
    [INFO FLW-0152] round 2: 93 cells made, 21 pins moved to new cones
    [INFO FLW-0155] the patch is proved equal to build/eco/sjf_slice/synth.v in round 2
    [INFO FLW-0153] 17 base cells left dead and removed
    [INFO FLW-0172] 17 buffers at base drivers for new loads over 30.0 um away
    [INFO FLW-0175] loop sizing round 3: 52 cells on the paths, loop slack 125.5 to 153.2 ps
    [INFO FLW-0071] ECO_FUNCTION sjf_slice: slow setup 1.8 / 0.0, hold 25.3 / 0.0; fast setup 80.3 / 0.0, hold 9.3 / 0.0

Routed and extracted, the patched slice met setup (+1.8 ps) and hold
(+9.3 ps at FF) before its repair round, which added 12 cells and routed
34 nets again (0 markers at the end). The Vt stage then found nothing to
swap, and the finish, GDS and the three views followed
(``make eco-slice-finish``).

.. list-table:: Revision-2 slice of the new RTL, extracted (ps)
   :header-rows: 1

   * - stage
     - slow setup
     - slow hold
     - fast hold
   * - base (run 25's signed-off slice)
     - +16.1
     - +25.0
     - +9.4
   * - routed patch
     - +1.8
     - +25.3
     - +9.3
   * - repair round, final
     - +16.0
     - +26.0
     - +9.4

The arbiter loop at the banks' chip enables (``loop_trial.txt``): +82.9 ps
in the base and +146.9 ps in the revision-2 slice (bank 0 in both). The
patch's loop sizing resized 24 base cells on the loop's paths, which took
more than the change adds (release 1.0's revision 2 used 11.8 ps of the
loop, run 19).

Own checks (``make eco-checks``, ``make eco-checks-bad``, ``make
eco-scan-shift``)::

    ECO CELLS: 122 added, 17 removed, 9 moved, 26 resized
    ECO CELLS: PASS, 131 added or moved against a limit of 400
    ECO CLOCK TREE: PASS, the same as in the base
    ECO FLOP: u_ring.older_first$_SDFFE_PN0P_ on leaf clknet_leaf_45_clk_regs, which clocked 5 flops in the base
    ECO FLOP: u_ring.older_first$_SDFFE_PN0P_ on the chain from scan_in[3] to scan_out[3]
    SCAN-SHIFT PASS: 8 chains, 9518 flops, 4813 shift cycles at 10 ns

Each check failed on its bad database, as it must. Release 1.0's
revision 2 added or moved 166 cells (run 19).

The routed top, before its repair rounds, is in ``runs/top_route_26.png``
(``flow/picture.py`` on a DEF written from ``build/sjf_top/route.odb``,
with the top's picture LEFs, size 1600x520 and ``routed=1``).

Sign-off and what was not done
------------------------------

``make eco-slice-signoff`` with ``SIGNOFF_RUN`` set to add ``--record``
(``build/signoff/sjf_slice_eco``, 3,333 s beside the top's repair round)::

    SIGNOFF PASS sjf_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +16.0 ps, hold +10.0 ps, 131 cells added or moved, gate simulation
24 of 24, drc passes on the 74 of 368 windows the deck ran, mutants pass
with the base's survivors 103 and 105. The run wrote the revision-2
slice's figures to ``runs/signoff.csv``.

- The top's first repair round was routing its 2,318 changed nets when the
  run was stopped (156 markers after its first pass, one restart on a pin
  without access point). Rounds 2 to 4, the finish and the top's sign-off
  were not run, nor the revision-2 top, flat timing, views against flat,
  four-state and the Vt mix on the new top.
- The top's first repair round split 24 buffers through the legalizer at
  1.3 to 2.6 minutes each; the cause of that time was not looked into.
