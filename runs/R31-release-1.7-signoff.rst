==========================================
R31  Release 1.7 sign-off, recorded run
==========================================

Run R31 is the recorded sign-off of release 1.7, the RTL with the carrier
tables laid out from RTL in the 52% outline of its netlist and signed off
at both speed grades. It ran on commit 3341286 in a clean clone beside the
lock with an empty build folder: ``make finish views`` (144 s, final DEF
md5 c7b4eef1, the DEF of the trial R30), then ``signoff run
signoff/matelasse.toml --record -j 4`` in that clone and ``signoff run
signoff/matelasse_1g25.toml --record -j 4`` in a second clone of the same
commit on the same build, side by side (2,535 s and 2,561 s), then ``make
check-base``, ``eco-test-change``, ``check-own``, ``check-own-faults``,
``boundary-arcs`` and ``path-classes``, and ``power-trace`` for each grade,
one after the other.

.. code-block:: text

   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS matelasse_1g25: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals setup_slack_func_SS_ns | 0.019176 (at least 0.01)          (matelasse_1g25)
   goals power_mw | 62.803 (at most 66.5)                           (matelasse_1g25)
   goals power_mw | 59.459 (at most 59.7)                           (matelasse)
   goals die_area_um2 | 11304 (at most 11650)
   ir drop/VSS | 1.437 % (at most 2), 10.1 mV at clkbuf_leaf_8__05313_ (66.204, 67.5)   (matelasse_1g25)
   coverage lines | 99.778 % (at least 90), 898 of 900 covered
   coverage branches | 99.208 % (at least 90), 376 of 379 covered
   mutants all | 90 % (at least 85), 27 of 30 caught
   mutants control | 85 % (at least 70), 17 of 20 caught
   PASS: base DEF md5 begins c7b4eef1
   route: 48 nets routed again, 0 violations left                   (test change)
   PASS  slack        36 of 36 items passed                         (test change, 1.25 GHz)

The record option wrote 19 figures for each configuration to
runs/signoff.csv of its clone, and the two sets were joined in the
committed file. The lock passed with the limits of both grades, the only
files it holds now. Every own step passed: the clock-tree check in each
grade's functional constraints and in shift at SS and FF, the cell shares,
the scan shift (128 bits through each of the 8 chains), the four-state run
(``dac_valid``, ``reg_ack`` and ``reg_error`` known after a 40 ns reset),
the spare check of the final DEF and of every stage from the spare stage
on, and the power ratios of both grades on their six power runs (1,062 s
for ``check-own``). Every bad-input case failed as it must, and the 34
planted assertion faults fired (111 s for ``check-own-faults``). The
boundary arcs of the models lie within 0.3 ps of the flat layout at every
corner; that table names the commit "with changes", because the record
option had already rewritten runs/signoff.csv of the clone.

The metal-only test change
==========================

``make eco-test-change`` mapped SCRATCH[13:11] onto 23 spares of x3y1 and
x3y2 (3 flip-flops, 20 gates, 5 base pins moved), checked its names in two
new syntheses of the unchanged RTL (as the base and with the constraints of
the other grade), wired it on the routed base, routed its 48 nets (23 new,
16 existing and 9 tie nets) on M2 to M5 with no violation, spliced them
into the base DEF and finished it (258 s in all). The spare check of the
changed DEF passed with the used spares listed (39 complete clusters,
worst distance 17.28 um, no cell beyond 20 um). It reports that x3y1 and
x3y2 no longer hold the control-register mix, which the change spends. The sign-off command's
slack check then timed the changed DEF at 800 ps on its own extracted
wires, and passed, 36 of 36 items. The next table gives the block's worst
slack and that of the change's own endpoints.

