===============================================
R07  Sign-off of the closed layout with the ECO
===============================================

A fresh clone of commit a22106c, beside a copy of the locked limits, ran
``make finish views``, then a whole run of the sign-off command with
``--record`` (which wrote runs/signoff.csv, committed as 78b9bad), then
``make check-own`` and ``make check-own-faults``. The layout holds the fine
gates of run R05, the held antenna registers of run R06 and the ECO stage,
and its DEF equals the one of run R06.

ECO stage
=========

The stage read the routed database at SS and FF with extracted parasitics
and found nothing to repair, so it wrote the database unchanged:

.. code-block:: text

   eco before setup ss  WNS    19.30 ps  TNS      0.00 ps
   eco before hold  ff  WNS     7.72 ps  TNS      0.00 ps
   eco before hold  ss  WNS    24.36 ps  TNS      0.00 ps
   eco before violators  slew 0  capacitance 0  fanout 0
   eco: repairs none
   eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted

Its slacks are the layout tool's own; sign-off's are below. On a scratch
copy of an earlier routed layout, worsened by 113 Vt swaps of equal
footprint, the same stage took setup at SS from -97.5 to +5.1 ps by
resizing 20 cells and rerouting 78 nets, with no router violation. That
trial's script was not kept, and its layout was not signed off.

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD : 1.4006 % (at most 2), 9.8 mV at _40028_ (48.492, 35.91)
           drop/VSS : 1.0621 % (at most 2), 7.43 mV at lanes[1].u_lane.coefficient_store.u_macro
   PASS  goals        5 of 5 items passed
           die_area_um2 : 11804 (at most 12084)
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
           note: 40076 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks
==========

Every own check passed. The first ``make check-own-faults`` failed on one
line: the abstract's planted outline fault was expected with the die of run
R03 in its message. Commit 6fcc828 matches it by wording, and the rerun
failed every bad input as it must.

======================================  =========================================
Check                                   Result
======================================  =========================================
clk_core insertion, SS                  246.5 to 289.6 ps, skew 43.1 ps
clk_core insertion, FF                  142.8 to 171.5 ps, skew 28.7 ps
clk_core skew, early against late       76.8 ps at SS (printed, not judged)
Clock-tree slew, worst                  58.5 ps at SS
SLVT share of cells                     8.23%
Flip-flops behind clock gates           98.97% (5,600 of 5,658)
Scan shift, eight chains                128 bits through each, no error
Control outputs after reset             never unknown over 4,494 core cycles
Partial and idle power ratios           37.71% and 4.11% of full load
RTL assertions, planted faults          24 of 24 fired
======================================  =========================================

The next table compares the figures with run R03, the first sign-off.

=======================================  ======================  ======================
Figure                                   R03                     R07
=======================================  ======================  ======================
Setup slack, func, SS                    +27.6 ps                +25.2 ps
Hold slack, func, worst (FF)             +8.3 ps                 +7.9 ps
Static IR drop, VDD / VSS                0.91% / 1.06%           1.40% / 1.06%
Die                                      133.596 x 90.450 um     132.084 x 89.370 um
Synthesized cells (sign-off count)       24,981                  24,463
Total power, workload window, TT         44.4 mW (whole run)     61.7 mW
Standard cells, full / partial / idle    5.89 / 3.50 / 0.79 mW   13.60 / 5.13 / 0.56 mW
Partial / idle ratio                     59.5% / 13.4%           37.7% / 4.1%
=======================================  ======================  ======================

R03 averaged each power run over the whole simulation and R07 over the
bench's window (run R04). The die shrank because the outline follows the
synthesized area at 52% starting utilization, and the fine gates of run
R05 took 621 cells out.

Not met or not checked
======================

Macro power and every figure on a macro path rest on typical-only,
abstract macro views and are estimates. The DRC deck ran on 36 of the die's
126 windows. The static drop was analysed with the supplies fed at their M9
pins, not at bump positions. The multiplier's sample input of a lane could
still change in a disabled tap's cycle (specification, section 6.3), which
run R08 removes.
