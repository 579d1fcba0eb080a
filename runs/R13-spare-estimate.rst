====================================================
R13  Spare cells of release 1.2, estimate and trials
====================================================

Release 1.2 adds clusters of spare cells to the layout, so that every later
fix can be made on metal alone (Matelasse-CE specification, section 13.3).
The starting point is commit 0713d01, whose ``make finish`` gave the
following figures before any spare stage existed.

.. code-block:: text

   eco after  setup ss  WNS    18.90 ps  TNS      0.00 ps
   eco after  hold  ff  WNS     7.80 ps  TNS      0.00 ps
   eco after  hold  ss  WNS    27.09 ps  TNS      0.00 ps
   Design area 6577 um^2 61% utilization.
   FIGURE cells 28369

Estimate
========

The estimate was made before the spare stage first ran. Cell areas are the
kit's LEF sizes, and the distance was measured on the final DEF of commit
0713d01, from the centre of each placed cell to the nearest grid point,
with each grid point that falls on a macro or its halo moved to the
macro's nearest edge.

=======================================  ==================================================
Item                                     Estimate
=======================================  ==================================================
Grid                                     8 x 5 tiles, pitch 15.9705 x 17.010 um
Clusters                                 40, of which 10 moved off a macro or its halo
Cells of a cluster                       2 flip-flops, 14 gates, 1 TIEHI and 3 TIELO
Spare cells                              640 (80 flip-flops, 560 gates)
Spare share                              2.26% of 28,369 placed cells
Tie cells, share with them               160, 2.82%
Spare and tie area                       86.3 um2 (2.16 um2 a cluster)
Utilization                              61.3%, from 60.5% (6,663 against 6,577 um2)
Nets added                               160 tie nets with 1,600 spare inputs, 40 a cluster
Worst distance to a cluster              16.45 um (cell ``_44624_`` at 113.51, 19.58 um)
Timing                                   unchanged within a few ps, since the spares
                                         only take free sites from later buffers
=======================================  ==================================================

A 7 x 5 grid (35 clusters, 18.252 x 17.010 um) would have saved 80 spare
cells. History copy 1 covers two of its points, and the estimate gave 19.84
um at ``u_coefficient_engine.u_cordic.stage[3][47]`` beside that macro's
southeast corner, which leaves no room for the spread of a cluster.

Trials
======

The first run of the spare stage stopped at the first tie cell, because
dont_touch refuses new connections (ODB-0369 on
``spare_x0y0_tie_high_0``). The stage now sets dont_touch on the cells and
tie nets once every pin is tied. The second run placed all 40 clusters:

.. code-block:: text

   spares: 40 clusters on a 8 x 5 grid of 15.970 x 17.010 um, 640 spare cells (80 flops, 560 gates),
   160 tie cells and nets, cluster centres within 6.851 um of their grid points and at most 7.344 um
   across (width and height)
   Design area 6363 um^2 59% utilization.

The clock tree builder did not stop on the dont_touch spare flops, whose
clock pins hang on tie nets that it never reaches, so the clock-tree stage
keeps them dont_touch and needs no release around the build. Each repair
of the clock-tree and routing stages reported the 160 tie nets as holding
too many pins and left them, as dont_touch asks. The clusters that moved
most from their grid points are the ones on the path table (x4y2, 6.85
um) and the hop schedule (x6y1 and x6y3, 6.07 and 6.47 um).

Three checks then needed a change before they passed on the layout with
spares. The clock-tree check failed in every mode and corner, with
``FAULT: spare_x0y0_flop_0/CLK is on no clock tree`` and 75 more such
pins, and now counts a spare flop's tied clock pin apart. The cell-share
fault case stopped at ODB-0368, a change of master on a dont_touch spare
flop, and now leaves the spares as they are. The scan shift check counted
every scan flop on no chain as a fault, which would have failed on the 80
spare flops, and was changed before it ran on this layout.

Result
======

