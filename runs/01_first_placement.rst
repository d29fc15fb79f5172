First placement of the whole design
===================================

The first placement of the full RTL ran at ``LANES`` = 16 on the first outline (die 300.24 x 209.52 um, core 295.92 x 205.20 um), with the RTL of the engine, front, host and re-encode unit as first written (commits 2253aea to 290a312, with the front and re-encode files of that day).

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - synthesized cells
     - 86,000
     - 115,034
   * - registers
     -
     - 32,314
   * - placed cells
     - about 100,000
     - about 129,000
   * - utilization (overall, east strip)
     - 52%
     - 65.3%, 74.0%
   * - WNS, TNS at SS (ideal clocks)
     -
     - -193 ps, -6.3 ns

Three things decided the next steps:

- The engine (29,300 cells against 14,000) and the re-encode unit without its lanes (37,700 against 7,000 for the reader) were far over their estimates, while a lane was 2,150 to 2,560 cells against 3,300. At that fixed overhead even 6 lanes would place well over 82,000 cells, so both units were restructured before sizing (run 02).
- The scan stitch stopped: 32 chains of at most 1,000 flops hold 32,000 flops, fewer than the 32,314 registers. The limit was not raised. It holds once the lane count is set.
- The worst paths ran through a lane's adder (``u_reencode.g_lane[0].u_lane.sum1``) and the engine's recovery word (``u_engine.u_recover.word``).

Not run: clock tree, routing and every sign-off check but ``--early``, which passed its sdc, constrained, exceptions and tap items on this DEF.
