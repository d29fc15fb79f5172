Weevil-OSD plan
===============

Weevil-OSD is an ordered-statistics decoder for short polar and PAC codes in ASAP7. A frame of up to 128 soft bits enters on the west edge, is ranked by reliability, and its code's generator matrix is reduced on the most reliable independent basis. Up to 8,192 test patterns of weight three or less are then re-encoded in ``LANES`` parallel lanes, and the candidate with the least weighted discrepancy leaves on the east edge. The block is one flat level, ``weevil``, with 45 SRAM macros. What is seen at the ports and registers is specified in the Weevil-OSD interface document. This plan gives the structure, the clocking, the floorplan and the budgets that the implementation follows.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core_clk
     - 952 ps (1.05 GHz) at SS, 0.63 V, 100 C, setup uncertainty 30 ps, hold 8 ps, hold also met at FF
   * - fabric_clk
     - 2,500 ps, asynchronous to core_clk, setup uncertainty 75 ps, hold 8 ps
   * - modes
     - func, and scan shift at 100 MHz
   * - port budgets outside the block
     - LLR stream 380 ps, decision stream 475 ps, AHB-Lite and ``irq`` 1,125 ps
   * - size
     - about 82,000 placed cells, 45 SRAMs
   * - Vt mix
     - SLVT at most 32% of cells
   * - outline
     - rectangle about 1.4:1, 52% utilization (A0), 58% after the east strip (B0)
   * - layers
     - M1 to M7, a third of the M7 tracks kept free for the chip
   * - static IR drop
     - at most 3% per rail
   * - sustained rate
     - one frame per 1,024 core cycles at 16 lanes with the full pattern list

Clocks, resets and modes
------------------------

core_clk clocks the datapath and all 45 SRAMs. fabric_clk clocks the AHB-Lite slave, the fabric-side registers, the staging register, the interrupt logic and the fabric side of the crossing. The two clocks are asynchronous, and every signal between them crosses by a request and acknowledge handshake with two-flop synchronizers (``weevil_sync``). The request's address and data are held stable while it is pending and are qualified by the synchronized request. Core events reach the interrupt logic through sticky pending bits sent by a second handshake, so closely spaced events are never lost.

``core_rst_n`` is asserted asynchronously and released through a two-flop reset synchronizer. Its output (``core_block``) gates ``llr_ready`` and ``dec_valid`` at once. The core logic is reset from that output through two further flops (``core_rst``), so every core flop and every SRAM input enters and leaves reset on one timed edge. ``fabric_rst_n`` follows the AHB convention for HRESETn, is timed as a fabric input and is used without a synchronizer, so a transfer in the first fabric cycle after its release is taken. Each reset is also synchronized into the other domain, where it returns that side of the crossing to idle. All logic uses a synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Only the reset synchronizers use flops with an asynchronous reset, and they are not scanned.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - core_clk
     - fabric_clk
     - case analysis
   * - func
     - 952 ps
     - 2,500 ps
     - ``scan_en`` = 0
   * - shift
     - 10 ns
     - 10 ns
     - ``scan_en`` = 1, both resets inactive

Capture uses the functional clocks. Both modes carry 5% OCV derates on cells and nets, and 10% on the SRAMs, whose Liberty views are typical only.

Units and pipeline
------------------

Flow control is at frame granularity: a unit starts a frame only when the next unit has a free buffer for it, so no stall crosses a lane or a bank inside a frame.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
     - cycles a frame, at most
   * - front
     - ``weevil_front``
     - ingress and framing checks, rank unit, generator store, in-order decision egress
     - 4 ``fakeram_256x64``
     - 400 (ranking), 128 (columns)
   * - elimination engine
     - ``weevil_engine``
     - pivot search, sweeps, parity rows through a transpose buffer, base vector, order-0 metric, message recovery
     - 16 ``fakeregfile_64x64``
     - 900
   * - re-encode unit
     - ``weevil_reencode``
     - pattern reader, ``LANES`` lanes, shared-row bank, selector
     - 8 ``fakeram7_64x256``, ``LANES`` + 1 ``fakeregfile_128x64``
     - 2 x 8,192 / ``LANES``
   * - host
     - ``weevil_ahb``, ``weevil_xcore``, ``weevil_reset``
     - AHB-Lite slave, registers, crossing, interrupt, resets
     -
     -