``make clean`` and ``make finish views`` ran the whole flow in 3 min 50
s on 4 threads. The final DEF (md5 6e7d6fa1) was the same as that of the
trial before the clean, and the LEF equals the 1.0 abstract, 226 pins.
The next table compares it with commit 0713d01. Slacks are the repair
stage's own at the end of the flow (``eco after``) and sign-off's slack
check (``--only slack``, on the 0713d01 DEF too).

==========================================  =================  ======================================
Figure                                      0713d01            With spares
==========================================  =================  ======================================
Placed cells of the function                28,369             28,369
Spare cells, tie cells                      none               640 (80 flops, 560 gates), 160
Spare share                                 none               2.26% (2.82% with tie cells)
Complete clusters, worst distance           none               40, 16.79 um
Design area, utilization                    6,577 um2, 60.5%   6,658 um2, 61.3%
Hold buffers of the clock-tree stage        1,648              1,629
Wire length, vias                           141,515 um,        141,282 um, 268,892
                                            266,453
Setup WNS at SS, flow                       +18.90 ps          +18.30 ps
Hold WNS at FF, flow                        +7.80 ps           +7.03 ps
Hold WNS at SS, flow                        +27.09 ps          +26.75 ps
Setup WNS, sign-off                         +25.76 ps          +26.06 ps
Hold WNS, sign-off (FF)                     +7.88 ps           +6.80 ps
``clk_core`` latency and skew at SS         286.4, 34.9 ps     289.2, 39.1 ps
SLVT share                                  6.80%              7.16% (6.96% with spares)
Gated flip-flops                            98.92%             98.92% (97.57% with spares)
==========================================  =================  ======================================

The estimate held for count, share and area. The worst distance came out
0.34 um above the estimate, at ``lanes[2].u_lane.ii_low[15]`` (112.56,
20.66 um), 16.79 um from ``spare_x6y0``, beside the hop schedule where the
estimate's worst cell also lay, since the cluster centres sit up to a few
um off their grid points. The check found the same figures and no change
of any spare in 6_spares.def, 7_cts.def, 8_route.def, 8_eco.def and the
final DEF.

The worst setup path is again the final add of lane 3's multiplier
(``coefficient_q[10]`` to ``iq_high[18]``, before ``iq_high[16]``). Its
cells lie 3 to 14 um from cluster x4y1, and the spares took only sites
that were free after detailed placement. The worst hold path at FF is again a scan hop with no logic between
two ``path0_product_i`` registers of a lane, whose slack is set by the
clock arrivals of two fine gates alone. Both moved by less than 1.1 ps
because the clock tree and its repair were built again around 800 more
fixed cells, which took 4.2 ps more skew at SS. No spare lies on either
path.

Checks
======

``make check-own`` passed every script. The spare check gave:

.. code-block:: text

   FIGURE spare_cells 640
   FIGURE spare_share_pct 2.26
   FIGURE spare_share_with_ties_pct 2.82
   FIGURE spare_clusters_complete 40
   FIGURE spare_distance_um 16.79
   FIGURE spare_floating_inputs 0
   FIGURE spare_changes 0
   FIGURE spare_flops_func_ss 80
   FIGURE scan_flops 5761
   FIGURE spare_flops 80
   PASS: 128 bits through each of 8 chains
   FIGURE power_idle_to_full_pct 4.65
   FIGURE power_partial_to_full_pct 38.32

The spares draw 0.3 uW in each of the three power runs (sign-off's
instance table). No power run was made at 0713d01, so the power ratios
have no figure before the spares. ``make check-own-faults`` failed every
bad input as it must. The two spare cases named their causes:

.. code-block:: text

   spare_faults: spare_x7y0 removed, 20 cells and 4 tie nets
   FAULT: spare distance 28.32 um is over 20 um: cell _33728_, nearest complete cluster spare_x7y1
   spare_faults: spare_x0y0_flop_0/CLK left floating
   FAULT: floating input spare_x0y0_flop_0/CLK: on no net

Sign-off ran its slack, clock, electrical, placement and routing checks
on the final layout:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 11 s
   PASS  electrical   13 of 13 items passed, 167 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  routing      6 of 6 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 366 s
   figures: die_area_um2=11804 core_area_um2=10866 cell_area_um2=4768.8 wire_length_um=1.4128e+05
   period_ns=0.8889 setup_slack_ns=0.02606 hold_slack_ns=0.006795

