Run 05: the slice routed, streamed and through the sign-off command
===================================================================

Commit f37396f with the fill and view-stamp fixes of the next commit,
``make slice-signoff`` (``signoff run signoff/sjf_slice.toml -j 4``), four
threads. The reorder partition's detailed route was stopped at 3,049 markers
in its fifth iteration (about 40 minutes an iteration), so it has no GDS yet.

Detailed routing of the slice reached 0 violations in 10,159 s. Sign-off's
verdict is SIGNOFF FAIL: 24 checks passed, among them drc, lvs, routing,
placement, macros, grid, equiv, crossings and clocks, and four failed.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -39.9 ps at SS (7 endpoints, -120.2 ps); output setup -6.6 ps on ``out1_row[186]``; hold -4.3 ps at FF in both modes (16 endpoints)
     - the clear sequencer's ``clearing`` flop drives the write data of all eight banks (2,048 loads), estimated at +14 ps at global route; hold on conflict-queue entries after extraction
   * - electrical
     - 38 pins over the 0.32 ns slew limit at SS (worst 0.359 ns), 59 at FF
     - no repair after extraction yet
   * - ir
     - 0.739% on VSS and 0.734% on VDD against 0.5%
     - the grid near the key-set copy at (79.8, 200.2 um)
   * - record
     - no row in runs/signoff.csv
     - no run with ``--record`` yet

Other figures of the run: 45,197 placed cells, 58.5% utilization, 95.1 mW,
SLVT 9.65%. The arbiter loop kept 89.1 ps after routing, 0.9 ps under the
90 ps reserve. The SRAM clock pins are at 393 ps against 357 to 386 ps for
the flops at the slow corner.

Next: a register per bank for ``clearing`` (or a buffer tree from a
duplicated flop) to remove the worst setup path, a repair round on the
extracted parasitics with an incremental route, and wider or denser straps
near the key-set copies. The reorder partition's routing needs its SRAM
channel looked at first (global route overflowed there at the platform's
layer derating).
