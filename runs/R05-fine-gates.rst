================================
R05  Fewer and larger fine gates
================================

The trace of run R04 put a third of the partial-load power of lanes 0 and 1
in their clock network: the tree below each coarse gate and the clock pins
of 121 fine gates a lane, which toggle in every cycle of a step whether or
not they open. Synthesis had split each enable into gates of about seven
bits. Commit f1223d2 lets up to 32 bits share a fine gate. Expected saving
before the run: about half of the fine-gate clock-pin power and a third of
the trees below the coarse gates, near 0.5 mW at partial load and 1.2 mW
at full load.

The flow of that commit ran from RTL to GDS at four threads, followed by
the three sign-off power runs over their windows, ``make power-trace``,
``signoff run --only slack,clocks,electrical``, and the own clock-tree and
cell-share checks. The run was made in a copy of the working tree whose
files equal commit f1223d2 but for the router's thread count.

Synthesis
=========

.. code-block:: text

   Note: [SEQ-011] module matelasse: 264 clock gates for 5378 bits, of which 0 keep a multiplexer
   Note: [FLOW-040] 24360 cells, 5622 of them registers, area 5520.8

Results
=======

The next table compares the power windows and the layout checks with run
R04, which measured the layout of run R03 over the same windows.

=======================================  =====================  =====================
Figure                                   R04 (7-bit gates)      R05 (32-bit gates)
=======================================  =====================  =====================
Fine gates (synthesis count)             868                    273
Synthesized cells                        24,981                 24,360
Standard cells, full load                14.32 mW               13.62 mW
Standard cells, partial load             5.96 mW (41.6%)        5.39 mW (39.6%)
Standard cells, idle                     0.64 mW (4.4%)         0.63 mW (4.6%)
Tree below the coarse gates, full        1.774 mW               1.304 mW
Tree below the coarse gates, partial     1.059 mW               0.674 mW
Fine gate cells, full / partial          1.435 / 0.647 mW       1.040 / 0.449 mW
Lane 0, full / partial                   3.062 / 2.075 mW       2.855 / 1.861 mW
Setup slack at SS (sign-off)             +27.6 ps               +29.3 ps
Hold slack, worst corner (sign-off)      +8.3 ps                +7.6 ps
clk_core insertion at SS, skew           249 to 282 ps, 32.6    255 to 293 ps, 37.6
SLVT share, gated flip-flops             7.47%, 98.97%          7.10%, 98.97%
=======================================  =====================  =====================

Inside lane 0 the tree below the coarse gate fell from 26 to 18 buffers
and from 0.380 to 0.240 mW, and its fine gates from 121 to 35 and from
0.317 to 0.241 mW at full load. The registers and logic did not change.
The saving came out at 0.57 mW partial and 0.69 mW full, near the
estimate for the partial load and below it for the full load. The ratio
fell by two points because the partial load keeps more of its power in
the clock network than the full load does.

Left over
=========

The registers that load zeros for disabled antennas (lane path-0 products
and sums, the combiner's pair sums, totals and early outputs) were not
touched by this change. The combiner draws 0.86 mW at full load and 0.68
mW at partial load (79%). The three power runs and the checks above were
read; the other sign-off checks were not run on this layout.
