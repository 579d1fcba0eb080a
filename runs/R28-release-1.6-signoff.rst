==========================================
R28  Release 1.6 sign-off, recorded run
==========================================

Run R28 is the recorded sign-off of release 1.6, the RTL of release 1.5
synthesized and laid out for 800 ps in the 1.5 outline, and signed off at
both speed grades. It ran on commit 652a0ba in a clean clone with an empty
build folder: ``make finish views`` (264 s, final DEF md5 999c9282, the
DEF of the trial R27), then ``signoff run signoff/matelasse.toml --record
-j 4`` in that clone and ``signoff run signoff/matelasse_1g25.toml
--record -j 4`` in a second clone of the same commit on the same build,
side by side (2,516 s and 2,411 s), then ``make check-base``,
``check-eco-map``, ``check-own``, ``check-own-faults``, ``boundary-arcs``,
``path-classes`` and ``power-trace`` for each grade, one after the other,
3,464 s in all. The LEF equals the LEF of release 1.5 byte for byte (md5
54d96890), and the LEF check passed against the 1.5 pin table.

.. code-block:: text

   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS matelasse_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals setup_slack_func_SS_ns | 0.029357 (at least 0.01)            (matelasse_1g25)
   goals power_mw | 62.858 (at most 66.5)                             (matelasse_1g25)
   goals power_mw | 59.509 (at most 59.7)                             (matelasse)
   ir drop/VSS | 1.4509 % (at most 2), 10.2 mV at clkbuf_leaf_11__05309_ (66.042, 17.82)   (matelasse_1g25)
   PASS: base DEF md5 begins 999c9282
   spare_map: 21 spares, 3 flip-flops, 6 moved pins

Every step passed but ``check-own``. Its clock tree, cell-share, scan
shift, four-state and spare checks passed, and all six power runs passed
the sign-off power check, but the power-ratio script failed on both
grades: "the power check did not measure the run test=workload (59.51 mW
on the run test=workload +period_ns=0.8889, ...)". The power runs pass the
grade's period to the bench, which names the run after it, and the script
matched the test's name only when a comma followed it. Commit 0667063
lets plusargs follow the name and adds a bad-input case for a run of
another test. The script was then run again on the six power reports of
R28, unchanged, and passed on both grades (figures below). Every bad-input
case failed as it must, and the 34 planted assertion faults fired. The
record option wrote 19 figures for each configuration to runs/signoff.csv
of its clone, and the two sets were joined in the committed file.

The next table sets release 1.5 (run R24) beside release 1.6 at both
grades. Timing is the sign-off command's, on extracted wires, and the
clock figures are those of scripts/clock_tree_check.tcl, which gives the
same tree in the functional constraints of either grade.

=======================================  ========================  ========================  ========================
Figure                                   1.5 at 1.125 GHz (R24)    1.6 at 1.125 GHz          1.6 at 1.25 GHz
=======================================  ========================  ========================  ========================
Setup, func, SS / TT / FF (ps)           +30.9 / +243.5 / +277.0   +118.3 / +241.6 / +273.3  +29.4 / +152.7 / +184.4
Hold, func, SS / TT / FF (ps)            +20.2 / +14.7 / +8.1      +25.8 / +16.2 / +8.2      +25.8 / +16.2 / +8.2
Setup, shift, SS (ps)                    +4,464.3                  +4,463.8                  +4,463.8
Hold, shift, FF (ps)                     +8.1                      +8.2                      +8.2
Insertion, clk_core, SS (ps)             255.7 to 285.8            250.5 to 285.9            250.5 to 285.9
Insertion, clk_core, FF (ps)             146.5 to 169.8            144.9 to 168.8            144.9 to 168.8
Skew, SS / FF (ps)                       30.1 / 23.3               35.4 / 23.9               35.4 / 23.9
Skew with derates, SS (ps)               67.4                      71.1                      71.1
Port skew, clk_core, SS (ps)             7.9 (at most 44.4)        11.9 (at most 44.4)       11.9 (at most 40.0)
Worst tree slew, SS (ps)                 64.3                      63.5                      63.5
Synthesized cells                        22,254                    23,262                    23,262
Placed cells of the function             25,677                    26,458                    26,458
Standard-cell area (um2)                 4,261.2                   4,330.1                   4,330.1
Utilization, routed                      60.3%                     61.0%                     61.0%
Wire length (um)                         129,985                   132,861                   132,861
SLVT share (with spares)                 8.28% (8.04%)             14.07% (13.67%)           14.07% (13.67%)
Gated flip-flops                         98.61%                    98.61%                    98.61%
Standard-cell power, full (mW)           11.03                     11.44 (at most 11.6)      12.69 (at most 13.0)
power_mw                                 59.11                     59.51 (goal 59.7)         62.86 (goal 66.5)
Partial / idle, of full                  41.42% / 5.03%            40.04% / 5.54%            40.00% / 5.47%
Static drop, VSS / VDD                   1.26% / 1.12%             1.31% / 1.12%             1.45% / 1.18%
=======================================  ========================  ========================  ========================

