Trial netlist at 8 lanes
========================

Run 05 is the flow of commit e0c1679 from a clean build folder: synthesis, floorplan, scan swap, grid, placement, stitching, repair and legalization (1 min 54 s on eight threads with the equivalence checks), then the early sign-off on the placed DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - run 05
   * - synthesized cells, registers
     -
     - 71,049, 23,040
   * - placed cells (taps aside)
     - about 82,000
     - 80,337
   * - core_clk WNS, TNS at SS, ideal clocks
     - no worse than -48 ps
     - +40.0 ps, 0
   * - fabric_clk WNS at SS, ideal clocks
     - no worse than -5% of 2,500 ps
     - +716 ps
   * - utilization overall (west, engine, lanes, east strip)
     - 52%, every band below the limit
     - 48.2% (41.2, 49.2, 48.2, 51.6%)
   * - M7 tracks kept free
     - at least a third
     - 36.1%
   * - scan chains
     - 32, at most 1,000 flops, one clock each
     - 32, 341 to 732 flops
   * - SLVT share at synthesis
     - at most 32%
     - 2.6%

The worst core_clk path runs from a lane's result register through the selector's compare tree into ``u_reencode.u_selector.held_set``, and the next ones end in a lane's adder (``g_lane[1].u_lane.sum1``). The fabric_clk paths end at ``u_ahb.ahb_hrdata`` with 716 ps to spare.

.. code-block:: text

   u_reencode.u_selector.held_set[2][0][19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  880.86  840.84   40.01 (MET)
   u_reencode.g_lane[1].u_lane.sum1[5][7]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  873.72  829.85   43.86 (MET)

The early sign-off (``--early`` on the placed DEF) passed lock, placement (taps of all 80,337 cells), sdc (21 items), constrained (19) and exceptions (3) in both modes, in 337 s. It notes that ``core_rst_n`` is held by its ``set_max_delay`` alone, as the constraints intend. The equivalence checks proved the synthesized netlist (28 s) and the placed, scan-stitched netlist with ``scan_en`` held low (30 s) equal to the RTL. The 11,186 tap cells were dropped from the comparison as unconnected.

Not measured in this run: hold, clock skew and insertion delay (no tree), routing overflow and DRC, IR drop and power. The placed count will grow with the clock tree and hold repair, mostly at the 5,000 macro input pins, so the lane count is checked again after the first tree.