======  ======  =====  ==========  ===========  ===============================================
Mode    Corner  Check  Block (ps)  Change (ps)  Endpoint of the change
======  ======  =====  ==========  ===========  ===============================================
func    SS      setup  +19.2       +146.2       ``u_control_registers.access_read_data[12]/D``
func    FF      hold   +6.9        +17.6        ``spare_x3y2_flop_0/SI``
func    SS      hold   +25.5       +44.2        ``u_hop_sequencer.next_pointer[6]/SI``
shift   FF      hold   +6.9        +17.6        ``spare_x3y2_flop_0/SI``
======  ======  =====  ==========  ===========  ===============================================

Hold at FF of the block reads +6.9 ps on the changed layout against +7.0
ps on the base, on an untouched lane path. The difference was not traced
further. Timing at 1.125 GHz, DRC and LVS of the changed GDS and an
equivalence proof of the change were not run, since the test change has
no RTL of its own.

Mutant draws and coverage
=========================

The sign-off draw of the recorded run caught 27 of 30 and 17 of 20, with
the survivors of release 1.6 (7, 17, 19, 97, 99 and 109). The review draw
(``--only mutants --seed 3``) ran beside the recorded run on a clone of
commit 343772b, whose RTL and testbench are those of 3341286, and caught
25 of 30 and 18 of 20, with survivors 5, 10, 21, 24 and 31 over all
modules and 94 and 108 in control. A differential testbench, outside the
project, ran each draw's mutated netlist beside the unmutated RTL on the
same random legal stimulus and compared every output at every core edge:
over 360 runs no survivor changed an output, while it flagged 41 of the 43
mutants that the review draw caught. The review draw stays below its bar,
as tb/pending records.

Coverage reached 898 of 900 lines and 376 of 379 branches. The 1.6
testbench on the 1.7 RTL reached 896 lines and 374 branches, the two
missing lines being CARRIER's write and read and the missing branch table
1 of the engine's lookup.

Figures
=======

The next table sets release 1.6 (run R28) beside release 1.7 at both
grades. Timing is the sign-off command's, on extracted wires, and the
clock figures are those of scripts/clock_tree_check.tcl.

=======================================  ========================  ========================  ========================
Figure                                   1.6 at 1.25 GHz (R28)     1.7 at 1.125 GHz          1.7 at 1.25 GHz
=======================================  ========================  ========================  ========================
Setup, func, SS / TT / FF (ps)           +29.4 / +152.7 / +184.4   +108.1 / +236.5 / +273.4  +19.2 / +147.6 / +184.5
Hold, func, SS / TT / FF (ps)            +25.8 / +16.2 / +8.2      +25.4 / +15.1 / +7.0      +25.4 / +15.1 / +7.0
Setup, shift, SS (ps)                    +4,463.8                  +4,481.5                  +4,481.5
Hold, shift, FF (ps)                     +8.2                      +7.0                      +7.0
Insertion, clk_core, SS (ps)             250.5 to 285.9            247.5 to 281.0            247.5 to 281.0
Insertion, clk_core, FF (ps)             144.9 to 168.8            142.6 to 164.6            142.6 to 164.6
Skew, SS / FF (ps)                       35.4 / 23.9               33.5 / 22.0               33.5 / 22.0
Skew with derates, SS (ps)               71.1                      69.0                      69.0
Port skew, clk_core, SS (ps)             11.9 (at most 40.0)       10.8 (at most 44.4)       10.8 (at most 40.0)
Worst tree slew, SS (ps)                 63.5                      64.1                      64.1
Synthesized cells (sign-off count)       23,262                    23,379                    23,379
Placed cells of the function             26,458                    26,587                    26,587
Standard-cell area (um2)                 4,330.1                   4,346.2                   4,346.2
Die (um)                                 128.034 x 86.670          129.222 x 87.480          129.222 x 87.480
Utilization, routed                      61.0%                     60.0%                     60.0%
Wire length (um)                         132,861                   135,384                   135,384
SLVT share (with spares)                 14.07% (13.67%)           17.27% (16.79%)           17.27% (16.79%)
Gated flip-flops                         98.61%                    98.59%                    98.59%
Standard-cell power, full (mW)           12.69 (at most 13.0)      11.38 (at most 11.6)      12.62 (at most 13.0)
power_mw                                 62.86 (goal 66.5)         59.46 (goal 59.7)         62.80 (goal 66.5)
Partial / idle, of full                  40.00% / 5.47%            41.15% / 5.87%            41.11% / 5.79%
Static drop, VSS / VDD                   1.45% / 1.18%             1.295% / 1.294%           1.437% / 1.436%
=======================================  ========================  ========================  ========================

