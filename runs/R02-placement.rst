===========================================
R02  Placement of the four-lane design
===========================================

The flow of commit 6e258b4 on the RTL of commit 59189d6, through detailed
placement, with the CI checks, the equivalence check and the early
sign-off run. It is the first run of committed files and the reference for
the README's placement figures.

Changes against R01
===================

History copy 1 moved out of the west column (flush south, east of copy 0),
since an 86 um core cannot hold both 42 um macros 14 um apart. The supply
grid lost its core-wide M5 and M6 stripes: the rails reach the M8/M9 mesh
through via stacks under M7 straps, and only the macros carry M5 to M7
straps.

Figures
=======

The synthesis log, the detailed-placement report and the check logs gave
these figures, at SS with ideal clocks, scan flops, inferred clock gates,
5% derates and 27 ps uncertainty.

=====================================  ==============================
Item                                   R02
=====================================  ==============================
Synthesized cells                      24,989 (5,622 registers)
Synthesized standard-cell area         3,969.6 um2
Core / die                             129.276 x 86.130 / 133.596 x 90.450 um
Placed cells (taps and end cells)      26,236 (2,290)
Utilization after placement            57.4%
Vt share of placed cells               LVT 48.3%, RVT 40.5%, SLVT 11.2%
Setup WNS / TNS                        +1.08 ps / 0
Hold WNS                               +28.2 ps
Scan chains                            7 x 790/791 on clk_core, 1 x 91 on clk_reg
Equivalence of the stitched netlist    equivalent
Early sign-off                         PARTIAL; lock, placement, constrained, exceptions, sdc pass
=====================================  ==============================

The worst setup paths are in the CORDIC (``stage[9][48]`` to
``stage[10][36]``, +1.1 ps) and in the lanes' first multiplier stage
(``lanes[0].u_lane.qi_low[19]``, +19.2 ps). Synthesis alone estimated
-62.2 ps before placement repair.

Not checked in this run: the clock tree, routing, hold at FF, IR drop and
every check of the full sign-off.
