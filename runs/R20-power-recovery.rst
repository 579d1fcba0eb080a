===============================================
R20  Release 1.4 power recovery, runs a to d
===============================================

The four runs measure the fixes of the estimate in R19, each on a layout
built from RTL to GDS with ``make finish`` and the three power runs of
``make check-power-ratios``, in a build folder of its own. Timing is the
sign-off command's ``slack`` check where it ran. Power is standard-cell
power at TT over each run's window, from activity without cell delays, so
glitches are not counted. The review of the plan ran beside run a; its
findings are DR-50 to DR-57 in the design review.

Run a: DC gates barred (commit 3783d3d)
=======================================

Full load fell to 12.47 mW, against 12.10 to 12.15 mW estimated for F1 and
F2 together. F2 took 0.98 mW off the flip-flops, close to its estimate.
F1 did not hold: the tree builder aims at 37.5 ps at the registers, and
with ICGx1 to ICGx5 it put a BUFx24 behind 137 fine gates.

.. code-block:: text

   group                     R17 full  run a full
   fine gates                  1.0604      0.2939
   below fine                  0.1329      1.1026
   below coarse                1.2368      0.9319
   flip-flops                  5.4354      4.4530

Run b: every gate ICGx5, leaves at 70 ps (commit f305c68)
=========================================================

Every clock gate is sized to ICGx5 before the tree is built and held
there by the layout's dont-use list, and the leaves aim at 70 ps, which an
ICGx5 meets at 32 flip-flops (60 ps at 23 fF at SS). Of the 137 buffers
behind gates, 31 stayed. The slower edges cost 0.1 mW of flip-flop
internal power, so full load fell only to 12.43 mW. The clock tree of this
layout, from the own clock-tree check:

.. code-block:: text

   clk_core func SS  latency 267.3 to 299.6 ps  skew 32.3 ps  derated 73.0 ps
   clk_core func FF  latency 155.2 to 180.9 ps  skew 25.7 ps  derated 48.0 ps
   largest tree slew at SS 86.8 ps

Run c: F3 and a gate for the output data (commit 7631d31)
=========================================================

F3 loads the sample operand once a path. The per-register trace of run b
also showed the 96 data flip-flops of the output register clocked in every
cycle at 1.37 uW each: their synchronous clear kept them off a fine gate.
They now load under one enable (reset, pulse or clear). Together 0.40 mW,
against 0.1 mW estimated for F3 and about 0.1 mW for the output register.

Run d: complex partial sums in the first stage (commit cc74b7e)
===============================================================

Not in the estimate of R19, and found from the per-register trace of run
b: the first stage registered eight 20-bit real partial products a lane,
160 flip-flops that load in every cycle at 2.2 to 2.4 uW each. It now
registers four 21-bit sums, SI x CIh - SQ x CQh and the like for each
coefficient byte and part, and the second stage adds the high sum shifted
by 8 to the low one. That is 84 flip-flops a lane. Expected -0.6 to
-0.7 mW at full load from 304 flip-flops; measured -0.93 mW, since the
second stage also lost two of its four adds. The first stage stays the
critical path, now the sum into ``partial_q_low``.

Figures
=======

The next table gives each run beside release 1.3 (R17).

===================  ===========  ===========  ===========  ===========  ===========
Figure               R17 (1.3)    Run a        Run b        Run c        Run d
===================  ===========  ===========  ===========  ===========  ===========
Full load, mW        13.74        12.47        12.43        12.03        11.10
Partial load, mW     5.29         4.80         4.88         4.71         4.51
Partial to full      38.49%       38.51%       39.25%       39.13%       40.61%
Idle, mW             0.61         0.52         0.56         0.53         0.53
Idle to full         4.41%        4.20%        4.48%        4.44%        4.76%
Setup at SS, ps      +27.2        +22.2        +30.4        +19.4 (1)    +22.6
Hold at FF, ps       +6.5         +7.6         +8.0         +6.9 (1)     +5.8
Flip-flops (trace)   5,794        5,345        5,345        5,349        5,045
===================  ===========  ===========  ===========  ===========  ===========

(1) From the layout flow's own timer on extracted wires; the sign-off slack
check was not run on run c.

Macro power stayed at 48.10 mW in every run: the accesses of the bench are
the same, and the macro figures are estimates from typical-only views.

Not run here: the other sign-off checks, which the recorded run of the
release takes.
