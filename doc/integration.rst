Weevil-OSD integration
======================

Weevil-OSD is a flat hard block, ``weevil``, that decodes frames of soft bits of short polar and PAC codes by ordered-statistics decoding. A frame enters on the LLR stream at the west edge and leaves as one decision beat at the east edge, in the order in which the frames arrived. Software loads the generator matrices and the test-pattern list through an AHB-Lite slave at the north edge, and the scan chains use the south edge. The block contains 37 SRAM macros at ``LANES`` = 8 and uses the layers M1 to M7. The stream formats, the register map and the protocols are specified in the Weevil-OSD interface document, and the floorplan and clocking in the Weevil-OSD plan.

The two revisions have the same logic. A0 is laid out in the full outline. B0 is A0 with a full-height strip cut off its east edge, and it differs from A0 only in the outline, the east pins and the contents of the strip.

The figures below are those of the routed layouts that were signed off, A0 run 10e and B0 run 11a, from the whole sign-off of release 1.0 (SIGNOFF PASS for both revisions at commit 4efe797, and the release bars passed at the release commit 84a66b1).

Ports
-----

The outputs leave from flops, and ``llr_ready`` and ``dec_valid`` are also gated low while ``core_rst_n`` is asserted. The inputs ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock`` and ``ahb_htrans[0]`` are not read, and ``dec_metric[15:14]`` are always zero. ``scan_en`` must be held low in the functional mode.

.. list-table::
   :header-rows: 1

   * - group
     - inputs
     - outputs
     - pins
     - edge
     - clock
   * - LLR stream
     - ``llr_valid``, ``llr_data[63:0]``, ``llr_last``
     - ``llr_ready``
     - 67
     - west
     - ``core_clk``
   * - decision stream
     - ``dec_ready``
     - ``dec_valid``, ``dec_data[63:0]``, ``dec_metric[15:0]``, ``dec_tag[7:0]``, ``dec_status[3:0]``
     - 94
     - east
     - ``core_clk``
   * - AHB-Lite slave
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hmastlock``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - 98
     - north
     - ``fabric_clk``
   * - interrupt
     -
     - ``irq``, level
     - 1
     - north
     - ``fabric_clk``
   * - clocks
     - ``core_clk``, ``fabric_clk``
     -
     - 2
     - north
     -
   * - core reset
     - ``core_rst_n``
     -
     - 1
     - north
     - asynchronous
   * - fabric reset
     - ``fabric_rst_n``
     -
     - 1
     - north
     - ``fabric_clk``
   * - scan
     - ``scan_en``, ``scan_in[31:0]``
     - ``scan_out[31:0]``
     - 65
     - south
     - the clock of each chain
   * - supply
     - ``VDD``, ``VSS``
     -
     - M7 straps
     - top
     -

Outline and pins
----------------

The origin is at the south-west corner of the die in both revisions.

.. list-table::
   :header-rows: 1

   * - revision
     - die (um)
     - die area (um2)
     - core, x by y (um)
   * - A0
     - 276.480 x 201.420
     - 55,688.602
     - 2.160 to 274.320 by 2.160 to 199.260
   * - B0
     - 262.008 x 201.420
     - 52,773.651
     - 2.160 to 259.848 by 2.160 to 199.260

