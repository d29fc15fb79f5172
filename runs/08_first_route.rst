First routes and the first whole sign-off
=========================================

Runs 08a, 08b and 08c take the trial netlist (71,049 cells, ``LANES`` = 8) through global and detailed routing, fill and the GDS merge, and then through ``signoff run signoff/weevil.toml`` in both modes at SS, TT and FF. The whole flow from synthesis to GDS takes about nine minutes (``make gds``), of which detailed routing on 10 threads is about one minute.

Global routing
--------------

With the stock 25% derate on every layer, global routing ended with 1,393 tracks of overflow, 988 of them on M6. The two pattern-macro columns block M1 to M4 over nearly the full core height, so every east-west net of the lane band crosses them on M6, the only horizontal layer left there. Layers above M4 hold no cell pins, so they are now derated 10% and M2 to M4 20 to 25%. Overflow fell to 29 tracks over the adjusted capacity, all with free tracks left, and setup at SS after repair on global-route parasitics went from -26.8 ps to +27.7 ps.

Detailed routing
----------------

The first detailed route stopped at once: 7,728 macro pins lay on no M4 track, because macro origins sat on the row grid only. Origins now lie on a 2.16 um grid in y (the row height and the M4 pitch). The next route left 1,588 markers, 1,264 of them M4 spacing at the pin edges of the four west lane register files and 133 at the shared-row bank:

.. code-block:: text

   Violations left: 477 Metal Spacing on M4, 470 Lef58SpacingEndOfLine on M4, 232 Lef58EolKeepOut on M4, 218 Corner Spacing on M4, ...
     20 at ( 116.37 141.17 ) - ( 116.42 142.49 ): pins or wires hemmed in by obstructions or supply wires

The 128x64 register files have supply bars that start 24 nm inside their 24 nm signal pins. Where an M5 track crossed a pin, the router dropped a via on the pin, and the via's M4 enclosure (23 nm each side) came within 10 nm of the bar. Restricting vias in pins changed nothing. Each macro now moves by at most eight sites until no M5 track crosses its pin edge and the nearest lies 15 to 21 nm outside it. The route then closed with 0 markers and 0 unrouted nets.

Sign-off
--------

Run 08a used the flow of commit 01e8bb4 without its last two fixes (``sdc/layout.sdc`` and the second M7 strap pair), and it failed five checks of the whole sign-off, which took 33 minutes:

.. code-block:: text

   FAIL  structure    fail constant_output: dec_metric[14], dec_metric[15]; fail unread_input: ahb_hburst[0] ... and 4 more
   FAIL  crossings    fail synchroniser/fabric_rst_n: fabric_rst_n reaches u_ahb.g_stage[0].u_gate.u_cell.ENA, which is no flip-flop ...
   FAIL  electrical   fail slew/func/SS: 49 pins over; worst u_reencode.u_reader.ram_wdata[207]$_DFF_P_/SE 0.3567 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 3.0677 % (at most 3), 21.5 mV at u_engine.g_bank[6].u_rf.u_macro (52.834, 76.56)
   FAIL  record       runs/signoff.csv has no row for weevil

The constant and unread ports are the specification's (the top two metric bits are always zero, and the slave ignores the burst, protection and lock inputs and the low bit of ``ahb_htrans``), so they are listed under ``[[allow]]``. fabric_rst_n is used synchronously in the fabric domain, and its crossing entry now names its one path into core_clk. The SE slew came from the layout flow's constraint, which held ``scan_en`` at 0 by case analysis, so repair never buffered it. The flow now reads ``sdc/layout.sdc``, which leaves ``scan_en`` free, and sign-off keeps its case analysis in both modes. The drop was local to the engine's register files, where M6 straps carried the current up to 12 um to the nearest M7 strap, while cells nearby dropped 2 to 5 mV. Each M7 band period now holds two strap pairs.

Every other check passed in run 08a: timing in both modes at all three corners (setup +24.1 ps at SS, hold +3.3 ps at FF), clocks, SDC, DRC, LVS, routing, power, gate-level simulation on both netlists, equivalence, coverage (99.0% of lines, 98.5% of branches) and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - run 08a
     - run 08b
     - run 08c
   * - hold buffers after the clock tree
     - 6,450
     - 7,146
     - 7,122
   * - cells added by global-route repair
     - 2,973
     - 2,146
     - 2,172
   * - placed cells (routed, no taps or fill)
     - 93,286
     - 90,952
     - 91,069
   * - overflow after global routing (tracks)
     - 39
     - 29
     - 29
   * - core_clk setup at SS, global-route estimate (ps)
     - +32.6
     - +27.7
     - -7.43
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0
     - 0, 0
   * - utilization
     - not measured
     - 52.3%
     - 52.3%
   * - sign-off setup at SS, hold at FF (ps)
     - +24.1, +3.3
     - +30.7, +3.1
     - +7.5, +3.9
   * - sign-off static drop, VDD and VSS
     - 3.07%, 3.01%
     - passed, figure not kept
     - 1.72%, 1.59%
   * - sign-off checks failed
     - structure, crossings, electrical, ir, record
     - structure, electrical
     - none (SIGNOFF PASS)

Run 08b (commit 01e8bb4) passed 26 checks and failed two. ``ahb_htrans[0]`` is not decoded, as the specification allows, and joins the unread inputs that are allowed. Repair after the clock tree had removed the buffer between ``llr_valid`` and its logic:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: llr_valid
   PASS  ir           2 of 2 items passed

Run 08c (commit 37bcf3d) keeps the nets between the signal ports and their buffers from repair. Global routing then missed its own setup estimate by 7.43 ps on one endpoint, the decision clock gate's enable from ``dec_ready``, which repair can no longer buffer at the port. The global-route repair of run 08c also put a clock inverter (``CKINVDCx20``) on a net of chain 13, which both scan traces took for a break until they learned the cell.

The flow's own estimate of routed hold, from the router's extraction, read about 20 ps worse than sign-off's on the same layout (-21.9 ps at FF against +3.3 ps), and OpenROAD crashed when reading the routed DEF with its parasitics. The flow therefore keeps no routed timing report, and ``make signoff-timing`` runs sign-off's slack and electrical checks between layouts. No repair after routing was needed on run 08a.

Run 08c gave SIGNOFF PASS, 28 checks passed in 2,566 s (``runs/signoff_08c.txt``, figures recorded in ``runs/signoff.csv``). Its setup WNS at SS is +7.5 ps on that same path from ``dec_ready``, hold at FF +3.9 ps, shift mode +577 ps setup at SS, and static drop 1.72% on VDD and 1.59% on VSS. The project's own checks still list three misses: the placed count of 91,069 (limit 90,200), the clock report's flop skew (65.2 ps at SS, 64.6 ps at FF, limit 60 ps) and the placement and global-route estimates on the ``dec_ready`` and ``dec_data[20]`` paths. Not run on run 08c: a second seed of the mutant draw, and any repair on the routed database, which timing did not need.