The engine keeps column i of the reliability order in bank i mod 16 at slot i / 16 of one of eight frame areas. The pivot search takes one cycle: the candidate, already corrected by every earlier pivot, is corrected by the current pivot, masked by the rows already used and priority-picked into the pivot register. A registered copy of the pivot then sweeps the later columns in all 16 banks, one read-modify-write per bank a cycle, so a pivot costs at most nine cycles and a dependent column one. Each pivot is applied to each column exactly once, because the row operation undoes itself when applied twice, and a pivot column is stored as found, because message recovery replays it. Each bank has one read and one write port, so the engine keeps a fixed schedule in each frame slot: the recovery reads of frame F overlap the column writes of frame F + 2, and the elimination of F + 2 and the reads of its parity columns follow.

The parity columns leave through a 64 x 64 transpose buffer as k rows of n - k bits, addressed by MRB index, and are written to every lane RAM and to the shared-row bank. The base vector and the order-0 metric are accumulated as the rows go out. A round of two cycles deals ``LANES`` pattern entries, and dealing runs across frame boundaries without a gap, with a frame bit in each lane. Each lane reads its two rows, xors them with the word's shared row and the base vector, and sums the parity reliabilities where the result is set. A pattern whose bound exceeds the least metric so far for its frame is skipped and its adder stages are clock-gated. The metric fed back to the lanes carries its frame. The selector keeps the least metric, and a tie goes to the lower pattern index, so a decision never depends on when a skip takes effect. The lane RAMs, the shared-row bank and the broadcast registers are double-buffered by frame.

Sizes
-----

.. list-table:: Planned synthesized cells at ``LANES`` = 16
   :header-rows: 1

   * - unit
     - cells
   * - re-encode lanes, 16 x 3,300
     - 53,000
   * - pattern reader and broadcast registers
     - 7,000
   * - elimination engine and transpose
     - 14,000
   * - front (rank unit, frame data, ingress, egress)
     - 8,000
   * - host (AHB slave, registers, crossing)
     - 4,000
   * - total
     - 86,000

Placement adds scan, the clock tree, repair buffers and hold buffers. The macro inputs need 50 ps of hold at every corner, which the macro tree's lead covers, and the shift steps need hold only where a chain changes clock leaf (about 2,000 hold buffers in run 10c). ``LANES`` is set after the first synthesis and placement so that the placed count comes nearest 82,000. The counts of each run and the chosen ``LANES`` are in the run records.

The first synthesis came out well above the plan in the engine and in the pattern reader, while a lane came out below it. Both units were restructured before the lanes were sized, and the measured counts at ``LANES`` = 8 are below.

.. list-table:: Synthesized cells at ``LANES`` = 8, flat synthesis at SS
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - re-encode lanes, 8 x about 1,900
     - 15,176
     - 3,744
   * - pattern reader, broadcast registers and selector
     - 18,130
     - 6,761
   * - elimination engine and transpose
     - 26,343
     - 8,249
   * - front (rank unit, frame data, ingress, egress)
     - 9,166
     - 3,505
   * - host (AHB slave, registers, crossing, resets)
     - 2,234
     - 781
   * - total
     - 71,049
     - 23,040

Placement at 6, 7, 8 and 9 lanes gave 74,016, 76,706, 79,977 and 85,121 placed standard cells (taps aside), so ``LANES`` is 8. The part of the design that does not scale with the lanes is about 56,000 cells, so the range of 6 to 18 lanes could not reach the plan's 16 lanes at the required size.

Floorplan
---------

Data flows west to east in vertical bands.

