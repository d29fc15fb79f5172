Flop skew of core_clk on routed wires
=====================================

Cause
-----

The register tree of ``core_clk`` clocks 22,693 flops, 20,001 of them behind 373 clock gates, with ``BUFx12f_ASAP7_75t_L`` buffers. It is built at A0's clock-tree stage, and B0, B1 and the fast grade keep it cell for cell. The plan holds the flop skew (the spread of the flops' clock arrivals, latest less earliest) under 60 ps at SS and FF. A0 met that at the tree stage on estimated wires, 46.7 ps at SS and 40.6 ps at FF, while the fast grade's surveys read 81.3 and 65.9 ps on sign-off's extraction of the routed B1 layout. A0 and B0 had not been surveyed on routed wires.

Survey
------

``make skew-survey`` times every layout with one script (``scripts/skew_survey.tcl``), one session a corner, in the func mode with ``sdc/func.sdc`` at 952 ps (``sdc_b1_fast/func.sdc`` at 870 ps for the fast grade). The routed DEFs read sign-off's extraction (``flow/weevil/extract.tcl``). A0's clock-tree stage is priced from the placement, read twice: from its DEF as the clock report reads it, and from its database. The arrival at each flop's clock pin is taken midway between early and late, as in the clock report and the timing surveys. ``scripts/skew_breakdown.py`` then compares the layouts flop by flop and net by net, in ``build/checks/skew/skew.txt``. The routed DEFs are byte for byte those of runs 10e, 11a, 12a and 13c.

.. list-table:: Flop skew of core_clk (ps)
   :header-rows: 1

   * - layout
     - wires
     - SS
     - FF
     - sign-off clock skew
   * - A0 clock-tree stage, DEF
     - estimated, every clock wire on M5
     - 46.69
     - 40.57
     - -
   * - A0 clock-tree stage, database
     - estimated, trunks on M4 to M7
     - 34.84
     - 29.23
     - -
   * - A0, run 10e
     - extracted
     - 80.88
     - 65.45
     - 0.0810 ns
   * - B0, run 11a
     - extracted
     - 80.88
     - 65.45
     - 0.0810 ns
   * - B1, run 12a
     - extracted
     - 81.32
     - 65.94
     - 0.0815 ns
   * - fast grade, run 13c, 870 ps
     - extracted
     - 81.18
     - 65.65
     - 0.0813 ns