The worst setup path at 1.25 GHz runs from ``lanes[1].u_lane.coefficient_q[11]``
into ``partial_i_high[18]`` of the same lane (+19.2 ps), and the next from
``lanes[1].u_lane.operand_sample[0]`` into the partial products (+24.5 ps).
Hold is the same at both grades, +7.0 ps at FF on a path of lane 3
(``path0_product_q[3][18]`` to ``path0_product_q[1][18]``) and +25.4 ps at
SS. The static drop is now almost equal on the two rails. Its worst VDD
point is a cell just west of coefficient store 1 (57.267, 63.45 um), and
its worst VSS point a leaf buffer of a gated branch just east of the store
column beside the abutment of stores 0 and 1 (66.204, 67.5 um).
The next table gives the worst setup slack at SS of each class of path
(``make path-classes``, on the sign-off command's SS parasitics of each
grade), with the count of endpoints under +30 ps at 1.25 GHz. It equals
that of the trial R30, whose DEF this is.

=================  =================  ======================
Class              1.125 GHz (ps)     1.25 GHz (ps), <+30
=================  =================  ======================
Lane multiplier    +107.8             +18.9, 20
CORDIC             +112.7             +23.8, 2
Engine, other      +142.0             +53.1
Combiner           +153.9             +65.0
Control            +163.3             +74.4
Timebase input     +169.2             +80.3
ADC inputs         +230.2             +141.3
Gate enables       +248.2             +159.3
DAC outputs        +293.8             +204.9
SRAM writes        +316.7             +227.8
SRAM reads         +548.8             +459.9
=================  =================  ======================

The power trace splits standard-cell power at full load by unit and by
level of the clock tree (``make power-trace``), in mW.

====================  ================  ================  ================
Part                  1.6 at 1.25 GHz   1.7 at 1.125 GHz  1.7 at 1.25 GHz
====================  ================  ================  ================
Lanes                 10.409            9.257             10.272
Combiner              1.114             1.036             1.149
Engine                0.242             0.225             0.249
History copies        0.212             0.198             0.219
Input port            0.144             0.126             0.140
Clock root            0.438             0.416             0.462
Other units           0.136             0.121             0.133
Root tree             0.438             0.416             0.462
Coarse gates          0.052             0.062             0.069
Below coarse gates    1.079             0.966             1.072
Fine gates            0.684             0.619             0.687
Below fine gates      0.041             0.033             0.037
Flip-flops            4.269             3.811             4.228
Logic                 6.130             5.472             6.070
Total                 12.693            11.378            12.624
====================  ================  ================  ================

The lanes draw 0.14 mW less than in release 1.6 at 1.25 GHz and the
combiner 0.04 mW more. The engine, which holds the new tables, draws
0.007 mW more, and the clock root 0.02 mW more on the longer trunk of the
larger core. The macros draw 48.08 mW and 50.18 mW, so power_mw keeps
0.24 mW and 3.70 mW to its goals.

A clean clone of b2503f6 (the tools' list of steps on top of 3341286) ran
``.ci/run`` with an empty HOME beside the own checks of this run and gave
5 passed, 0 failed in 19 min 17 s. Its two early sign-off runs, 2.5
minutes each one after the other, now run side by side (commit e99827c,
2 min 38 s for both in that clone).

Not run: DRC beyond the default draw (36 of the die's 117 windows), power
with delay-annotated activity, timing of the test change at 1.125 GHz, and
the release run from a clean checkout with ``--release``, which run R32
makes.
