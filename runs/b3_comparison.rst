B3 against B2
=============

Written by scripts/compare_b3.py (make b3-compare) from build/weevil_b2/final/weevil.def and build/weevil_b3/final/weevil.def.

.. list-table:: Comparison
   :header-rows: 1

   * - item
     - count
   * - B2 cells kept in place
     - 82989
   * - B2 cells moved or resized
     - 0
   * - B2 cells removed
     - 186
   * - cells renamed
     - 33
   * - cells added, copied logic
     - 319
   * - cells added, new registers
     - 2
   * - pins changed
     - 0
   * - nets with changed pins
     - 325
   * - clock nets with new sinks
     - 1
   * - nets moved by the router to make way
     - 141
   * - farthest such move, um
     - 1.5
   * - clock nets among them
     - 9
   * - scan chains as B2's
     - 32

New registers: ``u_reset.u_core_rst_fabric_sync.q$_DFF_P_``, ``u_reset.u_core_rst_fabric_sync.sync_first$_DFF_P_``.

Clock nets whose wires the router moved: ``_026970_``, ``clknet_0__026967_``, ``clknet_0__026970_``, ``clknet_1_0__f_fabric_clk``, ``clknet_leaf_167_core_clk``, ``clknet_leaf_1__026972_``, ``clknet_leaf_32__027166_``, ``clknet_leaf_3__026962_``, ``clknet_leaf_6_fabric_clk``.

Verdict: PASS.
