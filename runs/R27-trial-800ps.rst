===================================
R27  Trial of the 1.5 RTL at 800 ps
===================================

Run R27 synthesized the RTL of release 1.5 with the flow's constraints at
800 ps (constraints/matelasse_func_1g25.sdc) and laid it out in the 1.5
outline with the flow's own repair, on working files of the tree after
commit 4c5c65b in a build folder of its own. The flow scripts and
settings were those of release 1.5 but for the functional constraints
that every stage reads. The floorplan was run with FLOORPLAN_KEEP_OUTLINE
set, which the netlist turned out not to need.

Synthesis gave 23,270 cells, 4,960 of them registers, against 22,262 at
888.9 ps, and reported that the clock of 800 ps was missed by 14 ps by its
own estimate of the layout. The floorplan counted 3,570.6 um2 of cells and
1,823.1 um2 of macros, a start of 52.9% in the 1.5 core, where the 52%
rule would give 124.740 x 83.160 um.

.. code-block:: text

   floorplan: outline of pins_1.5.txt kept, start utilization 0.529 in it, derived core 124.740 x 83.160 um
   placed cells 24471 and 1981 taps: LVT 41.2%, RVT 42.5%, SLVT 16.3%
   worst slack max 12.25      (detailed placement, ideal clocks)
   worst slack max 20.73      (after the tree and the repair, estimated wires)
   worst slack min 8.98

The classes of path were read with scripts/path_classes.tcl at SS. The
next table gives the worst slack of each class and the count of endpoints
under 0, +10 and +30 ps, for the layout of release 1.5 (run R24) timed at
800 ps on its extracted wires, and for the trial after placement and
after the tree.

=================  =======================  =======================  =======================
Class              1.5 layout at 800 ps     Trial, placement         Trial, tree and repair
=================  =======================  =======================  =======================
Lane multiplier    -57.3, 166 / 185 / 235   +12.2, 0 / 0 / 66        +20.7, 0 / 0 / 42
CORDIC             -58.8, 50 / 63 / 79      +37.1                    +21.1, 0 / 0 / 2
Engine, other      -51.5, 6 / 15 / 47       +47.9                    +52.2
Combiner           -19.6, 3 / 5 / 8         +57.6                    +66.9
Control            +9.6, 0 / 1 / 3          +116.4                   +54.0
SRAM reads         +456.8                   +463.0                   +454.8
Gate enables       +149.9                   +256.8                   +119.0
Timebase input     +90.3                    +204.8                   +116.6
DAC outputs        +230.2                   +285.2                   +207.7
=================  =======================  =======================  =======================

The worst DAC output after the tree, ``dac_q[17]``, is clocked 280.5 ps
after the clock pin, with 63.2 ps of clock-to-output and 124.5 ps of wire
and port buffer, and keeps 207.7 ps against its budget from the mean
arrival (238.6 ps and 20.4 ps of common-path credit). The lane and CORDIC
paths are the only ones near the period. The repair after the tree resized
10,591 cells (8,223 of them by Vt), added 132 buffers and 1,381 hold
buffers.

Since the flow met 800 ps with +20.7 ps before routing, the trial was
routed and finished as well (final DEF md5 999c9282). Global routing left
two gcell edges two tracks over the adjusted capacity with free tracks,
and detailed routing ended with no violation. The sign-off command's
timing and power checks were run on it with each configuration, before
the review of the plan had reported, to read its margins. They are not a
judged run, and the plan was not changed after them.

==================================  =================  =================
Figure (sign-off command)           1.125 GHz grade    1.25 GHz grade
==================================  =================  =================
Setup at SS, func (ps)              +118.3             +29.4
Hold at FF, func and shift (ps)     +8.2               +8.2
power_mw                            59.51              failed, see below
Standard-cell power (mW)            11.44
==================================  =================  =================

The power check of the 1.25 GHz configuration failed on the trial because
its workload ran the bench at 888.9 ps: "the workload test=workload runs
clk_core at 0.888 ns, and the mode func signs it off at 0.8 ns". The
review of the plan found the same fault on paper (design review, DR-71),
and the configuration now passes the grade's period to the bench.

The own checks on the trial's final DEF gave 26,458 placed cells with
14.07% SLVT and 98.61% of flip-flops gated, and a spare share of 2.37%,
2.88% with the tie cells. The test change of the metal-only flow no longer
mapped, since it names a synthesized gate of the 1.5 netlist and two of
its nets now run above M5.