The survey reproduces the clock report's 46.7 and 40.6 ps on the tree stage's DEF and the fast grade's surveys' 81.3 and 65.9 ps on B1, so both stages are measured here by one method. Read from the stage's database the same tree spreads 34.8 and 29.2 ps. The database keeps the clock routing layers that ``flow/weevil/clock.tcl`` sets, and with them the layout tool's placement estimate prices the trunk nets on M4 to M7 rather than on the M5 of ``set_wire_rc -clock -layer``. The tree builder balanced the tree on that estimate (35.0 ps in the stage's log), so the plan's figure and the builder's differ by 12 ps before routing.

Every routed layout has the stage's 1,788 tree cells with the same masters and nets. Eleven of them moved by at most 0.21 um in later legalization. B0 is A0 to 0.2 ps at every flop, B1 is within 2.1 ps of A0 at every flop, since its router moved some clock wires, and the fast grade within 2.9 ps of B1.

Sign-off's clock skew counts the block's own registers without the macro pins, on its own extraction of the routed DEF. In every revision it reads 0.1 to 0.2 ps above the survey's SS spread and far above the FF spread, so it is the slow corner's flop spread on routed wires. The excerpts of runs 10e and 11a therefore already showed A0 and B0 at 81 ps. Sign-off sets no limit on that figure, and its pass says nothing about the plan's 60 ps.

Growth
------

The figures below are B1's at SS. Those at FF and of A0 are alike (``build/checks/skew/skew.txt``). Each flop's arrival is split along its clock path into the wire into each cell, the cell's own delay and the leaf wire. Level 1 is the root buffer, level 2 the one buffer below it (``clkbuf_1_0__f_core_clk``), whose net fans out to four branches, and the clock gates sit at levels 4 to 8. The share is the part of the variance of the per-flop change that the term carries.

.. list-table:: Change of each flop's arrival, routed less tree stage, at SS
   :header-rows: 1

   * - part of the clock path
     - mean against the database (ps)
     - share
     - mean against the DEF (ps)
     - share
   * - levels 1 and 2, cells and wires
     - -3.4
     - 0%
     - -14.2
     - 0%
   * - wires into levels 3 and 4
     - +12.6
     - 71%
     - +7.0
     - 70%
   * - cells at levels 3 and 4
     - +1.7
     - 14%
     - -1.2
     - 12%
   * - levels 5 to 9, cells and wires
     - -0.5
     - 16%
     - -8.4
     - 18%
   * - leaf wires
     - +0.3
     - -0.6%
     - +0.2
     - -0.5%

The growth is in the upper register tree's wires. The leaf nets and the clock gates add almost nothing: the mean leaf wire moves by 0.3 ps, and the gates' own delay is 34.3 ps routed against 35.0 ps estimated.

.. list-table:: The 227 earliest and 227 latest flops (1% each), mean arrival at SS (ps)
   :header-rows: 1

   * - flops
     - layout
     - arrival
     - tree above the gate
     - gate and its input wire
     - tree below the gate
     - leaf wire
   * - earliest
     - routed
     - 296.4
     - 293.2
     - 0.9
     - 0.6
     - 1.8
   * - earliest
     - database
     - 300.5
     - 297.4
     - 0.9
     - 0.6
     - 1.7
   * - latest
     - routed
     - 361.7
     - 212.0
     - 37.3
     - 110.9
     - 1.6
   * - latest
     - database
     - 310.4
     - 177.2
     - 35.1
     - 96.6
     - 1.3

The port's 8.3 ps count in the tree above the gate. The earliest flops are 223 ungated flops, most of them in the engine (131) and ``u_xcore`` (46), and 4 behind the engine recovery's word gate, at x 74 to 159 um. They move by 4 ps. The latest are the pattern reader's flops behind its load and deal gates (91), lanes 1 and 2 behind their round and late gates (135) and one of lane 6, at x 115 to 226 um, mean 169 um. They come 51 ps later than the builder's estimate. Two nets carry 37 ps of that: ``clknet_leaf_0_core_clk`` (+28.9 ps on 212 of them, a level-3 net that clocks 5,972 flops) and the branch of ``clknet_1_0__f_core_clk`` that feeds it (+10.5 ps).

Against the plan's reading (the DEF) the latest flops are 21.7 ps later and the earliest 29.4 ps earlier. Of that, 14.2 ps is common to every flop, because M5 prices the root nets, which are routed on M7 and M6, too slow. The earliest flops' own branches are a further 15 ps earlier and the latest flops' branches 36 ps later.

Of the 562 trunk nets, 14 have more than 5 ps more wire delay to their latest load than the builder's estimate, and 13 of those have their driver at x 153 to 171 um. That is the 24.4 um channel between the two columns of pattern-table macros (x 151.7 to 176.1 um), whose macros block M1 to M4. These nets run 137 to 282 um along the channel and across the columns, to loads up to 99 um away. Their routes are 1.0 to 1.3 times the spanning length of their pins (one 1.8 times). On the twelve that grew most, the resistance from the driver to the latest load is 1.3 to 2.1 times the builder's estimate and the capacitance 1.0 to 2.3 times. Their wire delay is therefore 1.6 to 4.6 times the builder's estimate and 1.2 to 3.4 times the DEF reading's.

.. list-table:: Trunk nets that grew most, at SS
   :header-rows: 1

   * - net
     - level
     - routed (um), layers
     - driver to latest load (ohm), routed / database
     - wire delay (ps), routed / database / DEF
   * - ``clknet_leaf_0_core_clk``
     - 3
     - 282, M5 to M7, non-default rule
     - 1,965 / 1,264
     - 34.3 / 15.7 / 21.8
   * - ``clknet_3_0__f__027145_``
     - 8
     - 190, mostly M5
     - 2,472 / 1,547
     - 30.8 / 13.2 / 19.3
   * - ``clknet_1_0_0__027016_``
     - 6
     - 184, M5 to M7
     - 1,881 / 1,432
     - 28.3 / 13.1 / 18.7
   * - ``clknet_0__027145_``
     - 6
     - 137, M6 and M7, spanning 75
     - 1,619 / 767
     - 19.0 / 4.1 / 5.6
   * - ``clknet_2_1__f__027011_``
     - 7
     - 213, M4 to M7
     - 1,972 / 1,327
     - 26.9 / 13.3 / 18.2
   * - ``clknet_1_0__f_core_clk``
     - 2
     - 169, mostly M6, non-default rule
     - 1,720 / 1,146
     - 21.1 / 10.0 / 12.9

Over the whole tree the estimates hold. The 562 trunk nets are routed on 25,868 um, 0.99 of their spanning length, 19% on M5, 49% on M6 and 26% on M7, with 20 vias a net, and 44% of their extracted capacitance is coupling. Their extracted resistance is 530 kohm against 528 kohm estimated from the database and 630 kohm on M5, and their capacitance 3,895 fF against 3,748 and 4,278 fF. The 1,226 leaf nets lie 70% on M2 to M4, with 58 vias a net, and their extracted resistance is 2,083 kohm against 1,551 kohm on M5 and 1,500 kohm from the database, but they are short. The tree's non-default rule (double spacing) is on the 39 nets driven at levels 1 to 4 of the trees, 2 of the 14 that grew, and on no leaf net.

The routed spread therefore comes from long trunk nets of the register tree, most of all at levels 3 and 4, that start in the channel between the pattern-table columns. Their wire delay grows with their routed resistance, and the reader's and lanes' branches behind them come up to 51 ps later. The M5 assumption of ``set_wire_rc -clock -layer`` does not cause that growth, and neither estimate sees it.

Setup
-----

For the worst setup endpoints at SS, the clock term of each path (early capture latency less late launch latency, plus the pessimism given back on the common branch) was read on routed wires and, for the same start and end, at the tree stage. The cost is the tree stage's term less the routed one, which is the margin that the growth takes from the path.

.. list-table:: Clock terms of the 20 worst setup endpoints at SS (ps)
   :header-rows: 1

   * - layout
     - paths
     - slack
     - routed term
     - term at the tree stage, DEF
     - cost
   * - B1, 952 ps
     - lane 7 and lane 0 adders, ``sum1`` to ``sum2`` (3)
     - +13.6 to +21.6
     - -6.1 to -7.7
     - -7.0 to -8.9
     - -0.9 to -1.2
   * - B1, 952 ps
     - lanes 1 and 6, ``sum2`` to ``result_metric`` (3)
     - +16.8 to +19.6
     - +2.7 to -6.1
     - -29.7 to -33.3
     - -27.3 to -32.4
   * - B1, 952 ps
     - reader, ``chunk[1]`` to ``entry_q`` (11)
     - +24.2 to +28.3
     - -13.1 to -17.9
     - -34.2 to -41.8
     - -19.7 to -25.6
   * - B1, 952 ps
     - engine, ``elim_index[0]`` to ``read_address`` (3)
     - +27.0 to +28.6
     - -29.6 to -31.0
     - -25.1 to -27.6
     - +3.4 to +4.5
   * - fast grade, 870 ps
     - lane 6 ``result_metric[4]`` to the selector's ``held_set`` (5)
     - +5.0 to +9.2
     - -80.7 to -86.9
     - -37.3 to -45.2
     - +41.7 to +43.5
   * - fast grade, 870 ps
     - lane 1 ``discrepancy[44]`` to ``sum1``, reader ``word_entries`` (3)
     - +6.5 to +9.1
     - -44.6 to -94.1
     - -32.9 to -49.1
     - +11.7 to +55.9
   * - fast grade, 870 ps
     - lanes 0 and 3, ``discrepancy`` and ``phase`` to ``sum1`` (6)
     - +5.7 to +8.1
     - -23.9 to -54.1
     - -21.5 to -50.1
     - +0.3 to +4.3
   * - fast grade, 870 ps
     - lane adders and lane 6 ``phase`` (4)
     - +6.7 to +8.9
     - -6.7 to -18.3
     - -7.2 to -22.9
     - -0.3 to -4.7
   * - fast grade, 870 ps
     - lanes 5 and 6 late gates' enables (2)
     - +6.6 and +8.4
     - -147.5 and -154.8
     - -172.2 and -157.6
     - -24.7 and -2.8

On B1 the growth costs the worst path nothing. The 52 ps by which that path's capture clock is early (late launch 346.4 ps, early capture 294.3 ps) is derate on the lane's own branch, and the pessimism given back takes 46.0 ps of it. The term is -6.1 ps routed and -7.0 ps at the tree stage. Only the engine's three read-address paths lose margin, 3.4 to 4.5 ps (5.5 to 5.8 against the database reading), and 14 of the 20 gain 20 to 32 ps because they capture in the late branches.

The fast grade's worst path launches in lane 6 and captures in the selector. On routed wires the capture flop is clocked 49.9 ps before the launch flop (53.1 ps on late arrivals), against 9.8 ps at the tree stage. The growth takes 41.7 ps of that path's margin, which keeps +5.0 ps at 870 ps. Eight of the fast grade's 20 worst endpoints lose 11.7 to 55.9 ps to it.

Not done
--------

No layout and no clock tree was changed, and no remedy was tried. Sign-off was not run: its clock skew is quoted from the excerpts of runs 10e to 13c, and its relation to the survey rests on those figures and on sign-off's description of the figure. The TT corner, the shift mode and hold were not surveyed. ``make skew-survey`` takes about 4 minutes with its four extractions, two sessions at a time on two threads each.

B3
--

In the session of run 15c, ``make skew-survey`` surveyed A0, B0, B1 and B3, since the fast grade is outside the build. A0, B0 and B1 read as above. B3 reads 81.28 ps at SS and 65.92 ps at FF, and its ``fabric_clk`` spread is 7.91 and 7.36 ps, where B1's is 5.89 and 6.55 ps, with the two synchronizer flops on a leaf of that tree. Against the tree stage, B3's register tree differs only by the renamed clock gate of staging part 7, which the survey counts as two cells not in both and one child with another parent.