.. list-table::
   :header-rows: 1

   * - band
     - contents
   * - west
     - ingress and rank unit beside the LLR pins, then the four generator macros in one column with their pins facing east
   * - engine
     - 16 banks in four columns of four, pins facing two vertical channels, the pivot loop and sweep control between the channels, the transpose buffer on the east side
   * - lanes
     - eight pattern macros in two columns with pins facing the dispatch channel between them, and the lane RAMs in columns on each side of that spine, the shared-row bank beside the dispatch
   * - east band, 20 um
     - selector and lane logic at the average density, the decision egress in a region beside the east pins, no macro
   * - B0 strip, 14.472 um
     - taps and fill only in A0, removed by B0

Each band is sized from its own macros and cells, because the average utilization hides a band that overflows.

.. list-table:: Outline at ``LANES`` = 8
   :header-rows: 1

   * - item
     - size
   * - die
     - 276.48 x 201.42 um (1.37:1)
   * - core
     - 272.16 x 197.10 um, 2.16 um inside the die
   * - west band
     - 30.0 um
   * - engine band
     - 56.0 um, two bank channels of 7.02 um
   * - lane band
     - 151.7 um, dispatch channel of 24.3 um
   * - east band
     - 20.0 um
   * - B0 strip
     - 14.472 um
   * - macro halo
     - 1.08 um, and a 6 um channel at each pin edge kept at 40% density during global placement for hold buffers

The core height is set by the pattern table: four 46.8 um macros stand in each column, 190.1 um on the macro grid below. The width then follows from the utilization. Macro origins lie on a 2.16 um grid in y, a multiple of the row height and the M4 pitch, so that every M4 pin is on a track. In x each macro moves by at most eight sites until the nearest M5 track lies 15 to 21 nm outside its pin edge and none crosses a pin. The 128x64 register files have supply bars only 24 nm inside their pins, and a via on a pin breaks spacing to them (1,588 router markers in run 08a). Macros keep R0 or MY, so their pin edges stay vertical on M4. Every north and south pin stays at least 20 um from the east edge, so that the B0 outline keeps them in place.

A0 is laid out for the B0 edge. The lane band and the east band end 14.472 um inside the A0 core, and the strip beyond them, with the sites of the B0 endcaps, is covered by placement blockages that leave out only the taps, so that no standard cell of A0 reaches it and B0 moves no cell to clear it. The blockages stay through routing and are removed before fill. The decision egress is held in a region 12 um wide west of the B0 edge and 10 um above and below the span of the east pins, because its output flops have half the period to the pins (``dec_data[20]`` missed by 7.67 ps at placement in run 08c with the egress 155 um from its pins). The floorplan script finds every object by query and computes all coordinates from the die size and ``LANES``.

Utilization is the standard-cell area (logic, buffers, clock tree and taps, without fill or decap) over the free placement area, which is the core area less each macro's footprint grown by its halo.

Outline
~~~~~~~

The A0 outline is derived from the routed standard-cell area of 14,859 um2 of run 10b, after the clock tree, hold and tie work had brought the placed count from 91,069 to 83,472. With the core height fixed at 197.10 um by the pattern table and a core margin of 2.16 um, the free placement area grows by 197.10 um2 for each micron of core width. 52% needs 28,575 um2 of free area, 4.29 um of core width less than the outline that was frozen with the RTL. On the site grid the core is 5,040 sites (272.160 um) wide, which gives 28,570 um2 of free area and 52.0%.

The B0 outline gives up a full-height east strip that removes one tenth of the free placement area. No macro lies within 34 um of the A0 east edge, so the strip removes 197.10 um2 of free area for each micron of width, and one tenth (2,857 um2) is 14.49 um. On the site grid the strip is 268 sites, 14.472 um, which removes 2,852.4 um2 (9.98%). North, west and south pins keep their places and the east pins move with the edge.

.. list-table::
   :header-rows: 1

   * - outline
     - die (um)
     - die area (um2)
     - core (um)
     - free placement area (um2)
     - utilization
   * - A0
     - 276.480 x 201.420
     - 55,688.602
     - 272.160 x 197.100
     - 28,570
     - 52.0%
   * - B0
     - 262.008 x 201.420
     - 52,773.651
     - 257.688 x 197.100
     - 25,717
     - 57.8%

