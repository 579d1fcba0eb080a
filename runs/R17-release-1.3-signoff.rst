=================================================
R17  Release 1.3, sign-off of the metal-only change
=================================================

Release 1.3 adds ACCESS_ERROR and ERROR_ADDRESS on the routed layout of
release 1.2 with its spare cells alone (Matelasse-CE specification,
section 13.4, and run R16). Run R17 is the recorded sign-off run on commit
3d5a406, in the build folder of the trials. It ran both sign-off
configurations side by side, the base (``matelasse``, 6 jobs) and the
change (``matelasse-eco``, 8 jobs, with ``--record``), and then
``make check-base check-eco-map check-own check-own-faults eco-check-own
eco-check-own-faults eco-boundary-arcs``. The base layout was the one of
run R14 (final DEF md5 e358fec8), which ``make`` found up to date. The
whole run took 47 minutes.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       15 of 15 items passed
           note: clock_tree: frozen.except allows 14 changes
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           all : 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
           control : 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed
           drop/VDD : 1.4671 % (at most 2), 10.3 mV at clkbuf_0__06058_ (24.192, 31.05)
   PASS  goals        10 of 10 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matelasse-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change in the ports, pins, pin order, outline,
base layers and clock tree but for the 14 listed flip-flops, and none on
V5 to M9. It counted 0 cells added, removed, resized and moved, and 168
nets rerouted against the goal of 200.

Setup at SS and hold at FF are those of release 1.2 (run R14), +27.2 ps
and +6.5 ps on the same lane paths, so the change lost no margin. The new
endpoints keep at least +192 ps of setup at SS and +16.5 ps of hold at FF
(run R16c, same layout). The port skew of ``clk_core`` rose from 5.6 to
9.7 ps at SS, against its bar of 44.4 ps, because leaf 21, which took the
x5y3 and x6y3 pairs, also clocks the input port's slot register.

Own scripts
===========

Every own script passed on both layouts, and every bad-input case failed as
it must, the 32 planted assertion faults included (on the source and on the
patched copy), with the base check failing on the 1.3 DEF and the map's
generator failing on a cone report that names a register the map lacks.

Results
=======

The next table sets release 1.3 beside release 1.2 (run R14).

==========================================  ==========================  ==========================
Figure                                      Release 1.3 (R17)           Release 1.2 (R14)
==========================================  ==========================  ==========================
Setup, func, SS / TT / FF (ps)              +27.2 / +236.8 / +271.6     +27.2 / +236.4 / +271.0
Hold, func, SS / TT / FF (ps)               +23.1 / +14.2 / +6.5        +23.0 / +14.2 / +6.5
Setup, shift, SS (ps)                       +4,491.7                    +4,491.7
Port skew, clk_core at SS (ps)              9.7                         5.6
Insertion, clk_core, SS (ps)                246.5 to 290.9              246.5 to 282.4
Insertion, clk_core, FF (ps)                144.3 to 172.7              144.3 to 168.8
Skew, clk_core, SS / FF (ps)                44.4 / 28.4 (78.4 derated)  35.9 / 24.5 (70.0 derated)
SLVT share                                  9.01%                       9.04%
Gated flip-flops                            98.67% (5,647 of 5,723)     98.91% (5,647 of 5,709)
Static drop, worst rail                     1.47%                       1.47%
Standard-cell power, full / partial / idle  13.74 / 5.29 / 0.61 mW      13.70 / 5.25 / 0.57 mW
Partial and idle ratios                     38.49%, 4.41%               38.34%, 4.18%
Coverage, lines / branches                  99.78% / 99.19%             99.8% / 99.2%
Mutants, all / control                      27 of 30, 17 of 20          27 of 30, 17 of 20
Synthesized cells                           24,101 (patched RTL)        24,434
Placed cells of the function                28,192, used spares in      28,101
Spare share, with the tie cells             1.97%, 2.53%                2.30%, 2.86%
Worst distance to a complete cluster        33.45 um (reported)         17.47 um
Scan chains on clk_core                     802 x 2, 803 x 3, 806, 813  802 x 3, 803 x 4
Wire length (um)                            141,322                     139,383
Boundary arcs, model against flat           within 0.3 ps               within 0.3 ps
==========================================  ==========================  ==========================

The latest sink at SS is now a used flip-flop of x4y2, on a 29.9 um stub
from leaf 24. The added load moved 147 sinks by more than 1 ps, the
flip-flops of the four free-running leaves and of the branches that share
their buffers, by at most 6.4 ps (``u_control_registers.start``). The derated skew at SS, which no bar judges, rose from 70.0 to
78.4 ps. The idle ratio rose by 0.23 points, from the 14 flip-flops on
free-running leaves and the longer leaf nets.

Not run: the review draw of mutants (seed 3) on the 1.3 RTL, and DRC draws
other than the standard one.
