Revision B0 by ECO on A0
========================

Run 11a cuts B0 from the routed A0 database of run 10e (``make b0-gds``, commit 56340f6, then ``make check-b0 b0-equiv b0-netlist-sim``). A0 already keeps the strip and the B0 endcap sites free of standard cells, so the cut moves none:

.. code-block:: text

   strip 14.472 um (268 sites): die 276.480 -> 262.008 um, core edge 274.320 -> 259.848 um
   rows cut at the new core edge: 730, rows removed: 0
   east endcaps moved to the new row ends: 730, taps and endcaps removed: 364
   standard cells reaching the new endcap column: 0 of 82698
   east pins moved west with the edge: 94
   grid shapes at their A0 places: 108841, A0 shapes reaching past the new core edge: 11381
   A0 grid shapes west of the edge not rebuilt: 0
   nets to route again: 94 (94 port)

The 94 east port nets were routed again incrementally with no router marker. The repair on the routed B0 layout, with sign-off's extraction, found hold at FF 1.4 ps under its 5 ps margin and added one buffer (``hold16246``) on two nets. Fill and the GDS merge follow as in A0. The whole ECO takes about three and a half minutes, most of it the two extractions of the repair.

.. list-table:: B0 against A0 (run 11a on run 10e)
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - die (um)
     - 276.480 x 201.420
     - 262.008 x 201.420
   * - standard cells, without taps and fill
     - 82,698
     - 82,699
   * - cells moved, added, resized, removed
     -
     - 0, 1, 0, 0
   * - taps and endcaps
     - 11,259
     - 10,895
   * - utilization
     - 51.8%
     - 57.5%
   * - M7 tracks kept by blockages, free of block shapes
     - 36.1%, 50.2%
     - 38.1%, 48.1%
   * - north, west and south pins at their A0 shapes
     -
     - all 235
   * - east pins at their A0 y and order, moved by the strip
     -
     - all 94
   * - chains against A0
     -
     - the same 32 chains, flops and order

The comparison of the two revisions is ``runs/b0_comparison.rst``, written by ``scripts/compare_revisions.py``, with B0's pin order in ``flow/weevil_b0/pin_order.txt``. The floorplan check holds B0 to A0's pin and macro coordinates and takes no rule from the B0 die. The scan shift through all 32 chains and the reset from unknown state pass on the B0 netlist.

The first equivalence check of the B0 netlist ended inconclusive after 265 s. Its job had no synthesis stages as hints, because B0 has no synthesis of its own. With A0's stages the check proves the B0 netlist equal to the sources in 30 s, and with A0's own proof the two netlists are equal.

The scripts were first run on a copy of run 10c, before the tie nets were renamed. There the sign-off's frozen check stopped on the netlist that it writes from the DEF (the tie cells and their nets had one name), and passed on copies with the nets renamed: cells added 90, resized 3, moved 3, 252 nets rerouted, setup +10.8 ps and hold +5.3 ps at the worst corner.
