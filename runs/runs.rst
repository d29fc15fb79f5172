Runs
====

One row per run of the flow that decided something. Figures are at the SS corner, placed with ideal clocks (no tree yet) up to run 05, so hold, overflow and DRC are not measured before routing. From run 08 on, WNS, TNS and hold are the sign-off's on the routed layout, and overflow is the global router's in tracks. Placed cells exclude taps, fill and decap.

The RTL is frozen at commit e0c1679, its last change, from run 08c on: the first full pass through routing and the whole sign-off called for no RTL change.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - LANES
     - stage reached
     - synthesized cells
     - placed cells
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - utilization
     - record
   * - 01
     - 290a312 (units of that day)
     - 16
     - placement (chains stopped at 1,000 flops)
     - 115,034
     - about 129,000
     - -193
     - -6,300
     - not measured
     - not routed
     - not routed
     - 65.3%
     - 01_first_placement.rst
   * - 02
     - a972b39, 7212423
     - 16 and 8
     - unit synthesis
     - engine 22,128, re-encode 51,739 at 16 lanes
     -
     -
     -
     -
     -
     -
     -
     - 02_unit_sizes.rst
   * - 03a
     - 7212423
     - 6
     - placement
     - 66,614
     - 74,016
     - +27.6
     - 0
     - not measured
     - not routed
     - not routed
     - 36.7%
     - 03_lanes.rst
   * - 03b
     - 7212423
     - 7
     - placement
     - 68,892
     - 76,706
     - +20.4
     - 0
     - not measured
     - not routed
     - not routed
     - 38.2%
     - 03_lanes.rst
   * - 03c
     - 7212423
     - 8
     - placement
     - 71,049
     - 79,977
     - -18.7
     - -152
     - not measured
     - not routed
     - not routed
     - 39.8%
     - 03_lanes.rst
   * - 03d
     - 7212423
     - 9
     - placement
     - 76,018
     - 85,121
     - -20.8
     - -72
     - not measured
     - not routed
     - not routed
     - 43.0%
     - 03_lanes.rst
   * - 04
     - 7212423
     - 8
     - placement, second outline
     - 71,049
     - 80,337
     - +40.0
     - 0
     - not measured
     - not routed
     - not routed
     - 48.2%
     - 04_outline.rst
   * - 05
     - e0c1679
     - 8
     - placement, early sign-off, equivalence
     - 71,049
     - 80,337
     - +40.0 (fabric_clk +716)
     - 0
     - not measured
     - not routed
     - not routed
     - 48.2%
     - 05_trial_netlist.rst
   * - 06
     - fc9fe51
     - 8
     - clock trees and repair
     - 71,049
     - 91,991
     - +4.7 (fabric_clk +511.5)
     - 0
     - +5.4 ps at FF (fabric_clk +7.6)
     - not routed
     - not routed
     - 52.5%
     - 06_clock_tree.rst
   * - 07
     - 90da72b
     - 8
     - clock trees and repair, macros clocked early
     - 71,049
     - 88,006
     - +2.3 (fabric_clk +645.2)
     - 0
     - +6.0 ps at FF (fabric_clk +7.5)
     - not routed
     - not routed
     - 51.3%
     - 07_macro_clock.rst
   * - 08a
     - 01e8bb4 without its last two fixes
     - 8
     - GDS, whole sign-off
     - 71,049
     - 93,286
     - +24.1
     - 0
     - +3.3 ps at FF
     - 39
     - 0
     - not measured
     - 08_first_route.rst
   * - 08b
     - 01e8bb4
     - 8
     - GDS, whole sign-off
     - 71,049
     - 90,952
     - +30.7
     - 0
     - +3.1 ps at FF
     - 29
     - 0
     - 52.3%
     - 08_first_route.rst
   * - 08c
     - 37bcf3d
     - 8
     - GDS, whole sign-off
     - 71,049
     - 91,069
     - +7.5
     - 0
     - +3.9 ps at FF
     - 29
     - 0
     - 52.3%
     - 08_first_route.rst
   * - 09a
     - 5d3fc3d
     - 8
     - B0 outline tried on the run 08c databases
     - 71,049
     - 91,069 in A0, 9,117 of them moved
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 58.1% (B0)
     - 09_b0_trial.rst
   * - 10a
     - work tree after 143cb39
     - 8
     - GDS, sign-off slack and electrical
     - 71,049
     - 87,861
     - +14.0
     - 0
     - +6.8 ps
     - 128
     - 0
     - 51.9%
     - 10_hold_and_clock.rst
   * - 10b
     - work tree after 143cb39
     - 8
     - GDS, sign-off slack and electrical
     - 71,049
     - 83,472
     - +20.3
     - 0
     - -1.0 ps at FF, 3 endpoints
     - 130
     - 0
     - 50.5%
     - 10_hold_and_clock.rst
   * - 10c
     - work tree after b69a209, new outline
     - 8
     - GDS with the routed repair, sign-off slack and electrical
     - 71,049
     - 82,636
     - +10.9
     - 0
     - +5.3 ps
     - 244
     - 0
     - 51.8%
     - 10_hold_and_clock.rst
   * - 10d
     - 372a85b
     - 8
     - GDS, whole sign-off (seven checks stopped on tie-net names)
     - 71,049
     - 82,698
     - +13.6
     - 0
     - +5.2 ps at FF
     - 211
     - 0
     - 51.8%
     - 10_hold_and_clock.rst
   * - 10e
     - 56340f6, ff34961, 4efe797, 8ac3091
     - 8
     - GDS from a clean checkout; whole sign-off stopped by memory beside B0's at 56340f6, OPEN on the die-area goal alone at ff34961; SIGNOFF PASS at 4efe797 with the locked die-area goal of the outline derived again; release bars PASS at 84a66b1, release 1.0 (release_10e.txt); SIGNOFF PASS again at 8ac3091, same DEF (signoff_10e.txt)
     - 71,049
     - 82,698
     - +13.6
     - 0
     - +5.2 ps at FF
     - 211
     - 0
     - 51.8%
     - 10_hold_and_clock.rst
   * - 11a
     - 56340f6, ff34961, 4efe797, 8ac3091
     - 8
     - B0 ECO on run 10e to GDS; whole sign-off OPEN on the die-area goal alone at 56340f6 and ff34961, SIGNOFF PASS at 4efe797; release bars PASS at 84a66b1, release 1.0 (release_11a.txt); SIGNOFF PASS again at 8ac3091, same DEF (signoff_11a.txt)
     - 71,049
     - 82,699 (0 moved, 1 added)
     - +13.6
     - 0
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.5% (B0)
     - 11_b0.rst
   * - 12a
     - 8ac3091
     - 8
     - B1 functional ECO on run 11a to GDS; whole sign-off SIGNOFF PASS at 8ac3091 (signoff_12a.txt); release bars PASS at bd76854, release 1.1 (release_12a.txt)
     - 71,061
     - 83,138 (0 moved, 613 added, 174 removed)
     - +13.6
     - 0
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.7% (B0 outline)
     - 12_b1.rst
   * - 13a
     - working copy before 6c6251d
     - 8
     - fast grade trial on run 12a at 870 ps, the setup repair's own Vt pass, one round to routing; stopped, 89 endpoints failing
     - 71,061
     - 83,783 (35 moved, 645 added)
     - -14.9 (flow)
     - -378.0 (flow)
     - +5.2 ps at FF (flow)
     - not run (incremental)
     - 0
     - not measured
     - 13_fast.rst
   * - 13b
     - working copy before 6c6251d
     - 8
     - as 13a with the area price for period at 20; no more Vt swaps, setting dropped
     - 71,061
     - 84,542 (51 moved, 1,404 added)
     - -15.5 (flow)
     - -234.2 (flow)
     - +5.2 ps at FF (flow)
     - not run (incremental)
     - 0
     - not measured
     - 13_fast.rst
   * - 13c
     - 2e2b51d
     - 8
     - fast grade of B1 on run 12a at 870 ps, Vt swaps by path, sizing, buffering, to GDS; whole sign-off SIGNOFF PASS at 2e2b51d (signoff_13c.txt); release bars PASS at 449262a, release 1.2 (release_13c.txt)
     - 71,061
     - 83,419 (29 moved, 281 added, 85 resized, 954 Vt-swapped)
     - +5.2
     - 0
     - +5.3 ps at FF
     - not run (incremental)
     - 0
     - 57.8% (B0 outline)
     - 13_fast.rst
   * - 14a
     - uncommitted, before b9c0b5e
     - 8
     - B2 on run 12a by connection edits to 19 spare gates, gate by gate at the least distance, changed nets routed on M2 to M4 with every other wire held; sign-off slack, frozen, equiv, electrical and routing checks
     - 71,016 (reference)
     - 83,138 (0 added, moved or resized)
     - -23.6 (``skips[3]``)
     - not measured
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.7% (B0 outline)
     - 14_b2.rst
   * - 14b
     - 65f853c
     - 8
     - B2 on run 12a, both gates of a counter bit from one module, bits 3 and 1 in the module nearest the counter, to GDS; whole sign-off of the development build 29 of 29 applicable checks passed with the figures not yet recorded
     - 71,016 (reference)
     - 83,138 (0 added, moved or resized)
     - +13.6
     - 0
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.7% (B0 outline)
     - 14_b2.rst
   * - 15a
     - uncommitted, before c710429
     - 8
     - B3 on run 14b, patch and incremental route; stopped at the repair, which read -681.9 ps of fabric_clk setup at SS on the staging gates' enables, a crossing path from the answer's error that no exception bounded
     - not kept
     - 83,273 (321 added, 186 removed, 0 moved)
     - -681.9 (fabric_clk)
     - -4,632
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - not measured
     - 15_b3.rst
   * - 15b
     - 6caaf51
     - 8
     - the error's path bounded as the answer's, to GDS; a sign-off of the logic and layout groups found the new cells and the fill off the supply nets
     - 70,819 (reference)
     - 83,273 (321 added, 186 removed, 0 moved)
     - +13.6
     - 0
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.7% (B0 outline)
     - 15_b3.rst
   * - 15c
     - de560e2, signed off on a6a1891
     - 8
     - the supply rules set in the patch stage, to GDS; whole sign-off SIGNOFF PASS, 29 checks passed, figures recorded
     - 70,819 (reference)
     - 83,273 (321 added, 186 removed, 0 moved)
     - +13.6
     - 0
     - +5.2 ps at FF
     - not run (incremental)
     - 0
     - 57.7% (B0 outline)
     - 15_b3.rst