The outline frozen with the RTL, 280.800 x 201.420 um (56,558.736 um2) for A0 and 265.896 x 201.420 um (53,556.772 um2) for B0, was derived from the routed area of run 08c (15,404 um2), and at the area of run 10b it would leave A0 at 50.5%. The locked limits now give the die-area goal of the derivation above: 55,688 to 55,690 um2 for A0 and 52,773 to 52,775 um2 for B0. The routed layouts that were signed off in them, A0 run 10e and B0 run 11a, stand at 51.8% and 57.5%.

Power and routing
-----------------

Signals use M1 to M7. M1 and M2 carry the standard-cell rails, M5 and M6 the straps, and vertical M7 straps form the block's supply pins. Each 23.4 um period of the M7 bands holds two pairs of straps, 1 um inside each end of the part that is not reserved. One pair a period left 3.07% of static drop at the engine's register files (run 08a), where the M6 straps carried the current up to 12 um to the nearest M7 strap.

The two columns of pattern macros block M1 to M4 over nearly the full core height, so every east-west net of the lane band crosses them on M6. Global routing therefore derates the layers above M4, which hold no cell pins, by 10% only, and M2 to M4 by 20 to 25%. With 25% on every layer, 1,393 tracks overflowed, 988 of them on M6 (run 08a). A third of the M7 tracks, in bands spread across the whole width, is kept free of every block shape for the chip's routes. Static IR drop is held to 3% of the supply on each rail, counting 1.5 mW for each 64x64 or 128x64 macro and 3 mW for each 256x64 or 64x256 macro.

Clock tree and test
-------------------

core_clk has a register tree over about 23,000 flops, with clock gates at each unit, lane and bank, and a macro tree of its own over the 62 macro clock pins at ``LANES`` = 8 (each register file has a read and a write clock). The two trees share only the root buffer's input, so no macro loads a net of the register tree. The macro tree is aimed at a lead of 25% of the mean flop insertion delay, about 85 ps at SS and 55 ps at FF, which covers most of the 50 ps of hold that every macro input needs. Where it leads by more than 9 ps over that aim, a buffer at its head takes it back. Flop skew is held under 60 ps and the macro pins within 60 ps of their aim, at SS and at FF, at the clock-tree stage on wires estimated on M5, where A0 has 46.7 and 40.6 ps. On sign-off's extraction of the routed layouts the same tree spreads the flops by 80.9 and 65.5 ps in A0 and B0, 81.3 and 65.9 ps in B1 and B2 and 81.2 and 65.7 ps in the fast grade, because a dozen long trunk nets that leave the channel between the pattern-table columns are slower once routed (``runs/skew.rst``). The 60 ps is therefore met at the tree stage only, and the routed timing, which sign-off checks at every corner, includes the routed spread. fabric_clk is a small separate tree. The block is implemented flat, as one level, so its timing needs no flat analysis across a hierarchy. Every flop is scanned except the synchronizer stages and the reset synchronizers. 32 chains of at most 1,000 flops are stitched by location after the first global placement, and stitched again by clock leaf once the tree stands, so that a shift step sees skew only where its chain moves on to the next leaf. No chain mixes the two clocks. Clock gates take ``scan_en`` on their test enable.

Timing budget
-------------

At SS the 952 ps period less 30 ps of uncertainty, about 45 ps of derate, 80 ps of clock-to-output and 30 ps of setup leaves about 750 ps of logic. The pivot loop, the lanes' adder trees and the broadcast nets are the paths to watch. The broadcast to the lanes is a pipelined register tree, so no net spans more than a quarter of the die in one cycle. SRAM outputs (218 ps at TT, derated by 10% as a typical-only view) reach a flop in the same cycle, the pattern table's after its eight-way select.

Revision B1
-----------

B1 is the stepping of B0 that clears the decision outputs with the core reset and seeds spare cells. It keeps B0's outline, pins and limits, and is made as a base-layer ECO on the routed B0 database, so A0 and B0 are rebuilt unchanged by the same make.

