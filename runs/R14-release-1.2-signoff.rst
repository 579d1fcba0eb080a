===========================================
R14  Release 1.2, sign-off of the new base
===========================================

Release 1.2 is a new base layout built from RTL. Its RTL holds the
SATURATED bits of release 1.1, which the ECO of 1.1 had added as a patch,
and drops the first lanes' path-1 delay-match register (design review,
DR-29). The floorplan keeps the 1.0 core and places every signal pin from
the table of the 1.0 abstract, and the spare stage places 40 clusters of
spare cells between detailed placement and the clock tree (run R13).

Run R14a, on commit 94b6b15, ran ``make finish views``, a whole run of the
sign-off command with ``--record``, ``make check-own``, ``make
check-own-faults`` and ``make boundary-arcs`` in one build folder. Run R14
is the recorded sign-off run on commit 6ba2edc, which changes the
testbench alone. Its ``make finish views`` found every stage up to date,
so R14 signs off the same final DEF (md5 e358fec8) as R14a, and the own
scripts, fault cases and arcs of R14a stand for that DEF.

R14a: gate-level bench
======================

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1228 s
           fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL (16 errors),
           after: [31532000] ERROR path-table read at W = E+24: seen 0xb3167225, expected 0x0
           fail final/test=registers: (the same)
   SIGNOFF FAIL matelasse (not signed off): 27 passed; failed: gatesim

The new reads of the ``registers`` run around a swap took words of all
four path-table snapshots, and the run loads only snapshots 0 and 2. The
RTL's memory model starts at zero, so the RTL bench passed, but the
netlist runs fill every memory at random or with ones, and the 16 reads of
words that were never loaded returned those values. The design was not at
fault. Commit 6ba2edc takes the words from snapshots 0 and 2, and the
gate-level check alone then passed, 24 of 24, on the same netlists.

R14: sign-off
=============

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.027247 ns (at least 0), lanes[0].u_lane.coefficient_i[1]$_DFFE_PP_/QN to lanes[0].u_lane.qi_low[18]$_DFFE_PP_/D
           hold/func/FF : 0.006497 ns (at least 0), lanes[0].u_lane.iq_product[2]$_DFFE_PP_/QN to lanes[0].u_lane.qi_product[5]$_DFFE_PP_/SI
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD : 1.4671 % (at most 2), 10.3 mV at clkbuf_0__06058_ (24.192, 31.05)
           drop/VSS : 1.2431 % (at most 2), 8.7 mV at clkbuf_leaf_8__06057_ (57.834, 34.56)
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  goals        5 of 5 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS and hold at FF are set beside those of release 1.0 (run R08)
in the next table, as the margin rule asks. Neither lost more than 10 ps,
so no path is diagnosed here. The worst setup path is again a lane's
coefficient register into its multiplier (``lanes[0].u_lane.coefficient_i[1]``
to ``lanes[0].u_lane.qi_low[18]``, +27.2 ps). The worst hold path at FF is
now a scan hop between two product registers of lane 0 behind different
fine gates (+6.5 ps), where R08 had the engine's coefficient register into
a coefficient store's write data (+7.0 ps). The static drop rose from
1.29% to 1.47%. Its worst point moved from a coefficient store to a clock
buffer at (24.2, 31.1 um), the root of a gated branch beside History B,
and the cause was not traced further, since the drop stays within its
limit of 2%.

Results
=======

The next table sets release 1.2 beside releases 1.0 (run R08) and 1.1 (run
R11). Spare and tie cells are counted apart from the function's cells.