Every signal pin is 24 nm wide and 84 nm deep and is placed on the die boundary. Coordinates are pin centres, measured on the routed layout of run 10e. The west, north and south pins have the same places in A0 and B0. The east pins are at x = 276.438 um in A0 and x = 261.966 um in B0, with the same y and order. The easternmost south pin (``scan_out[31]``) lies 23.748 um inside the A0 east edge and 9.276 um inside the B0 edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - pitch (um)
     - order from the south or west end
   * - west
     - M4
     - 67
     - y = 176.940 to 197.244
     - 0.308 on average (0.288 or 0.336 on the track grid)
     - ``llr_data[63]`` down to ``llr_data[0]``, ``llr_last``, ``llr_ready``, ``llr_valid``
   * - north
     - M5
     - 103
     - x = 102.588 to 157.692
     - 0.540 on average (0.528 or 0.576)
     - ``ahb_hsel``, ``ahb_haddr[0]`` to ``[15]``, ``ahb_htrans[0]`` and ``[1]``, ``ahb_hwrite``, ``ahb_hsize[0]`` to ``[2]``, ``ahb_hburst[0]`` to ``[2]``, ``ahb_hprot[0]`` to ``[3]``, ``ahb_hmastlock``, ``ahb_hwdata[0]`` to ``[31]``, ``ahb_hready``, ``fabric_rst_n``, ``fabric_clk``, ``core_clk`` (x = 138.252), ``core_rst_n``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]`` to ``[31]``, ``irq``
   * - east
     - M4
     - 94
     - y = 50.508 to 150.924
     - 1.080 on average (1.056 or 1.104)
     - ``dec_status[3]`` down to ``[0]``, ``dec_tag[7]`` down to ``[0]``, ``dec_metric[15]`` down to ``[0]``, ``dec_data[63]`` down to ``[0]``, ``dec_ready``, ``dec_valid``
   * - south
     - M5
     - 65
     - x = 5.868 to 252.732
     - 7.946 on average between chains (7.920 or 7.968), 0.528 or 0.576 within a chain's pair
     - ``scan_in[0]``, ``scan_out[0]``, and so on to ``scan_out[15]``, then ``scan_en`` (x = 129.324), then ``scan_in[16]``, ``scan_out[16]`` and so on to ``scan_out[31]``

Every pin with its coordinates is listed in ``flow/weevil/pin_order.txt``, and the pin-order check holds each layout of either revision to it.

Chip routes and supply
----------------------

The block has no shape above M7, so every higher layer is free for the chip. On M7, twelve vertical bands over the full die height are kept free of block shapes for the chip's routes. Each band is 130 tracks (8.32 um) wide, and the bands repeat every 23.04 um, so they hold 36.1% of the M7 tracks of A0 and 38.1% of those of B0. All twelve lie inside both outlines and have the same places in A0 and B0.

.. list-table:: M7 bands kept for the chip
   :header-rows: 1

   * - band
     - x (um)
   * - 0
     - 0 to 8.304
   * - 1
     - 23.024 to 31.344
   * - 2
     - 46.064 to 54.384
   * - 3
     - 69.104 to 77.424
   * - 4
     - 92.144 to 100.464
   * - 5
     - 115.184 to 123.504
   * - 6
     - 138.224 to 146.544
   * - 7
     - 161.264 to 169.584
   * - 8
     - 184.304 to 192.624
   * - 9
     - 207.344 to 215.664
   * - 10
     - 230.384 to 238.704
   * - 11
     - 253.424 to 261.744

The supply pins ``VDD`` and ``VSS`` are vertical M7 straps between the bands, with two pairs of straps in every band period. A strap is 0.544 um wide and runs from y = 2.151 to 199.269 um, and the two straps of a pair are 0.544 um apart, with ``VSS`` to the west. The VDD strap of the last A0 pair would cross the core edge, so it is left out.

.. list-table:: M7 supply straps, x of the west edge, for band period p
   :header-rows: 1

   * - strap
     - x (um)
     - p in A0
     - p in B0
   * - ``VSS``, first pair
     - 9.032 + 23.04p
     - 0 to 11
     - 0 to 10
   * - ``VDD``, first pair
     - 10.120 + 23.04p
     - 0 to 11
     - 0 to 10
   * - ``VSS``, second pair
     - 20.136 + 23.04p
     - 0 to 11
     - 0 to 10
   * - ``VDD``, second pair
     - 21.224 + 23.04p
     - 0 to 10
     - 0 to 10
   * - total
     -
     - 24 ``VSS``, 23 ``VDD``
     - 22 ``VSS``, 22 ``VDD``

