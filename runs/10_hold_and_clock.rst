Hold buffers, clock tree and the B0 strip
=========================================

Run 08c placed 91,069 standard cells, 9,257 of them hold buffers, against a plan of 82,000. The hold breakdown of its clock-tree stage (``make hold-breakdown``) sorts each of the 7,166 hold buffers of that stage by the endpoint that it serves:

.. code-block:: text

   class                                      buffers endpoints
   macro address, write data and enables          423       329
   scan input SI from a flop                     5733      4914
   scan input SI from a port                      100        30
   flop data D                                    733       977

   every scan input by its driver: 9,616 from a flop on the same clock leaf, none with hold buffers;
   13,116 from a flop on another leaf, 4,906 with hold buffers (5,859 buffers)

The chains were stitched by location before the tree existed, so more than half of the shift steps crossed from one clock leaf to another, each with up to 85 ps of skew at FF and no common path below the root to take back. The macro inputs, which need 50 ps of hold, lost their lead over the flops at FF (fakeregfile_128x64 at -11.3 ps against the flop mean, aim -30), because the macro buffers that climbed the register tree loaded its upper nets. The same loading raised flop skew to 60.4 ps at SS and 61.3 ps at FF.

Causes and fixes
----------------

Each fix was judged at the clock-tree stage and then through global routing, on the run 08c placement first and then in full runs of the flow.