==========================================  ==============  ==============  ======================
Figure                                      R08 (1.0)       R11 (1.1)       R14 (1.2)
==========================================  ==============  ==============  ======================
Sign-off command                            PASS            PASS (ECO)      PASS
Setup WNS, func, SS                         +25.5 ps        +25.5 ps        +27.2 ps
Hold WNS, func, FF                          +7.0 ps         +7.0 ps         +6.5 ps
Hold WNS, func, SS                          +26.7 ps        +26.7 ps        +23.0 ps
Port skew                                   10.0 ps         8.4 ps          5.6 ps
``clk_core`` insertion at SS                247.2-285.9 ps  247.1-286.2 ps  246.5-282.4 ps
``clk_core`` skew at SS, FF                 38.7, 26.4 ps   39.1, 26.5 ps   35.9, 24.5 ps
Static drop, worst rail                     1.29%           1.29%           1.47%
Synthesized cells                           24,225          24,604          24,434
Registers                                   5,750           5,761           5,709
Placed cells of the function                28,272          28,379          28,101
Spare cells, tie cells                      none            none            645 (85 flip-flops), 160
Spare share, with tie cells                 none            none            2.30%, 2.86%
Worst distance to a complete cluster        none            none            17.47 um
SLVT share                                  7.74%           7.74%           9.04% (8.79% with spares)
Gated flip-flops                            98.99%          98.92%          98.91% (97.46% with spares)
Scan chains on ``clk_core``, ``clk_reg``    808-809, 91     808-816, 91     802-803, 91
Idle, partial to full power                 3.97%, 37.54%   4.01%, 37.62%   4.18%, 38.34%
Full-load standard-cell power               13.82 mW        13.85 mW        13.70 mW
Coverage, lines and branches                99.8%, 99.2%    99.8%, 99.2%    99.8%, 99.2%
Mutants, sign-off draw                      27/30, 17/20    27/30, 17/20    27/30, 17/20
Mutants, review draw (seed 3)               not run         24/30, 17/20    25/30, 18/20
LEF against the 1.0 abstract                                equal           equal, 226 pins
==========================================  ==============  ==============  ======================

Mutant draws
============

The sign-off draw is the mutant check of the sign-off command in this
run. The review draw is the same check with ``--seed 3``, run alone on
commit 6ba2edc (``signoff run signoff/matelasse.toml --only mutants --seed
3``). Both are on the RTL of release 1.2 with its new bench cases.

.. code-block:: text

   sign-off draw, run R14
   all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   survivors 7, 17, 19 (all) and 92, 98, 105 (control): step depth reset, control
   access reset, lane 2 operand slot, lane 0 final-add slot, history A read
   enable, fill-expected flag
   
   review draw, seed 3
   FAIL  mutants      1 of 2 items passed, 269 s
   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)
   survivors 5, 7, 10, 23, 30 (all) and 95, 100 (control): step depth reset,
   lane 0 product slot, history A clock gate enable, lane 3 and lane 0 tap
   sequencer stop, lane 2 read-stage reset value, lane 1 antenna-active flag

Every survivor of both draws changes no port, and each has an RTL
assertion with a planted fault that fires while the bench passes, or a
proof, as specification section 18 lists them. The mutant check simulates
without assertions, so they still count as survivors. The review draw
stays below its bar of 26 over all modules. Its lane-sum mutant of lane 1
(number 92), a survivor in the run of commit a15bac9, was proved equivalent
by the mutant check in this run, and ``make proof-lane-sum`` proves it
equivalent where the combiner takes the sums.

Own scripts
===========

Every own script passed on the final DEF, and every bad-input case failed
as it must, the new ones among them: the LEF with a moved pin, the spare
DEFs with a cluster removed, a floating input and an excess share, a spare
flip-flop clocked from the combiner's coarse gate, and a clocked spare
flip-flop on no chain.

.. code-block:: text

   PASS: clock tree, func mode at SS        (and func FF, shift SS, shift FF)
   FIGURE slvt_share_pct 9.04
   FIGURE gated_flop_share_pct 98.91
   PASS: 128 bits through each of 8 chains
   PASS: dac_valid, reg_ack and reg_error known after a 40 ns reset
   FIGURE spare_share_with_ties_pct 2.86
   FIGURE spare_distance_um 17.47
   PASS: spare check of build/final/matelasse.def (and of 6_spares, 7_cts, 8_route, 8_eco)
   FIGURE power_idle_to_full_pct 4.18
   FIGURE power_partial_to_full_pct 38.34
   PASS: build/views/matelasse.lef equals the reference abstract, 226 pins, 270 rows
   PASS: all 32 planted faults fired their assertions

Not run or not met
==================

The DRC deck ran on 36 of the die's 126 windows, in the default draw only.
Macro figures rest on typical-only, abstract views and are estimates. The
review draw of mutants stays below its bar, as above.
