==============================================
R03  Routed layout and the first full sign-off
==============================================

The flow of commit b457bd6 from RTL to GDS (clock tree, repair at SS and
FF, routing on M2 to M7, fill and the GDS merge), followed by a whole run
of the sign-off command in both modes at SS, TT and FF, and by the own
checks. A clean rebuild of that commit gave a DEF identical to the one
signed off.

Run 1 and its fix
=================

The first routed layout (M9 straps every 21.6 um for each net) passed
every layout and timing check but failed the static drop and two bench
runs at gate level. The sign-off report said:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 933 s
           fail drop/VDD: 2.0689 % (at most 2), 14.5 mV at rebuffer1528 (48.843, 58.05)
   FAIL  gatesim      20 of 22 items passed, 863 s
           fail synth/test=reset_core: fails from seed1, seed2, seed3, ones: BENCH FAIL (2 errors)
   FAIL  crossings    1 of 2 items passed, 243 s
           fail unlisted/func: 83 crossings with no [[crossing]] entry

The worst drop lay in the rows between history copy 0 and the coefficient
stores, which were fed from one side only: the M9 strap at the stores'
west edge could not reach the rails through the macro. Halving the M9
pitch to 10.8 um gave every such row a stack on each side. The gate-level
failure was the bench's own: it compared a path-table word after writes
made inside a core reset with a value it had never written, while the
netlist run starts its memories at random. The bench now writes the word
first. The crossings were listed in the configuration with their schemes.

Sign-off
========

The second run ended as follows.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 36138 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeregfile_32x46
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The next table gives the figures of both runs from the report and the own
checks.

=======================================  ===================  ===================
Figure                                   Run 1 (21.6 um M9)   Run 2 (10.8 um M9)
=======================================  ===================  ===================
Setup slack, func, SS / TT / FF          +30.2 ps             +27.6 / +235.0 / +270.2 ps
Hold slack, func, SS / TT / FF           not read             +23.6 / +15.0 / +8.3 ps
Setup slack, shift, SS                   not read             +4,485 ps
Static IR drop, worst rail               2.07% (VDD)          1.06% (VSS), 0.91% (VDD)
Total power at TT (macros 38.5 mW)       44.3 mW              44.4 mW
Placed cells (sign-off count)            not read             28,090
Utilization                              not read             59.2%
Router violations, DRC markers judged    0, 0                 0, 0
Line / branch coverage                   99.8% / 99.2%        99.8% / 99.2%
Mutants caught (all / control)           90% / 85%            90% / 85%
=======================================  ===================  ===================

A ``make signoff`` from a clean checkout of commit 8d46de5, whose flow and
RTL equal those of b457bd6, rebuilt the layout to GDS and gave the same
verdict, now with the record check comparing its figures with
runs/signoff.csv:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In that checkout the scan-shift and four-state checks could not read their
files, since the simulator was given paths relative to another folder;
commit ac0f329 passes absolute paths, and both then passed there.

Own checks
==========

The own checks ran on the rebuilt layout of the same commit.

======================================  =========================================
Check                                   Result
======================================  =========================================
clk_core insertion, SS                  249.1 to 281.8 ps, skew 32.6 ps
clk_core insertion, FF                  148.3 to 167.7 ps, skew 19.4 ps
clk_core skew, early against late       69.1 ps at SS (printed, not judged)
SLVT share of cells                     7.47%
Flip-flops behind clock gates           98.97% (5,564 of 5,622)
Scan shift, eight chains                128 bits through each, no error
Control outputs after reset             never unknown over 4,494 core cycles
Idle and partial power ratios           idle 13.4%, partial 59.5%
======================================  =========================================

What is not met or not checked
==============================

Standard-cell power at partial load (antennas 0 and 1, paths 0 to 3) is
59.5% of full load (3.50 of 5.89 mW, from three sign-off power runs at TT
on the bench's workload, partial and idle runs), against at most 45%. Idle
is 13.4% and passes. An earlier look at the instance power of the first
layout (run R03a) put each active lane's flip-flops at 0.39 mW in the
partial run against 0.46 mW at full load, though half of their taps are
disabled, the clock network at 1.28 of 1.64 mW, and the combiner and
engine no lower than at full load. The lanes' datapath registers load only
on enabled taps, so the cost more likely lies in the clock pins of the
fine gates and flip-flops of the two active lanes, which their coarse gates
keep clocked in every cycle of a sample. This has not been traced to the
instance level. The miss stands in signoff/pending.

The placed count of 28,090 cells lies far below the requirements' 48,000
(specification, section 19). Macro power and every figure on a macro path
rest on typical-only, abstract macro views and are estimates. The DRC deck
ran on 36 of the die's 140 windows. The static drop was analysed with
the supplies fed at their M9 pins, not at real bump positions.