Static IR drop is held to 3% of the supply on each rail. The analysis counts 1.5 mW for each 64x64 or 128x64 macro and 3 mW for each 256x64 or 64x256 macro. The sign-off of A0 run 10e, fed over the M7 supply pins, gives 1.62% (11.3 mV) on VDD and 1.60% (11.2 mV) on VSS, both worst at the bank macros by the north edge. B0 (run 11a) gives the same figures.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 0.952 ns (1.05 GHz)
     - the datapath, every SRAM and the core side of the crossing
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - the AHB-Lite slave, the fabric-side registers, the interrupt and the fabric side of the crossing

The two clocks are asynchronous to each other. Every signal between them crosses inside the block through a handshake with two-flop synchronizers, so the chip declares the two clocks asynchronous and needs no timing between them. In the shift mode both clocks run at 10 ns with ``scan_en`` high and both resets released.

``core_rst_n`` is asserted asynchronously and can be released at any time, without relation to either clock. ``fabric_rst_n`` follows the rule for HRESETn, so it is asserted and released in step with ``fabric_clk`` and is timed as a fabric input. Neither reset depends on the other, and they can be released in either order. Both clocks must run while a reset is asserted, because every flop outside the reset synchronizers is reset synchronously and the minimum lengths count clock edges. Outside a reset, ``fabric_clk`` may stop between AHB transfers. Decoding goes on, and events wait until the clock runs again.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - asserted for at least
   * - ``core_rst_n``
     - 10 ns (4 fabric cycles)
   * - ``fabric_rst_n``
     - 2 fabric cycles (low at two rising edges)
   * - both together
     - the longer of the two

After the release of ``core_rst_n``, ``llr_ready`` rises at the fifth rising edge of ``core_clk``, and AHB transfers to the core domain are taken from the fifth rising edge of ``fabric_clk`` in B3 and from the third in the earlier revisions. Earlier transfers to the core domain get ERROR. After the release of ``fabric_rst_n``, a transfer in the first fabric cycle is taken. The generator store and the pattern table keep their contents through both resets, but the core reset clears every ``CODE_CFG``, so software enables its codes again after each core reset.

Programming
-----------

Every access is a 32-bit word at an aligned address. Accesses to the memories and to the core-domain registers cross into ``core_clk`` and take about six fabric cycles of wait states. A sequence from reset is as follows.

1. Read ``ID`` (0x8000), which gives ``LANES`` in its low byte.
2. With every code disabled and no frame busy, as after a core reset, load the pattern table. Word w takes its parts 0 to 7 in order at 0x4000 + 32w + 4p, and the write of part 7 writes the word. The last word of the list has its end-of-list bit set.
3. For each code c, load its generator columns. Column j is word 128c + j at 0x0000 + 8(128c + j), written as part 0 and then part 1.
4. Write ``CODE_CFG`` of each code (0x8020 + 4c) with its length n, its dimension k and the enable bit.
5. Set the wanted events in ``IRQ_ENABLE`` (0x8014).
6. Send frames on the LLR stream, each a header beat with its tag and code number followed by n/8 LLR beats, with ``llr_last`` on the last. Take each decision on the decision stream, where decisions leave in the order of their headers.
7. ``irq`` is high while an enabled event is pending. Software reads ``IRQ_STATUS`` (0x8010) and writes ones to clear the bits that it has handled. ``STATUS`` (0x8004) shows the codes with frames in flight, and ``SKIPS`` (0x8008) counts skipped pattern entries.
8. To reload code c, write its ``CODE_CFG`` with the same length and dimension and enable 0, read ``STATUS`` until busy bit c is clear, and repeat steps 3 and 4. The pattern table is reloaded only with every code disabled and ``STATUS`` bit 8 clear. A write that comes too early gets ERROR and changes nothing.

Power
-----

The sign-off of A0 run 10e computed the power of the routed layout at TT with the activity of the testbench's sustained workload. The macros take 92% of it. Their figure comes from the typical-only SRAM models, so it and the total are estimates. B0 (run 11a) gives the same figures, since it adds one hold buffer.

.. list-table:: Power at the sustained workload, run 10e
   :header-rows: 1

   * - part
     - power (mW)
   * - SRAM macros, estimate
     - 253.9
   * - clock tree
     - 7.7
   * - registers
     - 8.3
   * - combinational logic
     - 6.0
   * - total, estimate
     - 275.8

