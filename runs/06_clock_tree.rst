First clock trees
=================

Run 06 takes the placement of run 05 through the clock-tree stage (commit fc9fe51, ``make cts``, 78 s and 2.2 GB on eight threads). Both corners are loaded (SS and FF), the clock wires are estimated on M5, the tree buffer is ``BUFx12f_ASAP7_75t_L`` with a skew bound of 40 ps, and setup, slew and hold are repaired afterwards with a hold margin of 5 ps. All slacks below come from placement wire estimates.

.. list-table::
   :header-rows: 1

   * - WNS (ps)
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - core_clk
     - +4.69
     - +26.94
     - +181.72
     - +5.42
   * - fabric_clk
     - +511.53
     - +33.16
     - +918.50
     - +7.55

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core_clk tree
     - 1,583 buffers, 22,693 sinks, insertion 329 to 362 ps
   * - fabric_clk tree
     - 31 buffers, 347 sinks
   * - flop skew, SS and FF (clock_report.tcl)
     - 37.9 ps and 32.6 ps
   * - macro clock pins against the flop mean, SS and FF
     - +3.3 to +44.0 ps, and +1.4 to +29.9 ps
   * - hold buffers
     - 9,770, and 362 more from setup repair
   * - placed cells
     - 91,991 (80,337 before the tree)
   * - utilization
     - 52.5%, every band under 56%

Putting each macro clock pin straight on its nearest leaf gave 13,009 hold buffers, because a leaf that took four macro pins (25 fF each) had a slew of 176 ps and clocked its macros about 80 ps late. Each macro now has its own buffer fed one level above its nearest leaf. Feeding two levels up cut the hold buffers to 8,779 but raised the flop skew to 62 ps and was not kept.

The placed count is now 12% over 82,000. Most of the hold buffers sit at the 3,864 macro input pins, which need 50 ps of hold at every corner. Two ways remain open: clock the macros earlier than the flops that feed them, which the plan allows for, or set ``LANES`` again by the count after the tree (6 lanes would remove two lane tiles with their hold buffers). The macro offset limit of 50 ps in the clock report is a project setting, not a requirement. Not run: equivalence after the tree (the stage writes no netlist yet), routing and any sign-off check.
