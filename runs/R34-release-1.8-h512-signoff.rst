=========================================================
R34  Release 1.8 sign-off of the derivative, recorded run
=========================================================

Run R34 is the recorded sign-off of the deep-history derivative
``matelasse_h512``. It ran on commit c402d61 in a clean clone beside the
lock with an empty build folder: ``make h512-finish h512-views`` (130 s,
final DEF md5 6d8cac74, the DEF of the last trial step R33d) and ``make
finish views`` for the base (122 s), then ``signoff run
signoff/matelasse_h512.toml -D build=build/h512 --record -j 8`` (1,364 s),
and beside it ``make h512-level-checks`` (the derivative's own scripts with
its LEF, pin-table and floorplan checks, 561 s), then ``make check-base
check-base-netlist check-ports check-level-faults``, ``make
h512-power-trace POWER_GRADE=matelasse_h512`` and the path classes on the
run's SS parasitics. The base is that of release 1.7: its netlist and final
DEF equal those of run R31, so its sign-off is R31's and was not repeated
here.

.. code-block:: text

   SIGNOFF PASS matelasse_h512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   goals setup_slack_func_SS_ns | 0.022329 (at least 0.01)
   goals power_mw | 67.675 (at most 70)
   goals bench_max_path_delay_ns | 3270.4 (at least 1800)
   ir drop/VSS | 1.460 % (at most 2), 10.2 mV at store 0 (69.9, 82.5)
   coverage lines | 99.784 % (at least 90), 923 of 925 covered
   coverage branches | 99.241 % (at least 90), 392 of 395 covered
   mutants all | 90 % (at least 85), 27 of 30 caught
   mutants control | 90 % (at least 70), 18 of 20 caught
   PASS: base DEF md5 begins c7b4eef1
   PASS: base netlist md5 begins e971ab5d, that of release 1.7
   PASS: matelasse_h512 has the 21 ports (224 bits) of matelasse, in the same order, directions and widths
   PASS: power at full load and power ratios

