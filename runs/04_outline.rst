Outline at 8 lanes
==================

At 8 lanes the first outline left the standard cells at 39.8% of the free placement area, against 52% planned. The core was shrunk to keep the ratio near 1.4:1. Its height is held at 197.1 um by the four pattern macros stacked in each column (4 x 46.8 um plus halos), and its width follows.

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - second outline
   * - die (um)
     - 300.24 x 209.52
     - 280.80 x 201.42
   * - core (um)
     - 295.92 x 205.20
     - 276.48 x 197.10
   * - lane band width (um)
     - 189.9
     - 170.5
   * - free placement area (um2)
     - 35,859
     - 29,638
   * - standard-cell area (um2)
     - 14,266
     - 14,271
   * - utilization
     - 39.8%
     - 48.2%
   * - placed cells
     - 79,977
     - 80,337
   * - WNS, TNS at SS (ideal clocks)
     - -18.7 ps, -152 ps
     - +40.0 ps, 0

Both runs were made at the RTL of commit 7212423 with 8 lanes. Every band stays under 52% in the second outline (west 41.2%, engine 49.2%, lanes 48.2%, east strip 51.6%). Shorter wires gained 59 ps of slack. The clock tree, hold buffers and repair after it are expected to add several points of utilization, which is why the outline stops short of 52% here. The A0 outline is fixed at RTL freeze from the placed area at that time.