The decision registers (``dec_data``, ``dec_metric_q``, ``dec_tag``, ``dec_status``, 90 flops) take a synchronous clear from ``u_reset.core_rst``, which is the reset that every other core register takes, so they clear at the third edge of ``core_clk`` after assertion. They sit behind ``u_decision_gate``, whose enable carries ``dec_ready``, the latest input of the block. The reset therefore reaches the gate through its test enable (``scan_en | rst``), not through its enable, so that the ``dec_ready`` path gains no gate. ``dec_code`` loads during reset as well. ``dec_valid_q`` is cleared at the same edge, so the busy bits never read the reloaded code. The change is a patch on a copy of the frozen sources, and ``eco/points.txt`` names the 91 pins whose fan-in it changes: the 90 D pins and the gate's SE pin.

.. list-table:: ECO steps
   :header-rows: 1

   * - step
     - what is done
   * - synthesis
     - the patched sources with A0's settings and script
   * - cone copy
     - the fan-in cones of the 91 pins in the new netlist, cut at registers and ports, are created in the B0 database, each source joined to the nearest B0 net that carries it through buffers only. Registers are paired by name without the cell-kind suffix, and each B0 flop keeps its instance, place, clock, scan pins and chain position, with only D reconnected
   * - sweep
     - B0 gates left without loads by the reconnection, followed back from the old nets
   * - spares
     - the modules below, with their inputs on the module's tie-low cell and outputs open
   * - placement
     - fill removed, new cells legalized with every B0 cell locked
   * - routing
     - only nets whose pins changed lose their wires and are routed again
   * - repair
     - A0's routed repair on sign-off's extraction at each corner, by buffering, sizing and Vt swaps
   * - final
     - fill, checks, netlist, chain trace and GDS as in B0

A later fix in metal only needs spare cells already in the base layers. They are about 0.5% of the placed cells, 413 at B0's 82,699, and come in modules of nine cells: a tie-low cell, one scan flop (SDFHx1) and seven gates (two NAND2x1, two NOR2x1, INVx2, AOI21x1 and OAI21x1), which cover an inverter, a gated enable, a mux and a small decode. That gives 46 modules. They stand on a regular grid of 26 um in x and 20 um in y, every second row offset by half a pitch, 6 um inside the die, and a grid point inside a macro footprint grown by 3 um is dropped. On the B0 die that leaves 32 grid modules. Control logic is where late fixes land, so each of its 12 blocks (egress, ingress, rank, generator store, the two sides of the crossing, reset, engine, recovery, re-encoder, selector and pattern reader) gets one more module at the centre of its own cells. The 44 modules hold 396 cells (0.48%). Spare gates are dont_touch, so that repair never sizes or removes them. The spare flops are not, because a dont_touch flop stops the clock tree tool. Their clock, D, SE and SI are tied low, so they are on no chain and on no clock net, and the chain trace counts them apart. Each module's place, cells and instance names are in the integration notes.

With 217 cone cells in, 174 gates swept and the spares, B1 places 83,139 standard cells, and its utilization stays within the 58% of the B0 outline.

Fast grade of B1
----------------

The fast grade is B1 with ``core_clk`` at 870 ps (1.15 GHz) in the func mode, for carriers whose control channel needs a shorter decoding latency. Logic, outline, pins, macros, supply grid, M7 bands, scan chains, spare modules, clock tree and the port budgets in picoseconds are B1's. It is made as a timing ECO on the routed B1 database by Vt swaps, sizing and buffering alone, so A0, B0 and B1 are rebuilt unchanged by the same make. The module keeps the name ``weevil``, and a chip uses one grade for all four instances.

The constraints are B1's with the core period replaced wherever B1 uses it: the clock, the one-period bound of each clock-domain crossing and of the ``core_rst_n`` assertion, and the inside share of the ``fabric_rst_n`` bound (1,125 + 870 ps). They are written by ``scripts/fast_sources.py`` into ``sdc_b1_fast/``, which also writes ``design_b1_fast.json``, B1's design file with the core period at 0.870 ns. The SRAMs make the same accesses per cycle, so the IR analysis counts their power scaled by 952/870 (1.65 mW for a 64x64 or 128x64 macro, 3.29 mW for a 256x64 or 64x256 macro).

