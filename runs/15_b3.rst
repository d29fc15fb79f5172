Revision B3 by functional ECO
=============================

Cause
-----

Two faults of the fabric side of the crossing, ``weevil_ahb``, were found in B2 and are in every earlier revision. A last-part write loaded its data into the staging register when its crossing started, before the core checked the write rules and before a core reset could abort it, so a generator last part refused with ERROR was left in staging part 1 and written into the next pattern word that completed. The fabric copy of the core reset, which rises at the moment ``core_rst_n`` falls, went straight into the next state of ``xreq``, ``core_pending``, ``ahb_hreadyout`` and ``ahb_hresp``, each by its own path. When one fabric edge was split between them, ``xreq`` could fall while ``ahb_hresp`` stayed low, and nothing raised ``ahb_hreadyout`` again until the fabric reset.

B3 holds the last part in a register of its own for the crossing (staging part 7's flops, which only a last part ever loads), lets a generator last part into staging part 1 only when its write completes with OKAY, and takes the fabric copy of the core reset through a two-flop synchronizer before any fabric flop (the plan, Revision B3). The RTL and constraint changes are patches on B2's sources, laid out on the routed B2 database as a functional ECO.

Runs
----

Run 15a planned and patched the first B3 netlist and routed the changed nets with 0 markers, but the repair read -681.9 ps of setup at SS on ``fabric_clk``, at the enables of the seven staging gates. The error of the answer, ``u_xcore.xack_error``, now also closes those gates, and no exception bounded that path from ``core_clk``, so the timer took it as a same-clock path. It is the answer's qualified crossing, so it is bounded as the answer's path into the response registers (review row X1). A first bound named the gate cells and so their clock pins too, which the timer warned of seven times (X2). It now ends at the ``ENA`` pins.

Run 15b, with the bound, met timing in the repair, and a sign-off of its logic and layout groups found 768,094 fill supply pins on no net. B2's database is read back from its spliced DEF, which keeps no supply connection rules, so the new cells and the fill of the final stage were never tied to ``VDD`` and ``VSS`` (X7). The patch stage now sets A0's rules first.

Run 15c is the layout signed off below.

.. list-table:: Plan and patch of run 15c (``build/weevil_b3/plan/plan.txt``, ``patch/changes.txt``)
   :header-rows: 1

   * - item
     - count
   * - changed pins
     - 94, 62 of them reached from the fabric copy of the core reset through logic in B2
   * - registers renamed in place (``u_ahb.last_data``, ``u_ahb.u_last_gate``)
     - 33
   * - new registers (``u_reset.u_core_rst_fabric_sync``)
     - 2, on ``clknet_leaf_3_fabric_clk`` beside the reset synchronizer
   * - cone cells copied from B3's synthesis
     - 319
   * - B2 gates removed with the old cones
     - 186, two of them ``spare_37`` gates that B2 took for read-data bit 8
   * - nets routed again
     - 646 given to the router, 0 markers
   * - repair on sign-off's extraction
     - 1 cell resized, 0 added

The legalizer moved 115 of the new cells up to 23 um from their planned places, since the AHB logic is dense (X4).

Before and after
----------------

Timing on sign-off's extraction, one corner and mode a session, worst slack in ps. B2's figures are run 14b's (``make b2-timing``, with B2's constraints), B3's come from ``make b3-timing`` with B3's.

.. list-table:: B2 (run 14b) and B3 (run 15c), ``core_clk`` setup / hold
   :header-rows: 1

   * - corner, mode
     - B2
     - B3
   * - SS, func
     - +13.63 / +22.51
     - +13.63 / +19.31
   * - TT, func
     - +199.98 / +13.22
     - +208.13 / +13.67
   * - FF, func
     - +252.19 / +5.15
     - +258.51 / +5.15
   * - SS, shift
     - +7,536.31 / +22.51
     - +7,533.07 / +19.31
   * - TT, shift
     - +7,654.46 / +13.22
     - +7,654.89 / +13.67
   * - FF, shift
     - +7,714.62 / +5.15
     - +7,715.03 / +5.15

``fabric_clk`` keeps +338.3 ps of setup at SS and +5.32 ps of hold at FF in B3. The ``core_clk`` flop spread is 81.28 ps at SS, as in B2. The core reset's fabric copy reaches one pin through one repeater in B3, the first stage of its synchronizer, where it reached five gate inputs of the crossing's logic in B2 (``make check-b3-reset``).

Checks
------

- The comparison with B2 passes: 82,989 B2 cells kept in place, 0 moved or resized, 186 removed and 33 renamed as the change list says, 319 copied cells and the two synchronizer flops added, 0 pins changed, one clock net gaining the two new clock pins, 141 nets whose wires the router moved within 1.5 um of the change (9 clock nets among them), and B2's 32 chains (``runs/b3_comparison.rst``). It fails on a copy of the B3 DEF with one kept B2 flop a site east (``make b3-compare-fails``: B2 cells moved 1).
- The fan-out check passes on B3 and fails on B2's layout, where the net reaches five gate inputs (``make check-b3-reset``, ``make check-b3-reset-fails``).
- The B3 netlist is proved equal to B3's sources (``make b3-equiv``, 34 s).
- The bench's three new runs pass on B3's sources in the sign-off's simulator and in the four-state one from three random starts, and each fails on B2's with the refused data read back from part 1. The split-edge bench passes its 70 cases on B3's sources and holds ``ahb_hreadyout`` low in 20 of them on B2's (``make b3-bench-four-state``, ``make b3-bench-on-b2``).

The whole sign-off of B3 on commit a6a1891 with this build ended in SIGNOFF PASS, 29 checks passed, and recorded its figures (``runs/signoff_15c.txt``):

.. list-table:: Sign-off of B2 (run 14b) and B3 (run 15c)
   :header-rows: 1

   * - figure
     - B2
     - B3
   * - func setup, SS / TT / FF (ps)
     - +13.6 / +210.0 / +260.8
     - +13.6 / +210.0 / +261.4
   * - func hold, SS / TT / FF (ps)
     - +20.1 / +10.6 / +5.2
     - +18.9 / +10.8 / +5.2
   * - shift setup at SS (ps)
     - +569.9
     - +400.2, on the answer's error into the staging gates' enables, within its 952 ps bound
   * - placed cells
     - 83,138
     - 83,273
   * - IR drop, VDD
     - 1.62%
     - 1.62%
   * - power at TT (estimate)
     - 275.8 mW
     - 275.8 mW
   * - coverage, lines and branches
     - 99.1%, 98.8%
     - 99.1%, 98.8%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 12 and 106)

The sign-off's frozen figures count the 33 renamed cells as removed and added (354 added, 219 removed), and its 973 nets rerouted are the comparison's 466 nets with other wiring, 321 new nets and 186 removed ones.

Not checked or open
-------------------

- The split-edge bench models a path that misses the edge, not metastability, and runs in the four-state simulator only (README, Open).
- No layer-by-layer comparison of B2's and B3's masks was made: B3 changes base layers and takes a full mask set.
- The repair's SS reading of ``core_clk`` hold fell from +22.5 to +19.3 ps and the worst hold at FF is +5.15 ps as before; the paths were not traced.