The total splits into 187.7 mW internal, 9.7 mW switching and 4.9 mW leakage in the standard cells and the macros' own share. The activity comes from a simulation without cell delays, so glitch power is not counted.

Boundary timing
---------------

Each port budget is the part of the period that is used outside the block. The budgets count from the mean arrival of the port's clock at the block's registers once the tree is built, not from the clock pin. An input with a budget of 380 ps must therefore be valid at its pin 380 ps after the clock edge as the block's registers see it, and every minimum delay is 0, so the chip must not change an input before that edge. The budgets are the same in A0 and B0.

.. list-table:: Port budgets
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, at most
     - output delay, at most
   * - LLR stream
     - ``llr_valid``, ``llr_data``, ``llr_last``, ``llr_ready``
     - ``core_clk``
     - 380 ps (40%)
     - 380 ps (40%)
   * - decision stream
     - ``dec_ready``, ``dec_valid``, ``dec_data``, ``dec_metric``, ``dec_tag``, ``dec_status``
     - ``core_clk``
     - 475 ps (50%)
     - 475 ps (50%)
   * - AHB-Lite and interrupt
     - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1,125 ps (45%)
     - 1,125 ps (45%)
   * - fabric reset
     - ``fabric_rst_n``
     - ``fabric_clk``
     - 1,125 ps (45%)
     -
   * - scan, functional mode
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period
     - 40% of the period
   * - every port, shift mode
     -
     - both, at 10 ns
     - 2,000 ps (20%)
     - 2,000 ps (20%)

``core_rst_n`` has no clock. Its path from the pin to the two reset synchronizers is held to 952 ps, and hold is not checked on it. Sign-off drives each input from a BUFx4_ASAP7_75t_L and loads each output with 10 fF. It checks setup and hold at SS (0.63 V, 100 C), TT and FF, with a setup uncertainty of 30 ps on ``core_clk`` and 75 ps on ``fabric_clk`` and a hold uncertainty of 8 ps.

The hand-off views take the mean flop insertion delay of the routed layout as the clock latency of the block, so at the chip a budget counts from the clock pin's edge delayed by this amount. Runs 10c, 10d and 10e give the same figures. The views are written without a driving cell on the inputs, so the chip's own drivers are counted only once, at the chip.

.. list-table:: Mean flop insertion delay, run 10e
   :header-rows: 1

   * - clock
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - 335.9
     - 210.0
   * - ``fabric_clk``
     - 122.5
     - 70.9

The sign-off of A0 run 10e gives the routed slack below, in the func mode. The shift mode has the same hold, and setup of +569.9 ps at SS.

.. list-table:: Routed slack, run 10e
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +13.6
     - +16.5
   * - TT
     - +208.5
     - +10.6
   * - FF
     - +259.4
     - +5.2

The worst hold at FF, +5.2 ps, is at a scan input in the rank unit. Hold at the ports is at least +10.6 ps (``ahb_hwdata`` at TT). Timing of the block inside a flat chip netlist can read hold a few picoseconds worse than the block alone, so the chip should time the block from its own views or its SPEF at each corner.

Revision B0
-----------

B0 gives up the east strip of 14.472 um (268 sites), which removes one tenth of the free placement area of A0. Its outline, east pins, supply straps and M7 bands are given above. The taps, endcaps and straps of the strip go with it.

Nothing else changes. The logic is frozen, and the B0 netlist must be equivalent to A0, with changes limited to buffering, sizing and Vt swaps. At most 20% of the standard cells may move, and a moved flop keeps its place in its scan chain. A0 was laid out for the B0 edge, with placement blockages that keep every standard cell out of the strip and the B0 endcap sites through routing, and no standard cell of run 10e reaches them. B0 run 11a, cut from run 10e, moves no standard cell and adds one hold buffer. Its sign-off gives the timing below. Power and IR drop are as in A0.

.. list-table:: Routed slack of B0, run 11a
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +13.6
     - +19.4
   * - TT
     - +211.2
     - +10.6
   * - FF
     - +261.6
     - +5.2