At SS the 870 ps period less 30 ps of uncertainty, about 45 ps of derate, 80 ps of clock-to-output and 30 ps of setup leaves about 685 ps of logic, 65 ps less than at 952 ps. The ports keep their budgets in picoseconds, so the inside share shrinks by 82 ps on each core port: 490 ps on the LLR stream and 395 ps on the decision stream. The routed B1 layout, timed at 870 ps on sign-off's extraction, misses setup at 527 endpoints by up to 68.4 ps: 250 in the pattern reader's entry registers, 114 in the engine and its recovery, 88 in the lanes' adder trees, 39 in the selector and 35 in the egress. Of the 1,519 cells on their worst paths 14% are RVT, 41% LVT and 45% SLVT, against 84% RVT over the whole layout. The worst path is a lane's adder tree, twelve FAx1 stages with an INVx1 driving 13.6 fF at 151 ps of slew, so Vt swaps alone do not reach it and sizing must follow. The port and macro paths keep their slack: ``dec_valid`` out +28.4 ps, the decision gate's enable from ``dec_ready`` +29.9 ps and the worst macro write-data input +15.3 ps, all at SS.

.. list-table:: ECO steps of the fast grade
   :header-rows: 1

   * - step
     - what is done
   * - start
     - the routed B1 database before fill, extracted by sign-off's extractor
   * - held cells
     - every cell that drives a clock net and every clock net dont_touch, every ``spare_*`` cell dont_touch and locked
   * - Vt swaps
     - every cell on the worst path of each endpoint under the 5 ps setup margin, its capturing register included, from RVT to LVT, then from LVT to SLVT on the paths that still miss, up to 30% SLVT
   * - sizing, buffering
     - setup repair by sizing, then by buffering, with the logic, pins and registers held
   * - hold
     - buffering at SS and FF with A0's 5 ps margin, in the layout constraints, which time the scan hops with ``scan_en`` free
   * - placement
     - added and resized cells legalized, every other cell locked, at most 20% of the standard cells moved
   * - routing
     - nets whose pins changed or moved lose their wires and are routed again, then extraction
   * - rounds
     - a second round of the same steps on the new extraction, for whatever the first left under the margins
   * - final
     - fill, checks, netlist, chain trace and GDS as in B0, then the hand-off views at 870 ps

The setup repair's own Vt pass was not used. It works the single worst path and stops when that path cannot gain, while the eight lanes' adder trees fail alike, and on the first trial it swapped 97 cells while 573 endpoints failed in its own count. Registers take Vt swaps but are not sized, so no clock pin moves and no clock net is routed again. Swapping a register shortens its clock-to-output into the next register's scan input, which is timed in the shift mode, so hold is repaired with the scan hops timed and the comparison with B1 lists the shift-mode hold of every swapped register.

Revision B2
-----------

B2 is the next stepping of B1 at 1.05 GHz in the same outline, made as a metal-only ECO on the routed B1 database. Every B1 cell keeps its master, place and orientation, fill, taps, ties and macros included, so B1's base-layer masks serve B2 and only metal and via masks are made again. A0, B0, B1 and the fast grade are rebuilt unchanged by the same make, and the fast grade keeps B1's function.

In B2 a read of ``SKIPS`` restarts the count in the core cycle in which it executes, as a write does, and the restart keeps that cycle's skips. Bits 15:8 of ``ID`` read the metal revision, 1 in B2. The change is a patch on B1's patched sources, ``eco/b2_rtl.patch``: the clear of ``skips`` loses ``request_write``, bits 4:0 load ``skip_count`` when the clear fires, and bit 8 of the identity is set. Synthesis cannot aim at existing cells, so the doubly patched sources are synthesized with A0's settings only as the reference of the equivalence checks, and the B2 netlist is B1's with an ordered list of connection edits.

