Revision B1 by ECO on B0
========================

Cause
-----

In A0 and B0 the decision registers have no reset, so ``dec_data``, ``dec_metric``, ``dec_tag`` and ``dec_status`` are unknown from power-up until the first decision, and the block holds no spare cells for a later fix in metal. B1 clears the decision registers with the core reset and seeds spare modules, as an ECO on the routed B0 database of run 11a. The patch is ``eco/rtl.patch`` (the clear, and the core reset on the decision gate's test enable), with the bench patch ``eco/tb.patch``.

Fix
---

Run 12a is ``make b1-gds``: the patched sources synthesized with A0's settings (71,061 cells against A0's 71,049), then the planned edit on the B0 database, the incremental route, A0's repair on sign-off's extraction, and B0's final stage.

.. code-block:: text

   changed pins 91
   cone cells copied 217
   cone nets 217
   boundary nets 262
   B0 cells swept 174
   spare modules 44
   cells added 613
   cells removed 174
   nets to route again 541
   nets removed 174
   [WARNING DPL-9537] On the routed layout 265 cell(s) moved over 12 rows, spare_14_0 by 14.8 um

The 91 changed pins are the D pins of the 90 decision flops and the SE pin of ``u_decision_gate``. Their cones in the new netlist (217 cells) were created in the B0 database, joined to the B0 nets that carry their 262 sources, and B0's old cones (174 gates, 174 nets) were swept. Every B0 cell was locked while the 613 new cells were legalized, and none moved. The router took the 541 nets with changed pins and left no marker. The repair found setup at SS +13.6 ps and hold at FF +5.15 ps, both above its 5 ps margins, so it changed nothing.

The router does not keep the wires of other nets as they are: to make way for the new routes it moved wires of 287 nets whose pins did not change, one of them the clock net ``clknet_0__027064_``, all within 10 um of a new cell or a changed net. The tool has no setting that holds them. A trial that turned every other net into fixed special wiring left 19 new pins without an access point, and with the nets over the new cells freed (571) it ended with 303 markers, so the moves stand, counted and checked by ``make check-b1``.

The first build placed the spare cells at a quarter of their planned coordinates (all but the tie cell and one gate of each module were left unplaced and then legalized near the die's corner), and the repair's copy of an unchanged database kept the route's date, so make ran it again on every call. Both were corrected before run 12a.

.. list-table:: B1 against B0 (run 12a on run 11a)
   :header-rows: 1

   * - figure
     - B0
     - B1
   * - standard cells, without taps and fill
     - 82,699
     - 83,138
   * - cells added: changed logic, spares, repair
     -
     - 217, 396, 0
   * - cells removed, moved, resized
     -
     - 174 (the old cones), 0, 0
   * - B0 nets with changed pins, new nets, nets whose wires the router moved
     -
     - 455, 261, 287 (1 clock net)
   * - pins at B0's shapes
     -
     - all 331
   * - chains against B0
     -
     - the same 32 chains, flops and order, 44 spare flops on none
   * - clock tree (cells and sinks)
     - 1,790 nodes, 23,102 sinks
     - unchanged
   * - utilization
     - 57.5%
     - 57.7%
   * - M7 tracks kept by blockages, free of block shapes
     - 38.1%, 48.1%
     - 38.1%, 47.7%

The own checks of B1 against B0 pass (``make check-b1``, ``runs/b1_comparison.rst``). The B1 netlist is proved equal to the patched sources with B1's synthesis stages as hints (18 s), and equal to B0 with ``u_reset.core_rst`` held at 0 in both (5 s). The scan shift through the 32 chains and the patched reset bench, which requires the decision outputs known and 0 after reset, pass on the B1 netlist. The patched bench passes all 29 runs in the four-state simulator.
