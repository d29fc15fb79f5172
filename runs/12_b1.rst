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

The router does not keep the wires of other nets as they are: to make way for the new routes it moved wires of 287 nets whose pins did not change, one of them the clock net ``clknet_0__027064_``, all within 5.2 um of a new cell, a removed cell or the wiring of a changed net (the check allows 10 um). The tool has no setting that holds them. A trial that turned every other net into fixed special wiring left 19 new pins without an access point, and with the nets over the new cells freed (571) it ended with 303 markers, so the moves stand, counted and checked by ``make check-b1``.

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
     - 280, 261, 287 (1 clock net)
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
     - 38.1%, 47.8%

The own checks of B1 against B0 pass (``make check-b1``, ``runs/b1_comparison.rst``). The B1 netlist is proved equal to the patched sources with B1's synthesis stages as hints (18 s), and equal to B0 with ``u_reset.core_rst`` held at 0 in both (5 s). The scan shift through the 32 chains and the patched reset bench, which requires the decision outputs known and 0 after reset, pass on the B1 netlist. The patched bench passes all 29 runs in the four-state simulator.

Sign-off
--------

One ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 8ac3091, with an empty build folder, took 5,516 s alone on the machine. It rebuilt A0 and B0 with DEFs byte for byte those that ``make b0-gds`` builds on a clean checkout of release 1.0 (commit 84a66b1):

.. code-block:: text

   e50e1fc08a8164058130495cb735c58395fcc38369f4587ad99ab71f3820d27f  A0 build/weevil/final/weevil.def
   875c027741c46e25f4876391f60eb3a8f0b6682d0b65362ca2b84fc60b1eb6a6  B0 build/weevil_b0/final/weevil.def
   fd626ef040ebd377061bbf71537e504c4fc87b8c630831f6d5d32a86914f91bb  B1 build/weevil_b1/final/weevil.def

The whole sign-off of each revision passed: A0 (run 10e) with 28 checks, B0 (run 11a) with 29 and B1 (run 12a) with 29, the rest not applicable (``runs/signoff_10e.txt``, ``runs/signoff_11a.txt``, ``runs/signoff_12a.txt``). Every own check that followed passed, among them ``make check-b1`` (``runs/b1_comparison.rst``, written from the build of that run, whose header notes the record's uncommitted change to ``runs/signoff.csv``), both B1 proofs, the B1 netlist simulations and the patched bench in the four-state simulator.

.. list-table:: Routed timing, sign-off of run 12a against run 11a
   :header-rows: 1

   * - figure
     - B0 (run 11a)
     - B1 (run 12a)
   * - setup, func, SS / TT / FF (ps)
     - +13.6 / +211.2 / +261.6
     - +13.6 / +209.5 / +260.8
   * - hold, func, SS / TT / FF (ps)
     - +19.4 / +10.6 / +5.2
     - +19.7 / +10.6 / +5.2
   * - setup, shift, SS (ps)
     - +569.9
     - +569.9
   * - static IR drop, VDD
     - 1.62%
     - 1.62%
   * - power at TT (estimate)
     - 275.8 mW
     - 275.8 mW
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors)
   * - coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.8%

Not checked: a ``core_rst_n`` assertion inside the setup window of the first timed stage (a simulation without delays cannot place one), and the power-up clear in the sign-off's Verilator runs, which start from zeros; the four-state simulator's runs from X and from random starts cover the latter.

On a clean checkout of commit bd76854, the release commit of release 1.1, with the build of that ``make signoff``, ``signoff run signoff/weevil_b1.toml --release`` ended in SIGNOFF PASS with 30 checks passed and the record matched (1,196 s, ``runs/release_12a.txt``). ``make handoff`` and ``make check-handoff`` for B1 passed on the same checkout, with the FF clock-to-output of ``dec_valid`` in the model within 0.61 ps of the block's timing.