Its placed count of 29,169 holds the 800 spare and tie cells. The rest of
sign-off was not run on this layout: the bench, equivalence (whose netlist
now holds 80 flops that the RTL lacks), DRC, LVS, the static drop and the
release checks.

Review of the spare plan
========================

The spare plan was then reviewed against the requirements, the plan and
the specification alone (design review, DR-30 to DR-39). Its findings
changed the rules of section 13.3 of the specification, the spare and
scan shift checks, and the mix in one place: each cluster of the combiner column (column 7)
now holds a third flip-flop, so that 11 flip-flops lie within 20 um of the
middle of that column, against 8 before. Doubling the kinds that have one
cell in each cluster was not taken, since it would take the share with
the tie cells over 3.5%.

The head now holds the release 1.2 RTL, so the comparison is made on it,
between commit 11af5cf with 640 spare cells and the new mix, each built
with ``make finish`` in a build folder of its own. The build of 11af5cf
gave the same repair slacks in two runs.

==========================================  =================  =================
Figure                                      11af5cf            Third flip-flop
==========================================  =================  =================
Spare cells, tie cells                      640, 160           645, 160
Spare flip-flops                            80                 85
Placed cells of the function                28,120             28,101
Spare share                                 2.28%              2.30%
Share with the tie cells                    2.84%              2.86%
Worst distance, safe clusters               17.52 um, 22       17.47 um, 22
Design area                                 6,621 um2          6,619 um2
Hold buffers of the clock-tree stage        1,621              1,623
Wire length, vias                           139,024 um,        139,383 um,
                                            265,730            265,578
Setup WNS at SS, flow                       +17.56 ps          +19.59 ps
Hold WNS at FF, flow                        +8.05 ps           +6.99 ps
Hold WNS at SS, flow                        +23.12 ps          +22.67 ps
``clk_core`` latency and skew at SS         282.9, 35.2 ps     282.4, 35.9 ps
SLVT share                                  8.25%              9.04%
Gated flip-flops with the spares            97.55%             97.46%
==========================================  =================  =================

The slacks moved by about 2 ps, because the clock tree and its repair were
built again around five more fixed cells, and the repair took 220 more
SLVT cells on the way, far below the cap of 25%. The spare check of the
final layout gave:

.. code-block:: text

   FIGURE spare_cells 645
   FIGURE spare_share_pct 2.30
   FIGURE spare_share_with_ties_pct 2.86
   FIGURE spare_clusters_safe 22
   FIGURE spare_distance_um 17.47
   REPORT: spare share with tie cells 3.12 % is over 3 %
   PASS: spare check of build/layout/6_spares.def

The last two lines are those of the spare stage's own layout, whose 25,786
cells the share is no longer judged on. ``make finish views check-spares
check-own check-own-faults`` ran in 11 min and passed. The
power ratios were 4.18% idle and 38.34% at partial load. Every planted
fault failed its check as it must, and the new cases named their causes:

.. code-block:: text

   FAULT: clk_core skew 116.7 ps is over 80 ps
     earliest spare_x7y2_flop_0/CLK
   FAULT: spare share with tie cells 3.15 % is over 3 %
   REPORT: spare distance 24.54 um is over 20 um: cell _33484_, nearest complete cluster
   spare_x7y3, 71 cells (13.3 um2) beyond it
   FAULT: spare_x7y2_gate_13 changed: pin A on _00141_, not spare_x7y2_low_2; ...
   FAULT: spare flop spare_x7y2_flop_0 is clocked (_06172_, from clk_core) and lies on no chain

The check with the XNOR2 of spare_x7y2 listed as used passed, as the rule
for a later release asks, and failed without the list. In a trial outside
the fault cases, the same spare flip-flop on an ICGx8DC leaf of the
combiner 18.5 um away moved that leaf's group by 3.0 ps at the clock-tree
stage, and the skew stayed at 34.1 ps. Sign-off was not run on this
layout, and no power run was made at 11af5cf.
