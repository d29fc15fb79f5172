Revision B2 by metal-only ECO
=============================

Cause
-----

In B1 a sample of ``SKIPS`` loses the skips counted between the read and the clearing write, and those of the write's own cycle. B2 restarts the count on a read, keeping that cycle's skips, and reads the metal revision 1 in bits 15:8 of ``ID``. It must reuse B1's base-layer masks, so it is made on the routed B1 database (run 12a) by connection edits to B1's spare gates and new wires only, with every other wire of B1 held.

The edits
---------

``eco/b2_patch.txt`` gives the 19 gates of the change and the B1 nets that they reach (the plan, Revision B2). ``make b2-plan`` turns it into ``eco/b2_edits.txt``, 103 connect and disconnect lines: two B1 cell outputs and six flop D pins move, and 19 spare gates of six modules leave their ties. The edit stage applied them to the filled B1 database, kept all 478,015 cells at their masters, places and orientations, and found no input floating.

.. list-table:: Nets of the edits (``build/weevil_b2/patch/nets.txt``)
   :header-rows: 1

   * - kind
     - nets
     - what is done
   * - B1 nets that lose a pin, or lie on M1 to M4 alone
     - 21
     - wires removed, routed again
   * - new nets of the spare gates
     - 19
     - routed
   * - B1 nets with wires on M5 that only gain a pin
     - 2 (``_000752_``, ``_042611_``)
     - B1 wires kept, a branch routed to the net's nearest M3 wire

The scratch copy held 88,730 nets as fixed special wiring, the clock nets among them, and routed the 42 wiring pieces on M2 to M4 in 10 s on eight threads. Its own check left 3 minimum-area markers, each on a held via of a kept net beside the M3 wire that the copy leaves out for the branch to reach. In the spliced layout that wire is back, and the router's check of the whole layout finds 0 markers, the wiring check by metal 0 faults and the final stage 0 unrouted nets.

Attempts
--------

Run 14a chose spares gate by gate, each at the least distance from the nets that it reaches. The two gates that each counter bit adds after its B1 gate then came from different modules, so the path from the adder's saturation term to ``skips[3]`` ran out to ``spare_40`` and ``spare_38`` and back, about 105 um, with 124 ps of slew at the D pin. Sign-off's slack check failed at SS in the func mode::

    -0.0236   slack (VIOLATED)    u_reencode.u_reader.skip_count[1] -> u_xcore.skips[3]$_DFF_P_/D
    -0.0066   slack (VIOLATED)    u_reencode.u_reader.skip_count[1] -> u_xcore.skips[1]$_DFF_P_/D

Run 14b takes both gates of a bit from one module and places the bits with the least margin first. Bits 3 and 1 share ``spare_7``, 16 um from the counter, bit 1 with an AOI21 and an inverter on ``skip_count[1]`` in true polarity, whose net runs on M5 and takes a branch. No cell changed and the top layer of the changed nets stayed at M4.

Before and after
----------------

Timing on sign-off's extraction of each DEF, one corner and mode a session (``make b2-start b2-timing``), core_clk worst slack in ps:

.. list-table:: B1 (run 12a) and B2 (run 14b)
   :header-rows: 1

   * - corner, mode
     - B1 setup / hold
     - B2 setup / hold
   * - SS, func
     - +13.63 / +22.45
     - +13.63 / +22.51
   * - TT, func
     - +200.84 / +14.12
     - +199.98 / +13.22
   * - FF, func
     - +252.38 / +5.15
     - +252.19 / +5.15
   * - SS, shift
     - +7,536.21 / +22.45
     - +7,536.31 / +22.51
   * - TT, shift
     - +7,655.33 / +14.12
     - +7,654.46 / +13.22
   * - FF, shift
     - +7,714.82 / +5.15
     - +7,714.62 / +5.15

.. list-table:: Setup and slew at SS at the changed registers' D pins (``make b2-counter-timing``)
   :header-rows: 1

   * - register
     - B1 setup / slew (ps)
     - B2 setup / slew (ps)
   * - ``skips[0]``
     - +234.2 / 22.8
     - +46.3 / 110.3
   * - ``skips[1]``
     - +240.7 / 38.5
     - +133.3 / 33.9
   * - ``skips[2]``
     - +242.0 / 16.0
     - +63.6 / 135.7
   * - ``skips[3]``
     - +241.6 / 16.6
     - +121.3 / 75.0
   * - ``skips[4]``
     - +239.4 / 17.6
     - +78.1 / 110.6
   * - ``skips[31]``, through the new clear
     - +279.5 / 24.3
     - +174.8 / 24.6
   * - read data bit 8
     - +744.5 / 19.2
     - +694.4 / 20.2

The worst setup path of B2 is B1's, elsewhere in the block. The flop spread and the 62 macro clock leads are within 0.11 ps of B1's at SS and FF, since no clock wire moved (``runs/b2_comparison.rst``). The changed nets carry 568 um more wire than in B1, 374.8 um of it on M3, 161.0 um on M4 and 32.7 um on M2, and the layer-by-layer GDS comparison finds M1 to M4 and V1 to V3 changed, every other layer and every cell placement B1's.

Checks
------

- The B2 netlist is proved equal to the doubly patched sources (``make b2-equiv``, 30 s), and to B1's netlist at every point outside the D cones of ``skips[31:0]`` and read-data bit 8 (``make b2-equiv-b1``, 50 s). On a copy of the B2 netlist in which bit 9 of the read data also takes the ID term, the second proof fails at ``ahb_hrdata[9]`` (``make b2-equiv-b1-fails``).
- The comparison with B1 passes, and fails on a copy of the B2 DEF with one clock leaf wire one track off (``make b2-compare-fails``: clock nets with a wire moved 1).
- The edit stage stops on a resize, on a cell that B1 lacks and on a net that is neither B1's nor new (``make b2-patch-fails``).
- Scan shift through the 32 chains and the four-state reset pass on the B2 netlist (``make b2-netlist-sim``). The hand-off views pass their check (``make check-handoff LEVEL=weevil_b2``).
- The bench's new runs pass on B2's sources and fail on B1's, with the checker bound to ``u_xcore`` (``make b2-bench-four-state``, ``make b2-bench-on-b1``).

Not checked or open
-------------------

- The checker bound to ``u_xcore`` and the saturation deposit run only in the four-state bench, because the sign-off's design check refuses a bench that reaches into the design. In the sign-off's bench ``skips_saturate`` runs from a count of 0, so the saturation branch of the counter is the one line of ``u_xcore`` that the sign-off's coverage does not reach.
- The scratch copy's three markers are taken as artifacts of the copy, since the router's check of the whole spliced layout finds nothing at their places. The sign-off's routing and DRC checks judge the spliced layout and its GDS.
