Fast grade of B1 by timing ECO
==============================

Cause
-----

Some carriers need a shorter decoding latency, so B1 gets a grade with ``core_clk`` at 870 ps (1.15 GHz) at SS, 0.63 V and 100 C. It must be B1 in every other respect, so it is made as a timing ECO on the routed B1 database (run 12a) by Vt swaps, sizing and buffering, with the clock tree, spares, pins, chains and logic held. Its constraints and design file are B1's with the core period replaced (``make fast-sources``).

Starting point
--------------

The routed B1 layout before fill, extracted by sign-off's extractor and timed at 870 ps one corner and mode a session (``make fast-start``), misses setup at SS in the func mode at 527 endpoints, by up to 68.4 ps. Hold and the shift mode hold as in B1.

.. list-table:: B1 layout at 870 ps (``build/weevil_b1_fast/start/``)
   :header-rows: 1

   * - corner, mode
     - core_clk setup WNS / TNS (ps), failing ends
     - core_clk hold WNS (ps)
     - fabric_clk setup / hold WNS (ps)
   * - SS, func
     - -68.37 / -11,609.7, 527
     - +22.45
     - +714.15 / +19.25
   * - FF, func
     - +170.38
     - +5.15
     - +990.88 / +5.42
   * - SS, shift
     - +7,536.21
     - +22.45
     - +7,339.23 / +19.25
   * - FF, shift
     - +7,714.82
     - +5.15
     - +7,615.90 / +5.42

The failing endpoints by unit are 250 in the pattern reader (``u_reencode.u_reader``, its entry registers), 62 in the engine (read addresses and kinds), 52 in the engine's recovery, 39 in the selector, 35 in the egress, 88 in the eight lanes' adder trees (6 to 18 a lane) and 1 in the core side of the crossing. Of the 1,519 cells on their worst paths, 212 are RVT (14.0%), 620 LVT (40.8%) and 687 SLVT (45.2%), while the whole layout's 82,979 logic cells are 84.3% RVT, 9.3% LVT and 6.3% SLVT. The worst path runs from ``g_lane[7].u_lane.sum1[7][2]`` through twelve FAx1 stages to ``sum2[10]``, and has an INVx1 driving 13.6 fF at 151 ps of slew. The capturing register's clock arrives 52 ps before the launching one's, which the held tree keeps.

.. list-table:: Paths named by the plan, B1 layout at 870 ps
   :header-rows: 1

   * - path
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``dec_valid`` out
     - +28.44
     - +57.40
   * - ``dec_ready`` to the decision gate's enable
     - +29.91
     - +94.91
   * - worst macro write-data input (of 3,904)
     - +15.34
     - +25.10

Runs
----

Each run is one round of ``flow/weevil_b1_fast/repair.tcl`` on the B1 database, followed by sign-off's extraction of the result. Its figures are those of that round's own timing, with SS and FF in one session and the layout constraints, which read setup at SS about the same as the single-corner sessions.

Run 13a ran the setup repair in the order that the plan asks for, each step as its own pass: the tool's Vt swaps with SLVT barred, then with SLVT, then sizing, then buffering. It swapped only 97 cells. Its Vt pass works the single worst path and stops when that path cannot gain, and the eight lanes' adder trees fail alike, so the trees of the other lanes kept their LVT full adders. The buffering pass then added 645 buffers, and the round ended at -14.90 ps with 89 failing endpoints. Run 13b raised the repair's price of area for period from the default to 20, because the repair's log said that it had stopped on price with room left. It made no more swaps (92) and twice the buffers (1,404), and ended at -15.51 ps, so the price was not the cause and the setting was dropped.

Run 13c chooses the swaps itself: every cell on the worst path of each endpoint under the 5 ps margin, the capturing register included, goes from RVT to LVT, and cells on the paths that still miss then go from LVT to SLVT, up to four passes each. The clock-tree cells and the spares are skipped. Sizing and buffering by the tool follow as before, with registers held from sizing so that no clock pin moves. The second round found every view above both margins and changed nothing.

.. list-table:: Rounds of the ECO
   :header-rows: 1

   * - run
     - Vt swaps
     - resized
     - added
     - moved
     - nets routed again
     - SS setup after extraction (ps), failing ends
   * - 13a, the tool's Vt pass
     - 97
     - 128
     - 645
     - 35
     - 1,483
     - -14.90, 89
   * - 13b, as 13a with the area price at 20
     - 92
     - 136
     - 1,404
     - 51
     - 2,825
     - -15.51, 48
   * - 13c, round 1, swaps by path
     - 954
     - 85
     - 281
     - 29
     - 703
     - +4.99, 0
   * - 13c, round 2
     - 0
     - 0
     - 0
     - 0
     - 0
     - +4.99, 0

In run 13c the steps of round 1 took setup at SS from -68.37 ps to -39.21 ps with 745 swaps to LVT, to -26.36 ps with 471 swaps to SLVT (954 cells in all, 209 from LVT, 262 from RVT by way of LVT and 483 from RVT to LVT alone), to -5.14 ps by sizing 85 cells (mostly inverters and buffers one size up, 20 of them INVx1 to INVx2) and to -3.64 ps with 278 buffers and 3 inverters. Of the 954 swapped cells 543 are scan flops (SDFHx1), most of them capturing registers, 147 full adders and the rest gates of the reader, recovery and selector. Hold at FF stayed at +5.15 ps, so hold repair added nothing. The router closed the 703 nets with no marker. The ECO picture marks where the changed cells landed: the lane band, the reader beside the pattern table, the recovery and the selector.

