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
Grid                                     8 x 5 tiles, pitch 15.971 x 17.010 um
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