Revision B1
-----------

B1 is a stepping of B0 in the same outline, with the same pins, supply straps, M7 bands, clocks, resets and port budgets. It differs from B0 in two ways.

- ``dec_data``, ``dec_metric``, ``dec_tag`` and ``dec_status`` read exactly 0 from the third rising edge of ``core_clk`` after ``core_rst_n`` is asserted until the first decision after release (the interface document, Resets). A consumer that registers them without ``dec_valid`` and a four-state simulation of the chip see 0 after reset instead of X. ``dec_valid``, ``llr_ready`` and every other output are as in B0, and ``fabric_rst_n`` does not touch the decision outputs.
- 44 spare modules of nine cells each are in the base layers for a later fix in metal only. Each has a tie-low cell (``spare_N_tie``), a scan flop ``spare_N_0`` (SDFHx1, with CLK, D, SE and SI on the tie net, on no chain and no clock net) and seven gates ``spare_N_1`` to ``spare_N_7`` (NAND2x1, NAND2x1, NOR2x1, NOR2x1, INVx2, AOI21x1, OAI21x1), whose inputs are on the tie net and whose outputs are open. A fix takes a gate's inputs off the tie net and routes its output. The spare flop is clocked by joining its CLK to a leaf net of the clock tree, and a flop that is used must then be stitched into a chain or listed as unscanned.

B1 run 12a, an ECO on B0 run 11a, moves no B0 cell. Its sign-off gives the timing below, and its power (275.8 mW at TT, an estimate) and IR drop (1.62%) are those of A0 to the figures given. The hand-off views of B1 are built as those of A0 and B0 (``make handoff LEVEL=weevil_b1``), and the FF clock-to-output of ``dec_valid`` in its model lies within 0.61 ps of the block's own timing (``make check-handoff``).

.. list-table:: Routed slack of B1, run 12a
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
   * - SS
     - +13.6
     - +19.7
   * - TT
     - +209.5
     - +10.6
   * - FF
     - +260.8
     - +5.2

The modules stand on a grid of 26 by 20 um over the standard-cell area, with one more at the centre of each block of control logic. Places are the span of the module's cells in um from the die origin.

.. include:: spare_map.rst

Fast grade of B1
----------------

The fast grade is B1 with ``core_clk`` at 870 ps (1.15 GHz). Its ports, pins, outline, supply straps, M7 bands, resets, behaviour, scan chains and spare modules are B1's, and so are the port budgets in picoseconds (the table above). Only the time inside the block shrinks, by 82 ps on each core port. ``fabric_clk`` stays at 2,500 ps and the shift mode at 10 ns. The module keeps the name ``weevil``, so a chip uses one grade for all four instances, and the two grades' GDS, netlists and views must not be mixed in one chip.

The grade has hand-off views of its own, built as those of B1 (``make handoff LEVEL=weevil_b1_fast`` into ``build/handoff/weevil_b1_fast/``): netlist, SPEF at each corner, Liberty at SS, TT and FF, each written in a session of its own, constraints by mode with ``core_clk`` at 870 ps, GDS and LEF. ``make check-handoff LEVEL=weevil_b1_fast`` reads them back, finds both clocks at their periods in every mode and corner, and the FF clock-to-output of ``dec_valid`` in the model within 0.62 ps of the block's own timing.

The grade differs from B1 in cells only: 954 cells swapped to a faster Vt (543 of them scan flops), 85 resized, 281 buffers and inverters added, 29 moved and 703 nets routed again, all on data paths (runs/13_fast.rst). The clock tree is B1's cell for cell, so the mean flop insertion delay that the views take as the block's clock latency is within a picosecond of B1's. Leakage and switching grow with the swaps, and the power and IR drop of the sign-off are given below.

Revision B2
-----------

