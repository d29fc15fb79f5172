Design review
=============

The plan was checked against the requirements by working concrete cases through it: frames in ordinary operation, limits, errors and mode changes, and the budgets recomputed from the figures of the plan. Each row below is a fault that a case showed, with its fix and the test or run that covers it. Rows R1 to R12 come from the first pass over the plan, S1 to S5 from a second pass, T1 to T5 from a pass over the plan for B0 and the hand-off, read against run 08c, U1 to U5 from a pass over the plan for B1, read against B0 run 11a and release 1.0, V1 to V6 from a pass over the plan for the fast grade of B1, read against B1 run 12a and release 1.1, W1 to W5 from a pass over the plan for B2, read against the routed B1 build and release 1.2, and X1 to X7 from a pass over the plan for B3, read against the routed B2 build and B3's first layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Columns 1 to 7 of the reliability order equal column 0 (n = 64, k = 32). Column 7 is searched after the sweep of the first pivot has written it, while the pivot register still holds that pivot, so it is corrected twice and becomes a false pivot. The basis is singular and every output is wrong.
     - high
     - Each pivot is applied to each column exactly once. A candidate read after the current sweep has written it is searched without the bypass correction.
     - bench run review (case dependent), compared bit-exactly with the model
   * - R2
     - Back-to-back n = 128 frames: the recovery reads of frame F and the column writes of frame F + 2 fall inside the sweeps of another frame, which use every port of all 16 banks.
     - high
     - A fixed bank schedule in each frame slot, with recovery reads overlapping load writes, then elimination and the parity-column reads.
     - bench run workload (cycles per frame), an RTL assertion that no bank port is requested twice in one cycle
   * - R3
     - Frame F ends with best metric 0 and frame F + 1 follows with no bubble. Its winner, with bound 20, is skipped because the lanes still compare against the 0 of frame F.
     - medium
     - The metric fed back to the lanes carries its frame, and a lane compares against the maximum until its own frame's value arrives.
     - bench run review (case feedback)
   * - R4
     - A list entry names position 40 for a k = 32 frame, which reads a lane RAM row of another frame and adds a reliability that does not exist. A repeated position cancels in the rows but counts twice in the bound.
     - medium
     - Entries with a position at or above k, or a repeated position, are skipped, flagged and counted in ``SKIPS``.
     - bench run review (case positions), runs random
   * - R5
     - Every pattern flips the shared position, so a frame whose hard decisions already form a codeword can be decoded to another codeword.
     - medium
     - The shared position has a valid bit, and the order-0 candidate seeds the selector at index -1.
     - bench run review (cases order0 and order0_plain)
   * - R6
     - An IDLE transfer followed by a byte write and a word read: with every input registered first, the response of a data phase is fixed before its address phase is seen. A registered ``dec_ready`` delivers a decision twice.
     - high
     - The address phase is decoded from the pins into the HREADYOUT and HRESP flops, and ``dec_ready`` enables the decision register directly.
     - bench runs ahb and backpressure
   * - R7
     - A master released by the same reset writes in the first fabric cycle after ``fabric_rst_n`` rises. A two-flop reset synchronizer holds the slave in reset at that edge, so the write is lost.
     - high
     - ``fabric_rst_n`` is released in step with ``fabric_clk``, timed at the port and used without a synchronizer.
     - bench runs fabric_reset and reset_min
   * - R8
     - ``core_rst_n`` falls 100 ps after an edge. A synchronous-reset flop keeps ``llr_ready`` high to the next edge, where the demapper counts a beat that the ingress drops.
     - medium
     - ``llr_ready`` and ``dec_valid`` are gated by the reset synchronizer's output, which asserts with ``core_rst_n``.
     - bench run core_reset
   * - R9
     - On a 280 x 200 um core the lane band was 145 um wide and its 25 macros left too little area for the 58,000 lane and reader cells (over 110% of the free area), while the other bands stood near 28%.
     - high
     - Each band is sized from its own macros and cells, with the lane macros in two columns of four on each side of the dispatch channel.
     - the floorplan check (utilization per band) and the placement run records
   * - R10
     - The size was calibrated on synthesized cells, but scan, hold buffers at about 5,000 macro input pins, the clock tree and repair add 15 to 20%.
     - medium
     - ``LANES`` is set after the first synthesis and placement so that the placed count comes nearest 82,000. The locked cell figure is only a ceiling on synthesis.
     - the sizing run record (cells per unit, synthesized and placed)
   * - R11
     - Registering all 8 x 256 pattern-table outputs, the eight-way select and the broadcast root needs about 7,400 cells against a budget of 5,000.
     - medium
     - The outputs are registered after the eight-way select, and the budget is 7,000.
     - cells per unit at the first synthesis
   * - R12
     - Each lane and bank register file has a read and a write clock, so there are 78 macro clock pins, not 45.
     - medium
     - The tree has 78 macro sinks on the register tree, and macro arrival is checked against the flops at SS and FF.
     - the clock tree report (from the first clock tree run)
   * - S1
     - Frame A of code 3 waits behind a decision held by ``dec_ready``. Software disables code 3, loads another generator and enables it again, so frame A is decoded with the new columns and leaves with a clean status.
     - high
     - Frames are counted per code until their decisions leave (``STATUS`` busy bits). Writes of a busy or enabled code's generator words or n and k get ERROR, and software waits for the busy bit to clear before reloading.
     - bench runs reload, and backpressure (busy bits of every code while decisions are held)
   * - S2
     - Two malformed frames of one header beat each give error events one core cycle apart. A toggle synchronizer flips twice between two fabric samples, both events are lost and ``irq`` stays low.
     - medium
     - Events are held in sticky pending bits in the core domain and sent by request and acknowledge. An event during a transfer sets its bit again and is sent next.
     - bench run malformed
   * - S3
     - Core reset: the asynchronously asserted reset reaches the address flops of a generator write before an edge and its write-enable flop after it, so another word is overwritten. Fabric reset: the request is seen in the core domain while the fabric reset clears address and data, so zeros are written to word 0.
     - high
     - The core logic is reset through two further flops, and the asynchronous output only gates the ports. The crossing's address and data registers are not reset and are held until the core side is idle.
     - bench runs reset_min and crossing (each reset in each cycle of a transfer)
   * - S4
     - A0's south scan pins spread along the whole edge reach 288 um, outside the B0 outline of about 275 um, so B0 cannot keep them in place.
     - medium
     - Every north and south pin stays at least 20 um from the east edge of A0.
     - the floorplan check in CI (pin keep-out)
   * - S5
     - From 6 to 15 lanes only 8 meets the locked rate: 11 lanes need 2 x ceil(8,192 / 11) = 1,490 cycles a frame, which the goal scales to 1,024.4.
     - high
     - The last round of a frame also deals the next frame's first entries, with a frame bit per lane. The workload measures over a multiple of ``LANES`` frames and prints the unrounded average.
     - bench run workload (``FIGURE cycles_per_frame``) and the sign-off goal
   * - T1
     - B0 cuts a 14.904 um strip off the east side of the run 08c placement, which holds about 9,000 to 10,000 cells. Pushed west, they fill the lane region east of the pattern-table column to about 74% and overflow the 20 um beside the new edge.
     - high
     - A0 keeps the strip and the B0 endcap sites free of standard cells by placement blockages between its taps, and lays out the lane band and the east band against the B0 edge. The decision egress is held in a region west of the B0 edge beside the east pins.
     - the floorplan check on every A0 stage (cells reaching the B0 strip, utilization by band), and the B0 trial at placement in the run records
   * - T2
     - Liberty views written from an SDC with ``set_driving_cell`` count the clock port's driver into every arc and hide about 23 ps of hold at the chip.
     - medium
     - Each corner's view is written in a session of its own from a copy of the mode's SDC without ``set_driving_cell``. The view check compares the FF clock-to-output of ``dec_valid`` with the block's own FF timing.
     - the hand-off view check (``make check-handoff``), which holds the FF model of ``dec_valid`` within 5 ps of the block's routed FF timing. The layout tool's models of run 10e came out the same with and without ``set_driving_cell``, so the 23 ps was not seen there
   * - T3
     - The floorplan check derives its pin and macro rules from the die size, so every B0 layout fails it.
     - medium
     - B0 is checked against A0's coordinates, with the east pins moved by the strip, never against rules derived from the B0 die.
     - the B0 floorplan check (``make check-b0``), seen to fail on a B0 layout with one north pin moved in ``make check-scripts``
   * - T4
     - New endcaps at the B0 edge overlap the cells that straddle it, about 400 at A0's density.
     - medium
     - Every cell whose box reaches the new endcap sites counts as a strip cell. A0 keeps those sites clear, and check_placement runs after the B0 legalization.
     - the A0 floorplan check (no standard cell reaches the B0 strip or its endcap sites), and check_placement in the B0 ECO
   * - T5
     - The sign-off cannot read the router's database, so a B0 ``[frozen]`` start given as that database cannot be compared.
     - low
     - The ``[frozen]`` start of B0 is the A0 DEF written beside the final database.
     - sign-off's frozen check on B0
   * - U1
     - Synthesis of the patched RTL may name a decision flop by another cell kind (a synchronous clear), so a copy that pairs registers by full name finds no B0 partner for the 90 changed registers. Only D cones would be copied, and the pin that opens ``u_decision_gate`` is in none, so a decision held with ``dec_ready`` low through reset keeps the gate shut and the old beat.
     - high
     - Registers are paired by their RTL name without the cell-kind suffix. Each B0 flop keeps its instance, place, clock, scan pins and chain position, and only D is reconnected. The gate's test enable (``scan_en | rst``) is named in the patch's list of changed pins, so its cone is copied too.
     - bench run ``core_reset,decision_reset`` (held decision of each kind), the B1 netlist proof against the patched sources (``make b1-equiv``), the change-list and chain checks of ``make check-b1``, and the scan shift on the B1 netlist
   * - U2
     - Holding the ``core_rst_n`` port alone leaves ``u_reset.core_rst`` free in the start state of a proof of B1 against B0. From core_rst 1 with a held decision, B1 clears the decision registers and B0 keeps them, so the proof cannot pass.
     - medium
     - ``u_reset.core_rst`` is tied to 0 in copies of both netlists, and B1 is proved equal to B0 there. The proof against the patched sources is the full check.
     - ``make b1-contain``, seen to fail in ``make check-scripts`` on a B1 copy with one decision bit's clear left on another reset and on one with a D pin moved
   * - U3
     - A configuration copied from B0 names design.json, so the sign-off's RTL check compares the B1 netlist with the frozen sources and fails, and the bench, coverage and mutant checks never see the clear.
     - medium
     - B1 names its own design file, which lists the patched sources that make writes under build/ before any B1 run, CI included.
     - the B1 sign-off's bench, coverage, mutant and RTL checks, and the B1 bench in the four-state simulator (29 runs)
   * - U4
     - About 400 spare cells in 40 to 50 modules bring as many spare flops. Scan flops on no chain fail the chain trace, and plain flops would add an unscanned flop when a later fix uses one.
     - medium
     - Spare flops are scan flops named ``spare_*`` with CLK, D, SE and SI on the module's tie-low net, left free of dont_touch. The chain trace counts them apart and fails on a spare flop in a chain.
     - the chain trace and scan shift on the B1 netlist (32 chains, 44 spare flops apart), and the spare-on-chain cases of ``make check-scripts``
   * - U5
     - ``core_block`` asserts asynchronously and ``core_rst_early`` samples it, so an assertion inside the setup window of the first timed stage moves the clear from the third edge to the fourth. The SRAM write window of the specification has the same gap.
     - low
     - The clearing edge and the SRAM window are counted as the release is, from the next edge when the assertion misses the setup time of the first timed stage.
     - bench runs ``decision_reset`` and ``decision_reset_min`` check the clear at the third edge. A simulation without delays cannot place an assertion inside the setup window, so that case rests on the wording and on the timed path from the reset synchronizer into the first stage, which the sign-off's slack check covers
   * - V1
     - The IR analysis copied from B1 counts each SRAM at its power at 1.05 GHz (1.5 or 3 mW). At 870 ps the SRAMs make the same accesses per cycle and draw 952/870 times as much, about 8 mW more over the 45 macros, which the analysis would not see while the cells' share grows too.
     - medium
     - The fast grade's limits count 1.65 mW for a 64x64 or 128x64 macro and 3.29 mW for a 256x64 or 64x256 macro, the B1 figures scaled by 952/870 and rounded up.
     - the IR and power checks of the fast grade's sign-off, reported beside B1's in the comparison with B1 (``make fast-compare``)
   * - V2
     - A clock-tree cell that is sized or swapped below the split of the macro and register trees moves the macro clock lead, on which hold at every macro input rests. A faster macro branch at SS costs the worst macro write-data input its setup margin, about 15 ps at 870 ps, and a faster register branch at FF costs hold at every macro pin below it.
     - medium
     - Every cell that drives a clock net, and every clock net, is dont_touch through the ECO, and the registers are not sized, so no clock pin moves. The frozen table keeps the clock tree.
     - the sign-off's frozen check (``clock_tree``), and the clock-tree rows of the comparison with B1: cells, places and masters, flop spread, and the lead at each of the 62 macro clock pins at SS and FF
   * - V3
     - A Vt swap on a launching register shortens its clock-to-output into the next register's scan input, a hop that only the shift mode times, and a swap moves hold at SS too, where cell delays are about twice those at FF. Hold repaired at FF in the func mode alone can leave these hops short.
     - medium
     - Hold is repaired to A0's 5 ps margin at SS and FF in every round, with the layout constraints, which leave ``scan_en`` free and so time every scan hop. The fast grade's timing is then read in both modes at SS and FF, and the comparison lists the shift-mode hold of the paths from every swapped register.
     - the sign-off's slack check in both modes at every corner, and the shift-mode hold rows of the comparison with B1
   * - V4
     - The fast grade's finish has no hand-off views of its own, so a chip would pair its GDS with B1's netlist, parasitics, Liberty and 952 ps constraints. LVS then fails at every changed cell, and timing and power are those of another layout.
     - medium
     - The fast grade is a hand-off target with its own netlist, SPEF, Liberty at each corner, constraints by mode at 870 ps, GDS and LEF. It keeps the module name ``weevil``, so a chip uses one grade for all four instances.
     - ``make handoff LEVEL=weevil_b1_fast`` and ``make check-handoff LEVEL=weevil_b1_fast``, and the fast grade's section of the integration notes
   * - V5
     - Legalization may move up to 20% of the cells, and the spare modules stand in free sites near control logic where upsized cells need room, so they could drift off the spare-cell map that a later fix in metal relies on.
     - low
     - Every ``spare_*`` cell is dont_touch and locked through the ECO, and only added and resized cells may move in legalization.
     - the spare check of the comparison with B1, seen to fail in ``make check-scripts`` with one spare moved
   * - V6
     - A minimum length of ``core_rst_n`` counted in core cycles would cover less time at the faster clock.
     - none
     - None needed. The specification states the minimum in time, 10 ns, which is 11.5 cycles at 870 ps, and the bench takes the core period from the design file.
     - the bench's reset runs at 870 ps in the fast grade's sign-off (``core_reset,decision_reset`` and ``reset_min,decision_reset_min``)
   * - W1
     - In B1 the clear of ``skips`` is an AO21 whose A2 input, ``_046618_``, reaches the pin only by an M5 segment. Taking that load off the net and routing it again on M1 to M4 deletes the M5 segment and its vias, and the core reset, ``skip_count`` and the ID term have B1 wires on M5 to M7 too. The base-layers item of the frozen check compares cells and fill only, so a B2 that needs new M5 and via masks would pass it.
     - high
     - No edit takes a load off a net with wires above M4: the old clear gate keeps its inputs and only its output moves. The reset is taken from a branch of its tree that lies on M1 and M2. A net above M4 that must gain a pin keeps every B1 wire and gets a branch on M2 to M4, and the edit stage stops on a net above M4 that would lose a pin. The frozen table lists V4, M5, V5, M6, V6 and M7.
     - the sign-off's frozen check with those layers (run 14b), the comparison with B1, whose layer-by-layer GDS comparison finds only M1 to M4 and V1 to V3 changed and which checks that each kept net still holds all its B1 wires, and ``make b2-patch-fails``
   * - W2
     - The router moved wires of 287 nets without changed pins in B1, a clock net among them (run 12a), and the frozen clock-tree item compares cells, places and sinks only. New wires beside the ``skips`` flops pass two clock leaf nets, and hold at FF has +5.2 ps.
     - medium
     - Every net that the edits leave alone, each clock net among them, is held as fixed special wiring in the copy in which the changed nets are routed, so the router cannot move it, and only the changed nets' wiring is spliced back. The comparison with B1 fails on any clock net whose wiring differs.
     - the comparison with B1 (0 clock nets and 0 other nets changed), seen to fail in ``make b2-compare-fails`` on a copy with one clock leaf wire a track off
   * - W3
     - The spare modules of ``u_xcore`` and ``u_ahb`` sit at y 166 and 195 um, while the ``skips`` flops sit near y 92 to 102 um, so a gate taken by unit name puts two hops of about 70 um on an x1 driver in a bit's D path.
     - medium
     - Spares are chosen by the distance from the module to the nearest pin of each net that the gate reaches, with both gates of a counter bit in one module and the bits with the least margin placed first. A first choice gate by gate missed setup by 23.6 ps on ``skips[3]`` (run 14a).
     - the plan report of wire reach per gate, the comparison's wire added per net, and setup and slew at SS on the D pins of ``skips`` and read-data bit 8 (``make b2-counter-timing``: 46.3 ps or more on bits 4:0, run 14b)
   * - W4
     - At ``LANES`` = 8 the reader counts at most four skips a cycle, so saturation needs over a billion cycles, and a write returns no data, so the bench cannot tell from the ports whether a write's own cycle kept its skips. Neither run could fail on B1's sources.
     - medium
     - A checker bound to ``u_xcore`` compares the count after each clear with that cycle's ``skip_count``, and a run deposits a count just below 0xFFFF_FFFF. The sign-off's bench may not reach inside the design, so both live in the four-state bench's monitors. The netlist runs rest on the proofs.
     - runs ``skips_sample``, ``skips_write``, ``skips_saturate`` and ``identity``, which pass in the four-state bench on B2's sources (``make b2-bench-four-state``) and each fail on B1's (``make b2-bench-on-b1``), the checker included
   * - W5
     - The sign-off's equiv check compares the final netlist with the configuration's synthesized netlist. B2 is made by edits, not synthesis, so a reference copied from B1 differs at ``skips[31:0]`` and read-data bit 8 and fails on a correct B2.
     - medium
     - The doubly patched sources are synthesized with A0's settings only as the reference, which ``signoff/weevil_b2.toml`` names as its synthesized netlist.
     - the sign-off's logic group on B2 (run 14b), ``make b2-equiv`` against the doubly patched RTL, and ``make b2-equiv-b1`` against B1 outside the changed cones, seen to fail in ``make b2-equiv-b1-fails``
   * - X1
     - In B3 the error of the answer (``u_xcore.xack_error``, on ``core_clk``) also closes the staging gates of ``u_ahb``, a path into ``fabric_clk`` that no exception bounded. The first B3 layout timed it as a same-clock path and read -681.9 ps of setup at SS on the seven staging gates' enables.
     - high
     - The path is the answer's qualified crossing: the error is held while ``xack`` is high and taken only while ``xreq`` and the synchronized ``xack`` are both high. It is bounded to one core period with ``-ignore_clock_latency`` and its hold is not checked, as the answer's path into the response registers, and the crossing row names the gates.
     - the repair stage's slack on sign-off's extraction (fabric setup +337.3 ps at SS), ``make b3-timing`` at SS, TT and FF in both modes, and the sign-off's crossings, constrained and slack checks on B3
   * - X2
     - A path delay whose ``-to`` names the staging clock-gate cells also names their clock pins, and the timer then warns that the clock paths through the gates may be timed by the exception (seven warnings in the first B3 repair).
     - medium
     - The bound ends at the gates' ``ENA`` pins alone.
     - no such warning in the repair log of B3, and the sign-off's exceptions check
   * - X3
     - Bit 8 of the read data is among the pins that the fabric copy of the core reset reached, so its whole D cone is copied from B3's synthesis, and the two gates of ``spare_37`` that B2 wired into it lose their loads.
     - low
     - They are removed with the old cone, as the comparison lists, and the integration notes say which spares are gone. The other spare modules stay as B2 left them.
     - ``make b3-compare`` (every removed cell listed in the patch's change list)
   * - X4
     - The AHB logic is dense, and the legalizer put 115 of the new cells up to 23 um from the places that the plan gave them, so the copied cones and the two synchronizer flops get longer wires than in synthesis.
     - medium
     - The repair on sign-off's extraction sizes and buffers the new cells, and the synchronizer flops go on the clock net of the reset synchronizer's flops, beside them.
     - ``make b3-timing`` and the sign-off's slack and electrical checks on B3
   * - X5
     - Only the nets whose pins changed are given to the router, but it moves wires of other nets to make way, as in B1, clock nets among them.
     - medium
     - None in the route: the router has no setting that holds other wires. The comparison counts every net routed again with unchanged pins and fails on one farther than 10 um from the change, and the sign-off times the moved wires.
     - ``make b3-compare``: 141 nets moved within 1.5 um of the change, 9 of them clock nets, none farther; the sign-off's slack and clocks checks
   * - X6
     - The interface says that a write with an ERROR response changes nothing, and Resets that a memory write crossing at a core reset gets ERROR and is either made in full or not made. A write whose acknowledge is on its way when the fabric side takes the reset is made by the core and still gets ERROR.
     - medium
     - The rule is stated with its exception: a memory write that a core reset ends with ERROR may have been made. The staging register is left alone on every ERROR.
     - the interface document (AHB-Lite port and Resets), and ``staging_core_reset``, in which the core reset meets a generator last part at the crossing
   * - X7
     - B2's final database is read back from its spliced DEF, which keeps no supply connection rules, so the cells that B3 adds and the fill of its final stage are left off ``VDD`` and ``VSS``. The sign-off's grid check found 768,094 fill supply pins on no net in the first B3 layout.
     - high
     - The patch stage sets A0's rules (every ``VDD`` pin to ``VDD``, every ``VSS`` pin to ``VSS``) before the edits, so the final stage's connection reaches every new cell and the fill.
     - the sign-off's grid check on B3
