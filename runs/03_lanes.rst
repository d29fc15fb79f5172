Lane count from the placed size
===============================

With the units of run 02 (commit 7212423), the flow was run through placement at 6, 7, 8 and 9 lanes on the first outline, ``LANES`` given to synthesis as a parameter. Placed cells are standard cells after scan insertion, stitching, repair and legalization, without taps, fill or decap, as counted by ``scripts/placed_cells.py``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - synthesized cells
     - registers
     - placed cells
     - off 82,000
     - utilization
     - WNS at SS
   * - 6
     - 66,614
     - 22,050
     - 74,016
     - -9.7%
     - 36.7%
     - +27.6 ps
   * - 7
     - 68,892
     - 22,545
     - 76,706
     - -6.5%
     - 38.2%
     - +20.4 ps
   * - 8
     - 71,049
     - 23,040
     - 79,977
     - -2.5%
     - 39.8%
     - -18.7 ps
   * - 9
     - 76,018
     - 24,392
     - 85,121
     - +3.8%
     - 43.0%
     - -20.8 ps

A lane adds about 2,300 synthesized and 2,700 to 5,100 placed cells. Eight lanes come nearest 82,000, so ``LANES`` = 8 is the RTL default from commit d617ec1 on, and the flow takes it from the RTL. The clock tree and hold repair will add cells after placement, mostly at the 5,000 macro input pins. That count is not known yet, and the choice is to be checked again once the clock tree is built.

At 8 lanes the workload measures ``FIGURE cycles_per_frame 2045.65`` and ``FIGURE lanes 8`` (sign-off bench, commit d617ec1), which the goal scales to 1,022.8 against 1,024. The steady rate is 2 x 8,192 / 8 = 2,048 cycles. The figure is lower because the bench measures between decision transfers, whose latency varies a little from frame to frame.
