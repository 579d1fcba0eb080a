============================================================
R08  Sample operand registered, sign-off of the final layout
============================================================

An assertion probe on the layout of run R07's RTL showed the multiplier's
sample input changing in a disabled tap's cycle: the select bit that
picked a path sample register loaded only for enabled taps, but the path
registers reload once per sample. It happened 16 times in the partial
run's window and 211 times in the workload's, against the requirement that
operands of disabled taps are held still. Commit 715dc6e registers the
sample operand in the edge that loads the coefficient, for enabled taps
only; the second lane of a pair takes the memory output for tap 0, whose
operand edge is the one that loads its path-0 sample register. A new
assertion (``input_still``) holds both multiplier inputs to the loads of
enabled taps, and it fires on its planted fault. The change was reviewed
against the specification alone (design review, DR-22). Expected effect
before the run: 23 more flip-flops a lane, about 0.2 mW more at full load
and none at partial load, and no change of any port.

A fresh clone of commit 715dc6e, beside a copy of the locked limits, ran
``make finish views``, a whole run of the sign-off command with
``--record`` (runs/signoff.csv, commit ad31e37), ``make check-own``, ``make
check-own-faults``, ``make boundary-arcs`` and ``make power-trace``.

ECO stage
=========

.. code-block:: text

   eco before setup ss  WNS    21.06 ps  TNS      0.00 ps
   eco before hold  ff  WNS     7.25 ps  TNS      0.00 ps
   eco before hold  ss  WNS    26.17 ps  TNS      0.00 ps
   eco before violators  slew 0  capacitance 0  fanout 0
   eco: repairs none
   eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted

Sign-off
========

.. code-block:: text

   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.025455 ns (at least 0), lanes[0].u_lane.coefficient_q[1]$_DFFE_PP_/QN to lanes[0].u_lane.iq_low[19]$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD : 1.2877 % (at most 2), 9.01 mV at lanes[2].u_lane.coefficient_store.u_macro (53.152, 27.504)
           drop/VSS : 1.0629 % (at most 2), 7.44 mV at lanes[1].u_lane.coefficient_store.u_macro (53.152, 61.344)
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 36 of the die's 126 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS matelasse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Results
=======

The next table compares the figures with run R07.

=======================================  ======================  ======================
Figure                                   R07                     R08
=======================================  ======================  ======================
Synthesized cells, registers             24,463, 5,658           24,225, 5,750
Setup slack, func, SS                    +25.2 ps                +25.5 ps
Hold slack, func, worst (FF)             +7.9 ps                 +7.0 ps
Static IR drop, VDD / VSS                1.40% / 1.06%           1.29% / 1.06%
clk_core insertion at SS, skew           246.5 to 289.6, 43.1    247.2 to 285.9, 38.7
SLVT share, gated flip-flops             8.23%, 98.97%           7.74%, 98.99%
Standard cells, full load                13.60 mW                13.82 mW
Standard cells, partial load             5.13 mW (37.7%)         5.19 mW (37.5%)
Standard cells, idle                     0.56 mW (4.1%)          0.55 mW (4.0%)
Lane 0, full / partial                   2.865 / 1.819 mW        2.921 / 1.874 mW
=======================================  ======================  ======================

Full load rose by 0.22 mW, near the estimate, and partial load by 0.06
mW, a little over it: the new registers load for every enabled tap, four
of eight in lanes 0 and 1. The ratio fell because the full load rose more.
Every own check passed.

======================================  =========================================
Check                                   Result
======================================  =========================================
clk_core insertion, SS                  247.2 to 285.9 ps, skew 38.7 ps
clk_core insertion, FF                  143.8 to 170.2 ps, skew 26.4 ps
clk_core skew, early against late       75.1 ps at SS (printed, not judged)
Clock-tree slew, worst                  55.1 ps at SS
Scan shift, eight chains                128 bits through each, no error
Control outputs after reset             never unknown over 4,494 core cycles
Partial and idle power ratios           37.54% and 3.97% of full load
RTL assertions, planted faults          25 of 25 fired
Boundary arcs, model against flat       within 0.3 ps at SS, TT and FF
======================================  =========================================

Not met or not checked
======================

Macro power and every figure on a macro path, the tightest hold at FF
(+7.0 ps, into a coefficient store's write data) among them, rest on
typical-only, abstract macro views and are estimates. The DRC deck ran on
36 of the die's 126 windows. The static drop was analysed with the supplies
fed at their M9 pins, not at bump positions. The first lane's
delay-matching register for path 1 is no longer needed for its stated
reason (DR-22) and is kept.