B2 is B1 with two register changes: a read of ``SKIPS`` restarts the count as a write does, keeping the skips of its own cycle, and bits 15:8 of ``ID`` read the metal revision, 1 (see the interface document, Registers). Ports, pins, outline, supply straps, M7 bands, resets, port budgets, clocks at 952 and 2,500 ps, scan chains and timing views are B1's, and the module keeps the name ``weevil``. Software tells B2 from B1 by ``ID``. A chip that takes B2 takes it for all four instances, and B1's and B2's GDS, netlists and views must not be mixed in one chip.

B2 is a metal-only ECO: every cell of B1 stands in its place with its master and orientation, fill included, so B1's base-layer masks serve B2. The masks that differ, from a layer-by-layer comparison of B1's and B2's GDS (``runs/b2_comparison.rst``), are these, and they are the set that B2 needs:

.. list-table:: Masks of B2
   :header-rows: 1

   * - layers
     - B2
   * - base layers (active, gate, contacts and every layer below M1)
     - B1's
   * - M1, V1, M2, V2, M3, V3, M4
     - new
   * - V4, M5, V5, M6, V6, M7
     - B1's

B2 has hand-off views of its own, built as those of B1 (``make handoff LEVEL=weevil_b2`` into ``build/handoff/weevil_b2/``): netlist, SPEF at each corner, Liberty at SS, TT and FF, each written in a session of its own, constraints by mode, GDS and LEF. ``make check-handoff LEVEL=weevil_b2`` reads them back, finds both clocks at their periods in every mode and corner, and the FF clock-to-output of ``dec_valid`` in the model within 0.61 ps of the block's own timing. The abstract has B1's 331 pins and obstructions, listed in another order (run 14b), since no pin, obstruction or M7 band moved. The 19 spare gates that B2 took are marked in the spare map above, and 289 spare gates are left for later fixes.

Revision B3
-----------

B3 is B2 with two mends in the AHB-Lite slave's crossing (see the interface document, Memories and Resets). A last-part write that gets ERROR leaves the staging register as it was, and the fabric side takes the core reset through a two-flop synchronizer, so a transfer that is crossing when ``core_rst_n`` is asserted ends with ERROR, or with OKAY when its acknowledge has arrived, and never holds ``ahb_hreadyout`` low. AHB transfers to the core domain are taken from the fifth rising edge of ``fabric_clk`` after the release of ``core_rst_n``, two edges later than in B2. Ports, pins, outline, supply straps, M7 bands, port budgets, clocks at 952 and 2,500 ps, the minimum reset lengths and the spare modules are B2's, and the module keeps the name ``weevil``. ``ID`` reads as in B2, so software cannot tell B3 from B2 by it. A chip that takes B3 takes it for all four instances, and B2's and B3's GDS, netlists and views must not be mixed in one chip.

B3 is a functional ECO on B2's routed layout, so its base layers differ from B2's and it needs a full mask set. It adds 319 gates and the two synchronizer flops, removes 186 gates of the old cones, two of them gates of ``spare_37`` that B2 had taken for bit 8 of the read data, and moves no B2 cell (``runs/b3_comparison.rst``). The scan chains are B2's, with the 32 flops of the held last part under their new names.

B3 has hand-off views of its own, built as B2's with B3's constraints (``make handoff LEVEL=weevil_b3`` into ``build/handoff/weevil_b3/``): netlist, SPEF at each corner, Liberty at SS, TT and FF, each written in a session of its own, constraints by mode, GDS and LEF. ``make check-handoff LEVEL=weevil_b3`` reads them back and finds the FF clock-to-output of ``dec_valid`` in the model within 0.62 ps of the block's own timing. The abstract keeps B2's outline and the 12 M7 bands, with 38.1% of M7 open.

Estimates
---------

The SRAM macros have typical Liberty views only. Sign-off times them at SS and FF from those views with a derate of 10% in place of the 5% on cells and nets. The following figures rest on these models and are estimates:

- the power of the macros, and the total power that contains it
- the setup and hold slack of every path that starts or ends at a macro
- the 50 ps of hold that every macro input needs, and the lead of the macro clock tree that covers it

The pin positions, the M7 bands and supply straps, the port budgets and the clock latencies do not depend on the SRAM models. The IR drop rests on the fixed macro power that its analysis counts.