.. list-table:: Gates of the B2 patch
   :header-rows: 1

   * - function
     - gates
     - B1 nets used
   * - register access in the execute cycle
     - NAND2, NOR2 with one input on the tie
     - ``in_registers`` and ``execute`` (``_037214_``, ``_037642_``)
   * - new clear of bits 31:0
     - AOI21 and INVx2, driving B1's clear net ``_061271_``, whose inverter drives the inverted clear as before
     - ``is_skips`` (``_037746_``), and B1's clear gate ``_109345_``, which keeps its inputs and now drives the AOI21 alone
   * - restart outside reset, and its inverse
     - NAND2, NOR2, INVx2
     - ``u_reset.core_rst`` on a low branch of its tree (``net12073``)
   * - bits 0, 2, 3 and 4
     - per bit a NOR2 as inverter of the B1 gate's output and an OAI21 that adds the restart's term
     - the inverted ``skip_count`` bit
   * - bit 1
     - AOI21 and INVx2
     - ``skip_count[1]`` in true polarity (``_042611_``)
   * - ``ID`` bit 8
     - NOR2 and a NOR2 as inverter, setting bit 8 on B1's identity load term
     - ``_046575_`` and the B1 gate of bit 8 (``_046574_``)

That is 19 spare gates from six modules. The patch is written in ``eco/b2_patch.txt`` as gates, pin moves and the B1 nets that each gate reaches, and ``flow/weevil_b2/plan.py`` turns it into the ordered edit list ``eco/b2_edits.txt`` (103 edits), choosing each gate's spare by the Manhattan distance from the module to the nearest pin of every net that the gate reaches. The gates of one counter bit come from one module. The counter's flops sit near x 110 to 115 um and y 92 to 102 um, and the modules within 35 um of them (``spare_7``, ``spare_12``, ``spare_15``, ``spare_38`` and ``spare_40``) give the counter's gates, ``spare_37`` beside the AHB logic the ID term.

The saturation of the count comes from the carry out of the 32-bit adder and reaches every bit's B1 gate last, so the two gates that B2 adds behind that gate lie on the counter's longest path. The first choice of spares, gate by gate, put the two gates of bits 1 and 3 in different modules and sent the path 80 to 105 um out of its way, and bit 3 missed setup at SS by 23.6 ps (run 14a). With both gates of a bit in one module, and bits 3 and 1 in ``spare_7``, 16 um from the flops, the counter bits keep 46 ps or more at SS.

.. list-table:: ECO steps of B2
   :header-rows: 1

   * - step
     - what is done
   * - start
     - the routed B1 database of the last B1 stage, fill and all
   * - edits
     - the connection edits of the list, each spare input leaving its module's tie; the stage stops on any line that is not a connect or disconnect, on a cell that B1 lacks and on a new net without the ``b2_`` prefix, then checks that every B1 cell keeps its master, place and orientation and that no input floats
   * - nets
     - a net that loses a pin, a new net and a net whose wires all lie on M1 to M4 is routed again. A net with B1 wires above M4 may only gain a pin and keeps its wires (``_000752_`` and ``_042611_``, the two ``skip_count`` nets that cross to the counter on M5); a net that loses a pin with wires above M4 stops the stage
   * - routing
     - in a scratch copy, every other net, the clock nets included, is held as fixed special wiring, and only the changed nets are routed, on M2 to M4 with their pins on M1. A kept net's new pins reach it by a branch, routed to the net's own M2 to M4 wire nearest to them
   * - splice
     - the changed nets' wiring is copied into the patched layout, a branch joining its net's B1 wires, and the layout is checked for opens, dead ends and rings by metal alone
   * - timing
     - sign-off's extraction and timing in both modes at SS, TT and FF with B1's margins; a miss is mended by another choice of spares, a spare inverter pair or the changed nets' routing, never by a new or changed cell
   * - finish
     - B0's final stage without new fill, GDS, every own check against B1, and the hand-off views of B2

Holding every other net as fixed wiring keeps the router off B1's wires: in B1 the router moved wires of 287 nets whose pins did not change, a clock net among them (run 12a). The changed nets stayed on M1 to M4, so the top layer was never raised, and the masks that B2 needs are M1 to M4 and V1 to V3. The sign-off's frozen table holds every layer from V4 up to M7 to B1's shapes.

Revision B3
-----------

B3 is the next stepping of B2 at 1.05 GHz in the same outline, made as a functional ECO on the routed B2 database in the way B1 was made on B0's: new cells are placed in free sites with every B2 cell locked, and only the nets whose pins change are given to the router. It mends two faults of the fabric side of the crossing, ``weevil_ahb``, which every earlier revision has.