- Chains restitched by clock leaf once the tree stands (``flow/weevil/scan_restitch.tcl``). Leaves are taken in strips of equal flop count and run north on the west half of each strip and south on the east half, so a chain changes leaf 1,132 times in about 23,000 steps. On the run 08c placement, with the macro tree below, the tree stage's hold buffers fell from 6,240 to 717.
- The macros on a tree of their own from the clock root, in place of buffers that climb the register tree. The two trees share only the root buffer's input. The macro tree is aimed at 25% of the flop insertion delay ahead of the flops and comes out 80 to 92 ps ahead at SS and 45 to 55 ps at FF, which covers the macro hold without loading the register tree.
- The tree priced on the layers that global routing gives clocks (M4 to M7). Priced on the signal layers, the branches behind the clock gates came out up to 80 ps slower on global routes than at the tree stage (``u_reencode.u_reader.u_load_gate`` at 164.9 ps at FF against 107.5 ps), and the first global route missed hold by 49 ps on 688 endpoints.
- Hold repair fixes only the endpoints that miss the margin (the layout tool's hook in ``tools/``). The layout tool's repair by default also pads endpoints that meet the margin narrowly: at global routing it put 3,057 buffers on 274 failing endpoints, and 524 with the hook.
- Slew repair once more after the hold repair at global routing, which had left two slew misses (0.38 ns against 0.32 ns) to sign-off in run 10a.
- The write-mask pins tied high share one tie cell for each group of 16 pins along the pin edge, 100 tie cells in place of 1,600. A group spans 1.5 um (64x64 files) or 2.3 um (128x64 files) of the macro's M4 pin column, and the kit's tie cells carry no fanout or capacitance limit. The tie nets are kept from repair, which would split them again.

Tried and not taken:

.. list-table::
   :header-rows: 1

   * - trial
     - result
   * - tree skew limit of 25 ps in place of 40
     - flop skew 26.1 and 23.9 ps at SS and FF, but 1,960 clock buffers in place of 1,649, 50 ps more insertion delay and no fewer hold buffers (1,216 against 1,238)
   * - the kit's hold cells (HB1xp67 to HB4xp67), which the platform bars
     - 1,079 hold buffers at the tree stage in place of 1,238, but 4,170 at global routing
   * - clocks routed from M5 up, in place of M4
     - 814 and 4,835 hold buffers at the tree stage and global routing, against 1,471 and 3,060
   * - setup repair at global routing without its changes to the clock tree
     - 3,057 and 3,060 hold buffers, no change
   * - hold margin of 0 or 2 ps in place of 5
     - 2,966 and 3,100 hold buffers, no change: the padding came from endpoints that met the margin
   * - timing-driven placement without its buffering
     - 10,381 hold buffers at global routing

The hold margin stays at 5 ps, because sign-off read hold 4.4 ps worse than the global-route estimate at FF in run 08c.

B0 strip and decision egress
----------------------------

Run 09a showed that B0 would move 10% of the cells of run 08c and fill the lane region east of the pattern table to 73 to 78%. A0 is now laid out for the B0 edge: the lane band and the east band end at the B0 edge, and placement blockages between the taps keep the strip and the B0 endcap sites free of standard cells through routing. The decision egress, which sat 155 um from its pins in run 08c, is held in a region beside the east pins, west of the B0 edge. The placed estimate on ``dec_data[20]`` went from -7.67 ps to +24.97 ps and the global-route estimate on the decision gate's enable from -7.43 ps to +15.5 ps, with the port nets still kept from repair.

Outline
-------

At the routed area of run 10b (14,859 um2) the outline of run 08c left A0 at 50.5%, outside 51.5 to 52.5%, so the outline was derived again (doc/plan.rst, Outline): die 276.480 x 201.420 um (55,688.602 um2) for 52.0%, and a B0 strip of 268 sites (14.472 um) for 57.8% in B0. Run 10c is the first in that outline.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 08c
     - run 10a
     - run 10b
     - run 10c
   * - hold buffers at the tree stage
     - 7,166
     - 1,246
     - 639
     - 370
   * - hold buffers at global routing
     - 2,091
     - 4,746
     - 1,483
     - 1,653
   * - hold buffers of the routed repair
     - none
     - none
     - none
     - 90
   * - clock-tree buffers
     - 1,343
     - 1,774
     - 1,436
     - 1,407
   * - tie cells
     - 1,615
     - 115
     - 115
     - 115
   * - placed cells (routed, no taps or fill)
     - 91,069
     - 87,861
     - 83,472
     - 82,636
   * - flop skew at SS and FF, clock report (ps)
     - 60.4, 61.3
     - not measured
     - not measured
     - 46.7, 40.6
   * - macro pins from their aim at SS and FF (ps)
     - against a fixed aim of 30 ps, not comparable
     - not measured
     - not measured
     - -10.1 to +10.5
   * - cells reaching the B0 strip
     - 9,117
     - 0
     - 0
     - 0
   * - setup at SS, placed and global-route estimates (ps)
     - -7.67, -7.43
     - +24.97, +19.79
     - +24.97, +15.52
     - +6.30, +24.40
   * - sign-off setup and hold, worst corner (ps)
     - +7.5, +3.9
     - +14.0, +6.8
     - +20.3, -1.0
     - +10.9, +5.3
   * - utilization
     - 52.4%
     - 51.9%
     - 50.5%
     - 51.8%

Run 10a is the work tree after commit 143cb39 with the macro tree, the restitched chains, the strip blockages, the egress region and the grouped ties. Its sign-off slack check passed and its electrical check failed on two slew misses. Run 10b adds the tree priced on the clock layers, the hold repair of failing endpoints only and the last slew repair. Its sign-off missed hold by 1.0 ps at three macro address pins at FF and a slew limit by 3.4% at one pin, misses of the size that the repair on the routed layout is for. Run 10c is in the new outline and adds that repair (``flow/weevil/eco.tcl``): sign-off's extraction of the routed DEF read hold at the ``llr_data`` ports 27.9 ps short at SS on 25 endpoints, because the ingress flops are clocked 48 ps after the register that the port budgets take as reference, and the repair added 90 buffers with no router marker. Sign-off's slack and electrical checks then passed on run 10c (setup +10.9 ps, hold +5.3 ps). Runs 10a to 10c were made from work trees between commits 143cb39 and 372a85b. The sign-off figures of runs 10a to 10c are from ``signoff run --only slack,electrical``, and the whole sign-off ran only on the committed flow (run 10d, the run table).

Run 10d is the committed flow in the new outline. Its whole sign-off passed timing, DRC, LVS and routing, but seven checks that read the netlist written from the DEF stopped on the tie nets, each of which had the name of its tie cell. Commit 5d7eca4 renamed the nets and added a route-check item that fails on such a clash. Run 10e is that flow, with the same geometry. Its whole sign-off, run beside B0's at commit 56340f6, was stopped by the kernel for memory in the grid check, so ``make signoff`` now runs the two in turn. At commit ff34961, on a clean checkout, the same layout (the DEF is byte for byte that of commit 56340f6) passed 27 checks of the whole sign-off, and only the die-area goal stayed open. After the locked limits took the outline derived again, ``make signoff`` on a clean checkout of commit 4efe797 rebuilt the same layout (the A0 and B0 DEFs byte for byte those of ff34961), and the whole sign-off of each level ended in SIGNOFF PASS (``runs/signoff_10e.txt``, ``runs/signoff_11a.txt``).

.. list-table:: Whole sign-off of run 10e
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +13.6
     - +208.5
     - +259.4
   * - hold, func and shift (ps)
     - +16.5
     - +10.6
     - +5.2
   * - setup, shift (ps)
     - +569.9
     - +699.9
     - +769.3

Static IR drop is 1.62% on VDD and 1.60% on VSS, and the power at the sustained workload is 275.8 mW at TT, 253.9 mW of it in the macros (an estimate, since the SRAM models are typical only).