.. image:: fast_eco_cells.png
   :alt: cells that the fast grade's ECO swapped, resized or added, over the routed layout

Result
------

.. list-table:: B1 at 870 ps against the fast grade (run 13c), sign-off's extraction, one corner and mode a session
   :header-rows: 1

   * - figure
     - B1 at 870 ps
     - fast grade
   * - setup at SS, func: WNS, TNS, failing ends
     - -68.37 ps, -11,609.7 ps, 527
     - +4.99 ps, 0, 0
   * - setup at FF, func
     - +170.38 ps
     - +174.45 ps
   * - hold at SS and FF, func and shift
     - +22.45, +5.15 ps
     - +22.37, +5.21 ps
   * - setup at SS, shift
     - +7,536.21 ps
     - +7,536.14 ps
   * - ``dec_valid`` out, setup at SS
     - +28.44 ps
     - +33.97 ps
   * - ``dec_ready`` to the gate enable, setup at SS
     - +29.91 ps
     - +30.01 ps
   * - worst macro write-data input, setup at SS / hold at FF
     - +15.34 / +25.10 ps
     - +56.29 / +25.08 ps
   * - logic cells RVT, LVT, SLVT
     - 84.3%, 9.3%, 6.3% of 82,979
     - 83.5%, 9.6%, 6.9% of 83,260
   * - flop spread of core_clk at SS and FF
     - 81.32, 65.94 ps
     - 81.18, 65.65 ps
   * - macro clock leads, 62 pins at SS and FF
     -
     - within 0.19 ps of B1's
   * - SLVT share of the standard cells
     - 6.33%
     - 6.88%

The full comparison with B1 is ``runs/fast_comparison.rst``. The router moved wires of 1,647 nets whose pins did not change, 16 of them more than 10 um from the change and one of them the clock leaf net ``clknet_leaf_4__027167_``, and it changed only the patches of 283 more. The flop skew of ``core_clk`` is B1's to 0.3 ps, and B1's tree already reads 81.3 ps at SS and 65.9 ps at FF on the routed extraction, over the 60 ps that the plan set at the tree stage on estimated wires. The fast grade may not touch the tree, so the comparison waives the plan's figure with that reason and holds the skew to B1's.

Sign-off
--------

Run 13c is the fast grade built by ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 2e2b51d with an empty build folder, whose fast-grade DEF is byte for byte that of the development build (sha256 036cad0d...). Its whole sign-off ended in SIGNOFF PASS with 29 checks passed and antenna, rebuilt, levels and faults not applicable (``runs/signoff_13c.txt``). On a clean checkout of commit 449262a, which records it, the release bars passed with 30 checks (``runs/release_13c.txt``), and that commit is release 1.2.

.. list-table:: Sign-off of run 13c
   :header-rows: 1

   * - figure
     - B1, run 12a
     - fast grade, run 13c
   * - ``core_clk`` in the func mode
     - 952 ps
     - 870 ps
   * - setup at SS / TT / FF, func
     - +13.6 / +209.5 / +260.8 ps
     - +5.2 / +127.5 / +178.8 ps
   * - hold at SS / TT / FF, func and shift
     - +19.7 / +10.6 / +5.2 ps
     - +20.1 / +10.6 / +5.3 ps
   * - setup at SS, shift
     - +569.9 ps
     - +487.0 ps
   * - power at the workload, TT
     - 275.8 mW (253.9 in the macros)
     - 301.7 mW (277.7 in the macros)
   * - leakage
     - 4.85 mW
     - 4.86 mW
   * - energy of the workload
     - 33,871 nJ in 122.8 us
     - 33,964 nJ in 112.6 us
   * - static IR drop, VDD / VSS
     - 1.62% / 1.60%
     - 1.77% / 1.76%
   * - coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.8%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, the same survivors 12 and 106

The bench ran its 12 runs at 870 ps on B1's patched sources, the reset runs among them (review row V6), and the gate-level runs passed. The frozen check against the B1 DEF passed on logic, clock tree, pins, pin order and outline. The shift mode's setup at SS is that of a crossing's one-period bound, 870 ps in place of 952. ``make fast-equiv`` proves the routed netlist equal to the patched sources in full, ``make fast-equiv-b1`` proves it equal to B1's routed netlist register by register, and the scan shift through all 32 chains and the reset from unknown state pass on its netlist. The hand-off views pass their check (``make check-handoff LEVEL=weevil_b1_fast``), with both clocks at their periods in every mode and corner and the FF clock-to-output of ``dec_valid`` in the model within 0.62 ps of the block's own timing.

Released layouts
----------------

The same ``make signoff`` rebuilt A0, B0 and B1 from the frozen sources before the fast grade. Their DEFs are byte for byte those of release 1.1, as is the rebuild by ``make b1-gds`` at commit 778804f at the start of this work.

.. list-table:: DEFs of the clean build of 2e2b51d
   :header-rows: 1

   * - level
     - sha256 of ``final/weevil.def``
     - release 1.1
   * - A0
     - e50e1fc08a8164058130495cb735c58395fcc38369f4587ad99ab71f3820d27f
     - same
   * - B0
     - 875c027741c46e25f4876391f60eb3a8f0b6682d0b65362ca2b84fc60b1eb6a6
     - same
   * - B1
     - fd626ef040ebd377061bbf71537e504c4fc87b8c630831f6d5d32a86914f91bb
     - same
   * - fast grade
     - 036cad0d0008bd5efe0735620ea53218ff1bc827e783f2a9edf89b7783c416a0
     - new