A last-part write loaded its data into the staging register when its crossing started, before the core checked the write rules and before a core reset could abort it, and nothing undid that on ERROR. A generator word's last part lands in staging part 1, which pattern words share, so a refused generator write changed a later pattern word. Part 7 is only ever a last part, so its 32 flops and clock gate serve in B3 as the register that holds the last part for the crossing (``last_data``, loaded when any write starts to cross), and the staging register keeps parts 0 to 6. A generator word's last part enters staging part 1 only at the answer of a write that completes with OKAY, while the master still holds the data of the extended data phase. The core takes a generator word as the held last part and staging part 0, and a pattern word as the held last part and staging parts 0 to 6, so the last part reaches the core in part 7's place for every kind of write and no multiplexer is added on the crossing.

The fabric copy of the core reset, from the reset synchronizer ``u_reset.u_core_rst_fabric``, rises at the moment ``core_rst_n`` falls and went straight into the next state of ``xreq``, ``core_pending``, ``ahb_hreadyout``, ``ahb_hresp`` and the enable of the last part's gate, each by a path of its own. At one fabric edge some of these flops could take it and others not, and a transfer could then hold ``ahb_hreadyout`` low until the fabric reset. In B3 the synchronizer's output feeds only a two-flop synchronizer, ``u_reset.u_core_rst_fabric_sync``, whose output is the core reset for every fabric flop. The slave acts on the assertion two fabric edges later than before and takes core-domain transfers from the fifth fabric edge after release instead of the third. The 10 ns minimum length of ``core_rst_n`` still holds: the fabric side drops its request within four fabric edges (10 ns) of the assertion, and the core, which leaves reset at the fifth core edge after release and samples the request through two stages, needs it low two core edges before that, which asks for 8.1 ns, or 9.1 ns with a core cycle for its synchronizer to settle.

The change is a patch on B2's patched sources, ``eco/b3_rtl.patch``, and a patch on the constraints, ``eco/b3_sdc.patch``, which make applies to copies under ``build/weevil_b3/src``. The held last part joins the request data that the core's capture gate takes, and the error of the answer, which now also closes the staging gates, is bounded into their enables as into the response registers. The B3 sources are synthesized with A0's settings, and the patch on the routed B2 database is planned from that netlist (``flow/weevil_b3/plan.py``):

.. list-table:: ECO steps of B3
   :header-rows: 1

   * - step
     - what is done
   * - renames
     - the 32 flops and the clock gate of staging part 7 take their B3 names, ``u_ahb.last_data`` and ``u_ahb.u_last_gate``, in place
   * - changed pins
     - every register and clock-gate input that the fabric copy of the core reset reached through logic in B2 (62: the D pins of ``xreq``, ``core_pending``, ``stage_write``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``xreq_write``, ``xreq_address`` and the two interrupt write strobes, and the staging gates' enables), the enables of the staging and last-part gates, and the D pins of ``u_front.u_genstore.ram_wdata[63:32]``
   * - cones
     - the fan-in cones of the changed pins copied from the B3 netlist, cut at kept registers, macros and ports, and joined to the nearest B2 net that carries each source through buffers; the two synchronizer flops on the clock net of the reset synchronizer's flops
   * - patch
     - the B2 gates that the reconnection leaves without loads are removed, the new cells legalized with every B2 cell locked, and the stage stops if a B2 cell moves or a clock net gains any pin but a new register's clock
   * - routing
     - B1's route stage: only the nets whose pins changed lose their wires and are routed again
   * - repair
     - A0's repair on sign-off's extraction at each corner with a margin of 5 ps, by sizing and buffering of the new cells
   * - finish
     - B0's final stage with fill, GDS, the comparison with B2, the check that the fabric copy of the core reset reaches only the synchronizer's first stage, the proof against the B3 sources and the gate-level runs

Two gates of ``spare_37`` that B2 took for bit 8 of the read data go with the old cone of that bit, since ``ahb_hrdata`` is among the changed pins. The other spare modules stay as B2 left them.
