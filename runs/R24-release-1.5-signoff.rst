==========================================
R24  Release 1.5 sign-off, recorded run
==========================================

Run R24 is the recorded sign-off of release 1.5, the RTL of release 1.4
in the outline that the 52% rule gives its netlist (core 123.714 x 82.350
um, die 11,096.7 um2), with the macro plan chosen in run R23, the pins of
flow/pins_1.5.txt and the supply mesh at its new pitch. It ran on commit
d87496f in a clean clone with an empty build folder: ``make finish views``
(98 s), then ``signoff run signoff/matelasse.toml --record -j 6`` (1,380
s), then ``make check-base``, ``check-eco-map``, ``check-own``,
``check-own-faults``, ``boundary-arcs`` and ``power-trace``, one after the
other, 1,955 s in all. The final DEF has md5 da3e2b63, which the base
check holds, and the LEF check passed against the 1.5 pin table. The
sign-off command gave SIGNOFF PASS with 28 checks, and frozen, antenna,
rebuilt, levels, faults and record were not applicable.

.. code-block:: text

   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   die_area_um2 pass 11097 (at most 11150)
   power_mw pass 59.113 (at most 59.49)
   drop/VSS pass 1.2561 % (at most 2), 8.79 mV at clkbuf_3_3__f__05310_ (66.042, 66.96)
   PASS: build/views/matelasse.lef has the 224 signal pins of flow/pins_1.5.txt on a die of 128.034 x 86.670 um, on the edges and layers and in the order of flow/abstract_1.0.txt
   PASS: base DEF md5 begins da3e2b63
   FIGURE power_full_cells_mw 11.0348
   FIGURE power_partial_to_full_pct 41.42
   FIGURE power_idle_to_full_pct 5.03
   PASS: all 34 planted faults fired their assertions

Every step passed. The own scripts passed (clock tree in both modes at SS
and FF, cell shares, scan shift through all eight chains, the four-state
check, the spare check and the power ratios), every bad-input case failed
as it must, the 34 planted assertion faults fired, and the committed pin
table equals the one that flow/pin_table.py writes from the floorplan. The
test change of the metal-only flow mapped onto 22 spares of x3y2 and
x4y1. The record option wrote 19 figures to runs/signoff.csv of the clone,
which is therefore the one file that differs from the commit there, so the
boundary-arc table names the commit "with changes".

