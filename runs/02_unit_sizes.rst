Unit sizes before sizing
========================

Run 01 showed two units with a fixed overhead far above the plan. Both were restructured without changing their ports, their behaviour at the ports or the rate, and each unit's own testbench passed afterwards at every lane count it covers.

.. list-table:: Cells at synthesis, SS, one unit alone
   :header-rows: 1

   * - unit
     - before
     - after
     - change
   * - elimination engine
     - 25,889
     - 22,128
     - the transpose buffer holds 32 pivot rows, and rows 32 and up are refilled from the parity columns in the banks (commit a972b39)
   * - re-encode unit at 16 lanes
     - 64,766
     - 51,739
     - the pattern reader's word queue is indexed instead of shifted, and one set of group registers serves eight lanes (commit 7212423)
   * - of which pattern reader
     - 20,554
     - 17,334
     -

The engine now needs 753 cycles a frame for n = 128, k = 64 (810 in the slowest case built) against 683 before, still within its budget of 900. The reader stays above its estimate of 7,000 because each dealt entry needs the basis weights of two positions, whichever unit looks them up. That cost is listed as a known overshoot, not hidden: 17,334 cells against 7,000.
