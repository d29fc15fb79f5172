B0 outline on the A0 database
=============================

Run 09a tries the B0 outline of the plan (Outline) as an ECO on the databases of run 08c (commit 5d3fc3d). The trial uses two databases: the placed one, before the clock tree, and the routed one after its fill is removed. The die and the core lose 276 sites (14.904 um) at the east edge, so the die becomes 265.896 x 201.420 um and the core edge moves to 263.736 um. Every row is cut at the new core edge and gets an endcap there (the tap master, mirrored as A0's east endcaps). Taps and endcaps east of that column are removed, and the 94 east pins move west with the edge and keep their y. A cell in the strip, or one whose box reaches the new endcap column, is set just inside the edge. It is then legalized with every other cell locked, at a displacement bound of 40 um in x and 10 um in y. The placement check passes on both databases. The script is ``scripts/b0_trial.tcl`` (``make b0-trial``, with ``B0_TRIAL_STAGE`` set to ``place`` or ``final``). It stops with an error when the check fails, when more than 20% of the standard cells must move, when a locked cell or an east pin moves off its place, or when a macro's halo crosses the new core edge.

ECO on run 08c
--------------

.. list-table:: B0 outline on the run 08c databases (run 09a)
   :header-rows: 1

   * - figure
     - placed
     - routed
   * - standard cells, without taps and fill
     - 80,073
     - 91,069
   * - cells in the strip
     - 8,160
     - 9,036
   * - further cells reaching the new endcap column
     - 74
     - 81
   * - cells moved, share of standard cells
     - 8,234, 10.28%
     - 9,117, 10.01%
   * - displacement, mean and largest (um)
     - 24.0, 68.0
     - 26.9, 68.2
   * - taps and endcaps removed, endcaps added
     - 965, 730
     - 965, 730
   * - nets to route again (on moved cells or east pins, or with wires past the new edge)
     - 9,989
     - 10,911
   * - utilization (floorplan check)
     - 53.8%
     - 58.1%
   * - 20 um band at the new edge
     - 85.3%
     - 87.3%
   * - lanes east of the pattern table (218.85 um to the new edge)
     - 72.9%
     - 78.3%

The move stays inside the 20% bound, but the legalizer went past its 40 um bound and packed the strip's cells against the new edge. The 20 um band there then exceeds the band limit of 70% by 15 to 17 points, and the lane region east of the pattern table exceeds it by 3 to 8 points. The routed B0 utilization of 58.1% agrees with the plan's 58.2%.

Almost all of the strip belongs to the re-encoder. The table counts the strip's cells of the routed database by module. Synthesis keeps hierarchical names on registers only, so each unnamed cell is counted with the named registers nearest to it on its signal nets, at most four nets away. Cells on clock nets alone stay unattributed.

.. list-table:: Cells in the strip by module, routed database of run 08c (run 09a)
   :header-rows: 1

   * - module
     - cells
   * - u_reencode (its own registers)
     - 2,991
   * - u_reencode.u_reader
     - 2,774
   * - u_reencode.g_parity[0]
     - 627
   * - u_reencode.g_parity[1]
     - 587
   * - u_reencode.g_lane[4]
     - 512
   * - u_reencode.g_lane[5]
     - 508
   * - u_reencode.g_lane[7]
     - 356
   * - u_reencode.g_lane[6]
     - 199
   * - unattributed
     - 119
   * - u_engine
     - 115

The port buffers (61 cells) and u_front.u_egress (36 cells) follow. In the placed database, 422 of the 451 egress registers lie between x = 79 and 140 um and 28 lie east of 240 um. Ten of them are in the strip in both databases. The east pins are on M4 from y = 50.5 to 150.9 um.

The two macros nearest the new edge are the register files of lanes 4 and 5. Their east sides lie 7.14 um from the B0 edge, so none lies in the strip, but both are within 20 um of the edge. The A0 M7 bands fit inside B0 (the last ends at 265.84 um), and 38.1% of B0's M7 tracks stay kept. The strip holds one VDD and two VSS M7 straps, which B0 loses.

The floorplan check on the B0 DEF misses four figures, and three of them come from rules that it measures from the die of the DEF:

.. code-block:: text

   MISS  least distance macro to east edge (um)                 7.14  >= 20
   MISS  utilization, east strip band (20.0 um)                87.3%  <= 70%
   MISS  north and south pins within 20 um of east                 4  0
   MISS  core_clk from the north centre (um)                    7.46  <= 1

The band miss is real. The pin rule keeps A0's north and south pins 20 um from A0's edge so that B0 keeps them in place, and they do stay in place. On B0 the same rule catches the scan pins of chains 30 and 31 (248.5 to 257.1 um). The clock rule follows the centre of the die, which moves 7.45 um west while ``core_clk`` stays. The macro rule asks for the two lane register files to be 12.86 um further west.

Strip blockage in A0
--------------------

A placement blockage over the strip and the B0 endcap column (263.628 to 278.640 um, full height) was added to a copy of the run 08c floorplan database, which was then placed with the placement script of commit 5d3fc3d. That script drops every blockage after global placement, before the port buffers, repair and legalization. Two further random draws of global placement were run for the unblocked and the hard case, because the placed slack moves by tens of picoseconds between draws. The unblocked run with the flow's own draw reproduced run 08c exactly (WNS -7.67 ps, 8,160 cells in the strip). Each placed database then went through the B0 trial above.

.. list-table:: A0 placement with a strip blockage, and B0 on top of it (run 09a)
   :header-rows: 1

   * - strip blockage, draw
     - placed WNS, TNS (ps)
     - A0 west band
     - A0 lanes east of the pattern table, to the B0 edge
     - A0 strip
     - B0 cells moved
     - B0 band at the new edge
     - B0 lanes east of the pattern table
   * - none, flow's (run 08c)
     - -7.67, -7.67
     - 40.6%
     - 52.2%
     - 50.5%
     - 8,234 (10.28%)
     - 85.3%
     - 72.9%
   * - none, 2
     - -21.28, -180.92
     - 44.7%
     - 52.6%
     - 51.7%
     - 8,555 (10.67%)
     - 88.4%
     - 73.8%
   * - none, 3
     - -9.01, -9.01
     - 44.5%
     - 51.8%
     - 54.1%
     - 8,903 (11.04%)
     - 85.5%
     - 74.0%
   * - 25% density, flow's
     - -55.07, -165.54
     - 50.3%
     - 56.5%
     - 16.1%
     - 2,090 (2.60%)
     - 69.6%
     - 63.0%
   * - 10% density, flow's
     - -28.59, -195.48
     - 51.1%
     - 58.2%
     - 7.0%
     - 949 (1.17%)
     - 64.2%
     - 61.0%
   * - hard, flow's
     - -37.99, -254.70
     - 52.0%
     - 58.3%
     - 1.2%
     - 200 (0.25%)
     - 58.7%
     - 58.7%
   * - hard, 2
     - -36.86, -413.37
     - 51.4%
     - 57.7%
     - 1.2%
     - 177 (0.22%)
     - 57.5%
     - 58.1%
   * - hard, 3
     - +0.42, 0
     - 51.8%
     - 57.9%
     - 1.2%
     - 235 (0.29%)
     - 58.0%
     - 58.4%

Without a blockage, B0 brings the lane region east of the pattern table to 73 to 74% in every draw. A hard blockage does not crowd that region in A0, because global placement spreads the strip's cells over the whole core. The west band rises from 40.6% to about 52%, and the lane region east of the pattern table stays near 58% in A0 and in B0. Every band of the floorplan check then stays under 56% in A0. In B0 only the three rules measured from the die still miss. B0 moves 177 to 235 cells, none of them more than 19.2 um. Most of these cells came in after the blockage was dropped. In the hard case with the flow's draw, 56 of the 109 strip cells are port buffers and 23 are egress cells.

The placed slack spreads over 13.6 ps across the unblocked draws and 38.4 ps across the hard ones, so three draws cannot fix the cost of the blockage. The hard draws average about 12 ps worse (-24.8 against -12.7 ps), and their worst endpoints are the reader's pattern read data and the selector, not the decision outputs. The partial blockages leave 950 to 2,100 cells for B0 to move, and their single draws were no better in timing.

A0 should keep a hard blockage over the strip and the B0 endcap column, leave the taps and endcaps out of it, and keep it through port buffering, repair and legalization, so that the last 200 cells stay out too. A blockage that admits the egress alone is not needed. The egress contributes only 36 to 68 of the strip's cells, and B0 must move every cell that the strip holds, so the egress is best kept west of the B0 edge beside the east pins. If the lane band is laid out from the B0 edge, the two east lane register files stand 20 um or more from it, and B0 need not move them.

Not run or not checked: routed timing, hold and static drop of any blocked variant; the B0 routing itself (about 10,900 nets), its supply grid past the new edge (the trial leaves A0's rails and straps there), and its drop without the three M7 straps of the strip.