The worst setup path at 1.25 GHz runs from ``lanes[0].u_lane.product_tap[1]``
to ``lane_sum_i[28]`` of the same lane (+29.4 ps), and the next from
``lanes[1].u_lane.operand_sample[2]`` into the partial products (+29.5 ps).
At 1.125 GHz the same paths keep +118.3 ps, the 88.9 ps of the period. Hold
is the same at both grades, +8.2 ps at FF on a scan path of lane 1
(``lane_sum_q[17]`` to ``path0_product_q[3][15]``) and +25.8 ps at SS in
the engine.

The next table gives the worst setup slack at SS by class of path, from
the flow's timer on the sign-off command's SS parasitics (``make
path-classes``), with the count of endpoints under +30 ps. This timer
reads up to 4 ps below the sign-off command on the same paths.

=================  ======================  ======================  ======================
Class              1.5 layout at 800 ps    1.6 at 1.125 GHz        1.6 at 1.25 GHz
=================  ======================  ======================  ======================
Lane multiplier    -57.3, 235 under +30    +114.6                  +25.7, 7 under +30
CORDIC             -58.8, 79 under +30     +112.1                  +23.2, 2 under +30
Engine, other      -51.5, 47 under +30     +142.1                  +53.2
Combiner           -19.6, 8 under +30      +167.9                  +79.0
Control            +9.6, 3 under +30       +192.7                  +103.8
SRAM reads         +456.8                  +549.9                  +461.0
Gate enables       +149.9                  +238.0                  +149.1
Timebase input     +90.3                   +177.1                  +88.2
DAC outputs        +230.2                  +309.2                  +220.3
Resets             +460.0                  +534.7                  +445.8
Scan ports         +284.3                  +426.3                  +337.4
Crossings          +604.0                  +713.5                  +624.6
=================  ======================  ======================  ======================

The power trace splits standard-cell power at full load by unit and by
level of the clock tree (``make power-trace``), in mW.

====================  ===========  ================  ================
Part                  1.5 (R24)    1.6 at 1.125 GHz  1.6 at 1.25 GHz
====================  ===========  ================  ================
Lanes                 9.011        9.380             10.409
Combiner              1.013        1.004             1.114
Engine                0.225        0.219             0.242
History copies        0.192        0.191             0.212
Input port            0.125        0.130             0.144
Clock root            0.342        0.395             0.438
Other units           0.127        0.123             0.136
Root tree             0.342        0.395             0.438
Coarse gates          0.054        0.046             0.052
Below coarse gates    1.024        0.972             1.079
Fine gates            0.606        0.617             0.684
Below fine gates      0.059        0.037             0.041
Flip-flops            3.768        3.847             4.269
Logic                 5.182        5.526             6.130
Total                 11.035       11.440            12.693
====================  ===========  ================  ================

At 1.125 GHz the new netlist draws 0.41 mW more than release 1.5, of
which 0.34 mW is logic (larger and faster cells, 14.07% SLVT against
8.28%) and 0.08 mW flip-flops, within the 11.6 mW target. At 1.25 GHz
every part scales close to the clock (12.69 / 11.44 = 1.110 against
1.111). The macros draw 48.07 mW and 50.17 mW, so power_mw keeps 0.19 mW
and 3.64 mW to its goals.

The worst static drop of both grades is on VSS at a leaf buffer of the
gated tree, ``clkbuf_leaf_11__05309_`` at (66.042, 17.82) um, in the
first sites east of coefficient store 3 (the store column spans x =
58.48 to 64.56 um). The VSS strap on M9 at x = 64.02 um stands over the
store column, where its via stacks reach no row, so these rows take VSS
from the strap at 74.54 um over the M1 and M2 rails. Along the row the
drop falls from 10.16 mV at x = 66 um to 2.2 mV at x = 74 um at 1.25 GHz.
It is the point of release 1.5 (a leaf buffer east of stores 0 and 1 at x
= 66.042 um), moved to the south half with the new placement. The worst
VDD point stays at coefficient store 0. At 1.45% the faster grade keeps
0.55 points of the 2% limit.

The own checks read 26,458 placed cells of the function and 628 spare and
134 tie cells: a spare share of 2.37%, 2.88% with the tie cells, worst
distance 16.25 um to a complete cluster, and seven control-register
clusters with a free-running leaf within 7.67 um. The scan chains hold
695 and 696 flip-flops on clk_core and 91 on clk_reg. The scan shift runs
at the shift mode's 10 ns and the four-state check at 888.9 ps. Neither
was run at 800 ps, since neither depends on the core period. The boundary arcs of the Liberty models lie within
0.3 ps of flat timing at SS, TT and FF.

Not run on release 1.6: the review draw of mutants (seed 3), since the RTL
is that of release 1.5 and the draw repeats on the same RTL; a DRC draw
other than the standard one (36 of 117 windows); and the test change of
the metal-only flow beyond its spare map.