The die goal of the derivative (12,947 um2) joined its configuration after
this run, at commit 68bb4b8; the die of the run is 12,946.6 um2. Beside the
run, ``signoff run signoff/matelasse_h512.toml --only design,bench,mutants
--seed 3`` on the same clone gave the review draw at 27 of 30 over all
modules and 17 of 20 in control (311 s), with survivors 4, 22 and 23 over
all modules (a history copy's ``copy_active`` and one path enable stuck
at 1, a lane's slot reset lost) and 94, 99 and 101 in control. They were
not worked through one by one for this release, and none was proved
equivalent. Both draws meet the bar of 26.

Figures beside release 1.7
==========================

The next table sets the derivative beside the base at 1.25 GHz (run R31).
Cell counts leave out taps, fillers, spares and ties, as section 13.5 of
the integration notes counts them.

===========================================  ====================  ====================
Figure                                       Base, R31             Derivative, R34
===========================================  ====================  ====================
Setup, func, SS / TT / FF                    +19.2 / +147.6 /      +22.3 / +125.6 /
                                             +184.5 ps             +168.9 ps
Hold, func, SS / TT / FF                     +25.4 / +15.1 /       +24.8 / +15.5 /
                                             +7.0 ps               +7.0 ps
Hold, shift, FF                              +7.0 ps               +7.0 ps
Insertion of ``clk_core``, SS                247.5 to 281.0 ps     268.1 to 305.7 ps
Skew at SS, with derates                     33.5, 69.0 ps         37.6, 78.2 ps
Port skew                                    10.8 ps               13.1 ps
Synthesized cells, registers                 23,379, 4,963         24,127, 5,108
Placed cells of the function                 26,587                27,968
Standard-cell area, macros                   4,346.2, 1,823.1 um2  4,514.5, 2,525.3 um2
Die                                          11,304.3 um2          12,946.6 um2
Utilization, routed                          60.0%                 59.3%
Wire length                                  135,384 um            145,719 um
SLVT share                                   17.27%                11.35%
Gated flip-flops                             98.59%                98.63%
Standard cells, full load                    12.62 mW              13.14 mW
``power_mw``                                 62.80 mW              67.67 mW
Partial and idle, of full load               41.11%, 5.79%         41.37%, 5.15%
Static drop, VSS and VDD                     1.437%, 1.436%        1.460%, 1.379%
Spares, with ties; worst distance            2.36%, 2.87%;         2.24%, 2.72%;
                                             16.60 um              17.71 um
===========================================  ====================  ====================

Power
=====

The power trace splits standard-cell power at full load by unit and by
level of the clock tree, in mW, and the macros by instance (Liberty power
of the run, without the IR powers of the limits).

====================  =========  ==========  ====================  =========  ==========
Part                  Base, R31  Derivative  Macro                 Base, R31  Derivative
====================  =========  ==========  ====================  =========  ==========
Lanes                 10.272     10.676      History copy 0        2.123      0.910, 0.890
Combiner              1.149      1.142       History copy 1        2.134      1.107, 0.979
Engine                0.249      0.244       Hop schedule          3.491      0.132
History copies        0.219      0.367       Path table            0.338      0.339
Input port            0.140      0.138       Stores 0 to 3         14.093     14.181
Clock root            0.462      0.428       IR powers             28.0       36.0
Root tree             0.462      0.428
Coarse gates          0.069      0.064
Below coarse gates    1.072      1.343
Fine gates            0.687      0.656
Flip-flops            4.228      4.273
Logic                 6.070      6.183
Total                 12.624     13.136      Total                 50.18      54.54
====================  =========  ==========  ====================  =========  ==========

The history copies draw 0.15 mW more with their pin registers, and the lanes
0.40 mW more. The macros' Liberty power falls from 22.18 to 18.54 mW: with
a gate each, the four history macros take 3.89 mW against the base's two at
4.26 mW, and the gated schedule 0.13 mW against 3.49. The IR powers of the
limits add 8 mW for the two more macros, so ``power_mw`` keeps 2.33 mW to
its goal and standard-cell power 0.16 mW to its limit.

Worst setup path by class
=========================

The next table gives the worst setup slack at SS of each class of path on
the run's SS parasitics (``scripts/path_classes.tcl``), with the count of
endpoints under +30 ps (27 of 11,035).

=================  ====================  ==============================================
Class              Derivative (ps), <30  Worst path
=================  ====================  ==============================================
Lane multiplier    +22.3, 23             lane 0 ``coefficient_q[2]`` to ``partial_q_low[16]``
CORDIC             +24.8, 4              stage 12 to stage 13
Engine, other      +36.3                 ``capture_word[35]`` to ``product``
Timebase input     +39.0                 ``timebase_hop`` to ``hop_sampled``
Combiner           +44.4                 ``mask_late[3]`` to ``pair_i[1][18]``
Control            +56.5                 ``sample_bank`` to copy 0's ``access_write[0]``
Gate enables       +77.7                 ``sample_bank`` to a fine gate
ADC inputs         +82.8                 ``adc_valid`` to the sample gate
DAC outputs        +241.0                ``dac_q[18]``
SRAM writes        +384.3                schedule address
SRAM reads         +457.4                store 0 to ``coefficient_q[14]``
=================  ====================  ==============================================

The tightest paths are the lanes' partial products, as in the base. The
history's read multiplexer lies in the SRAM-read class, whose worst path is
a store read, so the multiplexer costs no margin of the grade. The
timebase input keeps 39.0 ps against 80.3 ps in the base, since the hop
sequencer stands further from the south pins in the larger core.

SLVT share
==========

The SLVT share of the base rose from 14.07% (run R28) to 17.27% (run R31)
for 117 more cells. The two builds were compared stage by stage, by unit,
by master and by slack on their own databases, and their flows were run
again from both netlists in both outlines and at three setup margins. The
rise comes from the sizing pass of the setup repair after the clock tree
(flow/cts.tcl). It took SLVT down by 375 cells in R28 and up by 477 in
R31, which is 852 of the 870 added SLVT cells. They are mostly full adders
and AND-OR cells of the lane multipliers (lanes: +763 SLVT cells; FAx1
SLVT from 641 to 958), whose RTL did not change. Neither the new outline
nor the carrier-table multiplexer explains it: the 1.6 netlist in the 1.7
outline ends at 11.31%, and the 1.7 netlist without the multiplexer at
17.11%. Setup margins of 0, 5 and 10 ps give 14.27%, 17.27% and 16.84%,
so the share is not monotonic in the margin either. R31's extra SLVT cells
did not make it faster (its worst slack is 10 ps below R28's), and about
330 of them sit on paths with at least 100 ps of slack. The share is
therefore a result of where the repair starts, with about three points of
scatter between builds at the same slack. The derivative ends at 11.35%
with the same flow. The reruns were not detail-routed or timed by the
sign-off command, and no run tried swapping the surplus SLVT cells back.

Not run: DRC beyond the default draw, power with delay-annotated activity,
boundary arcs of the derivative's Liberty models, and the release run
from a clean checkout with ``--release``, which run R35 makes.