Not run: the release run from a clean checkout with ``--release``, the
floorplan check, which ``make place`` and CI run, DRC beyond the default
draw (36 of the die's 117 windows), and power with delay-annotated
activity. The review draw of mutants (``--only mutants --seed 3``) ran
beside R24 on a working copy with the same RTL, outside the recorded run,
and caught 25 of 30 over all modules (83.3%, below the bar of 26) and 19 of
20 in control (95%), as on release 1.4. As on release 1.4, the RTL check proved 4,679
of the 4,967 register next states and compared the other 288 compare
points, bits of the lanes' partial sums, in 64 random runs of 20,000
cycles, with no difference.

Figures
=======

The next table gives release 1.5 beside release 1.4 (R21). Slacks are
sign-off's, power is at TT over each run's window, and figures on macro
paths and the macro power rest on typical-only, abstract macro views and
are estimates.

=======================================  ========================  ========================
Figure                                   Release 1.4 (R21)         Release 1.5 (R24)
=======================================  ========================  ========================
Die (um)                                 132.084 x 89.370          128.034 x 86.670
Die area                                 11,804 um2                11,096.7 um2 (-6.0%)
Core (um)                                127.764 x 85.050          123.714 x 82.350
Utilization, start / routed              48.8% / 57.0%             52.1% / 60.3%
Wire length                              133,649 um                129,985 um
Setup, func, SS / TT / FF (ps)           +23.4 / +227.6 / +265.7   +30.9 / +243.5 / +277.0
Setup, shift, SS / TT / FF (ps)          +4,466.2 / +4,641.4 /     +4,464.3 / +4,639.5 /
                                         +4,735.2                  +4,734.2
Hold, both modes, SS / TT / FF (ps)      +30.5 / +18.7 / +10.7     +20.2 / +14.7 / +8.1
Insertion clk_core SS / FF (ps)          263.4-292.2 /             255.7-285.8 /
                                         151.5-177.7               146.5-169.8
Skew SS / FF (ps), derated at SS         28.8 / 26.2, 68.5         30.1 / 23.3, 67.4
Port skew at SS (ps)                     13.1                      7.9
Largest clock-tree slew at SS (ps)       88.3                      64.3
SLVT share                               10.47%                    8.28%
Flip-flops behind gates                  98.61% (4,891 of 4,960)   98.61% (4,891 of 4,960)
Static drop, VDD / VSS (estimate)        1.48% / 1.27%             1.12% / 1.26%
Full load, standard cells                11.16 mW                  11.03 mW (-1.1%)
Partial load, to full                    4.53 mW, 40.61%           4.57 mW, 41.42%
Idle, to full                            0.55 mW, 4.93%            0.56 mW, 5.03%
Power of the command (``power_mw``)      59.27 mW                  59.11 mW
Macro power (estimate)                   48.10 mW                  48.08 mW
Synthesized cells, registers             22,254, 4,960             22,254, 4,960
Placed cells of the function             26,402                    25,677
Spare and tie cells                      619 and 132               628 and 134
Scan chains                              695-696, 91               695-696, 91
Boundary arcs, model against flat        within 0.3 ps             within 0.3 ps
=======================================  ========================  ========================

No margin fell by more than 10 ps at SS for setup or at FF for hold.
Setup at SS gained 7.4 ps, and its worst path moved from the first-stage
product of lane 0 (``coefficient_q[3]`` to ``partial_i_low[16]``) to the
CORDIC of the coefficient engine (``stage[14][20]`` to ``stage[15][56]``).
Hold at FF fell by 2.6 ps, to +8.1 ps on the scan path from
``lanes[0].u_lane.product_q[14]`` to ``partial_q_low[17]``, where release
1.4 had its worst hold at the register-port input ``reg_addr[3]``. The
flow read +8.46 ps at FF after routing, above the +7 ps under which the
repair on extracted wires runs, so the repair changed no cell. Hold at SS
fell by 10.3 ps, to +20.2 ps, on the scan path from lane 1's
``path0_product_q[3][7]`` to lane 0's ``lane_sum_i[23]``, and stays far
from zero.

Run R23c placed the same plan with the same netlist, pins and mesh on
commit 98e4b92 and gave +28.3 ps of setup at SS and +11.3 ps of hold at
FF. Its floorplan DEF equals that of R24, but the two builds part in
global placement, and in R23c the flow read +6.59 ps at FF after routing
and its repair added 515 cells. The cause of the difference was not
traced.

The next table gives the macros, in um from the core's southwest corner,
from the final DEF of each run (R21 md5 98f6a5cc, R24 md5 da3e2b63).

=====================  ===========  ===================  ===========  ===================
Macro                  1.4 orient.  1.4 x, y (R21)       1.5 orient.  1.5 x, y (R24)
=====================  ===========  ===================  ===========  ===================
History A              MY           0, 43.008            MY           0, 40.320
History B              MY           23.976, 0            MY           23.976, 0
Path table             R0           69.660, 31.728       MY           23.976, 60.720
Coefficient store 0    MY           47.952, 68.208       MY           56.322, 65.520
Coefficient store 1    MY           47.952, 51.408       MY           56.322, 48.720
Coefficient store 2    MY           47.952, 16.800       MY           56.322, 16.800
Coefficient store 3    MY           47.952, 0            MY           56.322, 0
Hop schedule           R0           102.006, 21.552      R0           115.354, 0
=====================  ===========  ===================  ===========  ===================

Power by unit and clock-tree level
==================================

The next tables give the full-load run by unit and by level of the tree,
from ``make power-trace`` on the layouts of R21 and R24. All figures are
standard-cell power in mW at TT from activity without cell delays, so
glitch power is not in them.

=================  ======  ======  ==================  ======  ======
Unit               R21     R24     Level               R21     R24
=================  ======  ======  ==================  ======  ======
Lane 0             2.207   2.232   Root tree           0.321   0.342
Lane 1             2.337   2.335   Coarse gates        0.051   0.054
Lane 2             2.223   2.183   Below coarse gates  1.040   1.024
Lane 3             2.372   2.261   Fine gates          0.597   0.606
Combiner           1.012   1.013   Below fine gates    0.089   0.059
Engine             0.234   0.225   Flip-flops          3.700   3.768
History copies     0.197   0.192   Logic               5.363   5.182
Input port         0.130   0.125
Clock root         0.321   0.342
Other              0.128   0.128
Total              11.161  11.035  Total               11.161  11.035
=================  ======  ======  ==================  ======  ======

Standard-cell power at full load fell by 0.126 mW. By level, the logic
lost 0.181 mW, spread over every lane and the combiner, which hold 44 to
149 logic cells fewer each, and the buffers below the fine gates lost
0.030 mW, while the flip-flops gained 0.068 mW and the root tree, with 35
buffers against 30, 0.021 mW. By unit, lane 3 lost 0.111 mW, most of it
in the buffers below its coarse gate (22 against 37) and below its fine
gates (none against 11), and lane 2 lost 0.041 mW, while lane 0 gained
0.024 mW, with 23 buffers below its coarse gate against 11, and the clock
root 0.021 mW.

The partial run rose from 4.53 to 4.57 mW, because the buffers below the
coarse gates, most of all those of lane 0 and the combiner, which run in
it, gained 0.072 mW and the root tree 0.021 mW, while lanes 2 and 3, where
full load saved most, are stopped in it. Its ratio rose to 41.42%, 3.6 points under
the bar of 45%. Idle rose by 0.006 mW, the root tree less 0.015 mW of
logic, to 5.03%. The spare and tie cells draw 0.34 uW and the three
free-running leaves added beside the control-register clusters 16.6 uW in
each run.

Static drop
===========

VSS is now the worse rail. Its worst point is the BUFx8
``clkbuf_3_3__f__05310_`` at (66.04, 66.96 um), on the gated clock of lane
1, which feeds the read clock of coefficient store 1. It stands 1.5 um east
of the store column (x 58.48 to 64.56 um), where the VSS strap of M9 at x
= 63.22 um runs over the stores and has via stacks to the cell rails only
between the two store pairs. The VSS rails of these rows therefore take
their current from the stacks under the next VSS strap, 8.5 um east, at
1.26%. The worst point of VDD is coefficient store 0 itself (61.52, 76.22
um), at 1.12%. Flush north, it meets one VDD strap of M8 (y = 77.296 um,
the last of the pitch of 10.448 um), where each other store meets two, and
draws its 3 mW through that strap and its one crossing with the M9 strap
at x = 57.96 um. In R21 the worst point of VDD was the lane-2 flip-flop
``read_tap[0]`` at the west edge of coefficient store 2, at 1.48%.
