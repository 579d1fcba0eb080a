=====================================
R04  Power trace of the routed layout
=====================================

Run R03 gave standard-cell power at partial load as 59.5% of full load
against at most 45%, and guessed at the cause. This run traces the figure
on the routed layout of R03, rebuilt from commit bc0a5a3 (its DEF is
identical to the one signed off in R03), with three sign-off power runs at
TT and the power trace of commit dbdcc3e (``make power-trace``).

Measurement window
==================

Each sign-off power run of R03 averaged the whole simulation. In the
full-load run 25.2 of 40.9 us were table loading through the register port,
in the partial run 13.9 of 29.6 us, since it loaded two snapshots instead of
four. Loading runs the block near its idle power, so it diluted the full-load
figure more than the partial one. The bench now loads the same tables and
schedule in both runs from one seed, writes both enable registers in both,
and takes the samples of the power window from an own generator. Each run
prints its window, which the sign-off configuration reads
(``from_ns = "power_from_ns"``, ``to_ns = "power_to_ns"``):

.. code-block:: text

   FIGURE power_from_ns 25381.0
   FIGURE power_to_ns 41041.0
   bench: power window of 2176 input samples, checksum 32f609e9

The full and partial windows are 15,660 ns long, hold 16 steps and the
same 2,176 input samples, and differ only in the enables. The idle window
is 5,500 ns after the pipeline has drained. On the same layout the figures
are:

==========================  ======================  ======================
Run (standard cells, TT)    Whole run (R03)         Window (R04)
==========================  ======================  ======================
Full load                   5.89 mW                 14.32 mW
Partial load                3.50 mW (59.5%)         5.96 mW (41.6%)
Idle                        0.79 mW (13.4%)         0.64 mW (4.4%)
==========================  ======================  ======================

So the miss of R03 came from the window, and the partial target is met by
3.4 points on the unchanged layout. The trace below shows where the rest
of the partial-load power goes.

Trace by unit
=============

The trace follows ``clk_core`` from its pin through the root tree to the
coarse gates (one for each lane, the combiner, the engine, each history
copy and the input sample register), and below them to the fine gates that
synthesis inferred. Flip-flops take their unit from their names, and each
logic cell the unit of the cells that it drives. The expected column gives
what the partial load should cost if every unit scaled with its work: half
of each of lanes 0 and 1 (four of their eight taps), none of lanes 2 and 3,
half of the combiner (two of four antennas), and all of the engine, the
history copy that serves lanes 0 and 1, the input port and the control
side, whose work does not change.

==================  ========  ========  =======  ========  ========  ========
Unit (mW)           Full      Partial   Idle     Partial   Expected  Excess
==================  ========  ========  =======  ========  ========  ========
Lane 0              3.062     2.075     0.010    67.8%     1.531     0.544
Lane 1              3.050     2.032     0.009    66.6%     1.525     0.508
Lanes 2 and 3       6.066     0.023     0.019    0.4%      0         0.023
History copies      0.250     0.130     0.003    51.9%     0.123     0.007
Input port          0.130     0.129     0.078    99.7%     0.130     0
Engine              0.268     0.265     0.016    98.8%     0.268     0
Combiner            0.947     0.778     0.003    82.2%     0.474     0.305
Control side        0.086     0.086     0.085    100%      0.086     0
Clock root tree     0.414     0.414     0.414    100%      0.414     0
Ports and other     0.047     0.026     0.000    55%       0.037     -0.011
Standard cells      14.317    5.956     0.636    41.6%     4.585     1.371
==================  ========  ========  =======  ========  ========  ========

The control side is the hop sequencer, table access, control registers,
register port and reset synchronizers.

Trace by clock-tree level
=========================

The next table splits the same power by level of the clock network.

=====================================  ========  ========  =======  ========
Level (mW)                             Full      Partial   Idle     Partial
=====================================  ========  ========  =======  ========
Root tree, pin to the coarse gates     0.414     0.414     0.414    100%
Coarse gate cells                      0.036     0.024     0.005    66.0%
Tree below the coarse gates            1.774     1.059     0.001    59.7%
Fine gate cells (868)                  1.435     0.647     0.027    45.0%
Flip-flops                             5.229     1.999     0.094    38.2%
Logic                                  5.428     1.814     0.096    33.4%
=====================================  ========  ========  =======  ========

Inside lane 0 the tree below its coarse gate costs 0.380 mW in both runs,
since the gate stays open through a whole step (its run count of 14 edges
exceeds the eight-cycle sample), and the 121 fine gates cost 0.317 and
0.240 mW, since their clock pins toggle in every cycle whether or not they
open. The multiplier and operand registers fall to 50 to 54% of full load,
as they load only for enabled taps. The path-0 product registers stay at
78% and the lane sums at 89%, because they load zeros for the disabled
antennas in every sample. In the combiner the pair sums stay at 88%, the
totals at 91% and the early outputs at 83% for the same reason. The
engine, the history copy of lanes 0 and 1 and the input port do the same
work in both runs, as the fills do not depend on the enables.

Leads
=====

Of the 1.37 mW over the expected figure, about 0.48 mW lies in the trees
below the coarse gates of lanes 0 and 1 and the combiner, about 0.21 mW in
their fine gates' clock pins, and about 0.28 mW in the registers that load
zeros for disabled antennas. The two fixes that follow from this are a
gating tree with fewer and larger fine gates, which shortens the trees
below the coarse gates, and holding the registers of a disabled antenna in
the lanes and the combiner. The root tree is a fixed 0.41 mW, 65% of the
idle figure, and does not limit either ratio.

The trace did not split the root tree by branch, and glitch power is left
out, since the activity comes from a run without cell delays.
