==========================================
R21  Release 1.4 sign-off, recorded run
==========================================

Run R21 is the recorded sign-off of release 1.4, a new base layout from
RTL with the function of release 1.3 and the power recovery of run R20.
It ran on commit bf80050 from ``make finish views`` in an empty build
folder, then ``signoff run signoff/matelasse.toml --record -j 6``, then
``make check-base check-eco-map check-own check-own-faults
boundary-arcs``. The final DEF has md5 98f6a5cc. The sign-off command gave
SIGNOFF PASS with 28 checks in 1,289 s, and frozen, antenna, rebuilt,
levels, faults and record were not applicable.

.. code-block:: text

   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   power_mw pass 59.265 (at most 60.47)
   FIGURE power_full_cells_mw 11.1606
   FIGURE power_partial_to_full_pct 40.61
   FIGURE power_idle_to_full_pct 4.93
   PASS: power at full load and power ratios

R21a, the failed first run
==========================

R21a ran the same way on commit 1281f4d, before the last changes. Its
sign-off passed (28 checks), with hold at FF +5.68 ps against the target of
+5 ps, and three own scripts failed:

- ``check-spares``: the share of the spare and tie cells was 3.18%, over
  3%, since the power recovery took the function to 25,922 cells. The
  plain mix now has one inverter and one OR2 fewer, which the
  control-register clusters keep (specification, section 13.3): 2.84%.
- ``check-eco-map``: the test change named write data bits 2 and 3, which
  run on M7 on this layout, and the control access flag by the cell name
  of an earlier synthesis. It now takes bits 4 to 6.
- ``check-own-faults``: the planted spare-clock fault, a spare flip-flop on
  the combiner's coarse gate, gave only 75.8 ps of skew, so it now takes
  the clock pin's own net. Two spare-check cases removed or used a cluster
  that the 1.4 layout covers from its neighbours; they now remove the four
  corner clusters and use the XNOR2 of x7y3.

The repair after routing now also runs where hold at FF is under +7 ps,
which took it to +10.2 ps in the flow and +10.65 ps at sign-off. The
own-fault run of R21 stopped at the second spare case and passed once the
cases were rewritten on the same layout (34 planted assertion faults, every
bad-input case failing as it must). The floorplan check, which ``make
place`` and CI run and this run did not, held the start utilization within
1% of 52% and failed at 48.8% in the kept 1.0 core; commit 42449ae holds it
to at most the target, with its planted fault still failing. None of these
changes touches the layout, whose final DEF stays at md5 98f6a5cc.

Figures
=======

The next table gives release 1.4 beside release 1.3 (R17). Slacks are
sign-off's, power is at TT over each run's window.

=======================================  ====================  ====================
Figure                                   Release 1.3 (R17)     Release 1.4 (R21)
=======================================  ====================  ====================
Setup, func and shift, SS / TT / FF      +27.2 / +236.8 /      +23.4 / +227.6 /
(func, ps)                               +271.6                +265.7
Hold, both modes, SS / TT / FF (ps)      +23.1 / +14.2 / +6.5  +30.5 / +18.7 / +10.7
Port skew at SS (ps)                     9.7                   13.1
Insertion clk_core SS / FF (ps)          246.5-290.9 /         263.4-292.2 /
                                         144.3-172.7           151.5-177.7
Skew SS / FF (ps), derated at SS         44.4 / 28.4, 78.4     28.8 / 26.2, 68.5
Largest clock-tree slew at SS (ps)                             88.3
SLVT share                               9.01%                 10.47%
Flip-flops behind gates                  98.67%                98.61% (4,891 of 4,960)
Static drop, worst rail                  1.47% (VDD)           1.48% (VDD)
Full load, standard cells                13.74 mW              11.16 mW (-18.8%)
Partial load, to full                    5.29 mW, 38.49%       4.53 mW, 40.61%
Idle, to full                            0.61 mW, 4.41%        0.55 mW, 4.93%
Power of the command (``power_mw``)      61.84 mW              59.27 mW
Macro power (estimate)                   48.11 mW              48.10 mW
Synthesized cells, registers             24,101, 5,723         22,254, 4,960
Placed cells of the function             28,192                26,402
Coverage, lines / branches               99.78% / 99.19%       99.78% / 99.20%
Mutants, sign-off draw                   27/30, 17/20          27/30, 17/20
Mutants, review draw (seed 3)            not run               25/30, 19/20
Scan chains                              802-813, 91           695-696, 91
Boundary arcs, model against flat        within 0.3 ps         within 0.3 ps
=======================================  ====================  ====================

Setup lost 3.8 ps at SS against R17, under the 10 ps that would call for a
diagnosis; the worst path is still a first-stage product, now the sum into
``partial_q_low``. Macro power moved by 0.01 mW, since the accesses of the
bench are unchanged. The review draw of mutants ran with ``--seed 3`` on
the RTL of commit cc74b7e, which differs from bf80050 by assertions alone.

Power by unit and clock-tree level
==================================

The next tables give the full-load run by unit and by level of the tree,
from ``make power-trace`` on the layouts of R17 and R21. All figures are
standard-cell power in mW at TT from activity without cell delays, so the
glitch power that the merged stages may add is not in them.

=================  ======  ======  ==================  ======  ======
Unit               R17     R21     Level               R17     R21
=================  ======  ======  ==================  ======  ======
Lane 0             2.893   2.207   Root tree           0.371   0.321
Lane 1             2.951   2.337   Coarse gates        0.053   0.051
Lane 2             2.873   2.223   Below coarse gates  1.237   1.040
Lane 3             2.993   2.372   Fine gates          1.060   0.597
Combiner           0.991   1.012   Below fine gates    0.133   0.089
Engine             0.237   0.234   Flip-flops          5.435   3.700
History copies     0.165   0.197   Logic               5.447   5.363
Input port         0.131   0.130
Clock root         0.372   0.321
Other              0.131   0.128
Total              13.737  11.161  Total               13.737  11.161
=================  ======  ======  ==================  ======  ======

The partial run fell from 5.29 to 4.53 mW, by less than full load, since
the idle lanes 2 and 3 had nothing to give. Its ratio rose to 40.61%, 4.4
points under the bar of 45%.

Static drop
===========

In R17 the worst point of VDD was the BUFx24 ``clkbuf_0__06058_`` at
(24.19, 31.05 um), the root of a gated branch, at the west edge of History
B (x 26.1 to 34.5 um, y 2.2 to 44.2 um). The rows there run between the
west part of the core and the macro, are cut by it, and take their current
from the M8 and M9 mesh through the stacks at the strap crossings alone,
and a root buffer draws its current in every cycle of a step. The 1.4 tree
puts no clock buffer at that point (the nearest is the BUFx12f
``clkbuf_2_0__f__05305_`` at 22.68, 26.19 um), and the worst point of VDD
is now the lane-2 flip-flop ``read_tap[0]`` at (48.14, 30.51 um), at the
west edge of coefficient store 2 (x 50.1 to 56.2 um, y 19.0 to 35.8 um),
at 1.48% in the same band of rows. The worst point of VSS is the
leaf buffer ``clkbuf_leaf_13__05310_`` at (57.83, 69.12 um), at 1.27%.

Not run: DRC beyond the standard draw, and power with delay-annotated
activity.
