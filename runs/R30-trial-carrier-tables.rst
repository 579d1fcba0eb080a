========================================
R30  Trial of the carrier tables (1.7)
========================================

Run R30 synthesized the RTL with the carrier tables of release 1.7
(specification, section 21) and laid it out from RTL to GDS with the flow
of release 1.6, on the files of commit 7b9e5f3 before they were committed,
in a build folder of its own on four threads (105 s to GDS). The sign-off
command's slack, clock, electrical and power checks then ran with both
configurations, and its placement, macro, grid, routing, size, structure,
LVS, DRC and drop checks with the 1.25 GHz configuration (the drop at 1.25
GHz, whose power is the higher). The testbench of
release 1.6 was in the tree; the bench cases of CARRIER came later and do
not touch the layout.

Synthesis and outline
=====================

Synthesis gave 23,387 cells, 4,963 of them registers, against 23,270 and
4,960 in release 1.6 (the sign-off command counts 23,379 and 23,262), and 5,290.2 um2 with the macros against 5,276.2 um2.
The three new registers are TABLE and its copies in the sequencer and the
engine. The floorplan counted 3,584.6 um2 of cells and 1,823.1 um2 of
macros, 53.1% of the 1.5 core, which lies outside the band of 51% to 53%
in which the pin table's outline is kept. The floorplan therefore sized the
core at 52%, and ``make pin-table`` wrote flow/pins_1.7.txt at that
outline.

.. code-block:: text

   floorplan: outline of pins_1.7.txt kept, start utilization 0.521 in it, derived core 124.902 x 83.160 um
   floorplan: cells 3584.6 um2, macros 1823.1 um2, core 124.902 x 83.160 um, die 129.222 x 87.480 um, start utilization 0.521
   floorplan: macro plan schedule_east, the last column ends at 62.40 um, 62.50 um short of the east edge
   pdn: 23 M9 straps at a pitch of 10.632 um, 16 M8 straps at 10.560 um

The ports of ``matelasse`` are those of release 1.6: the module header of
rtl/matelasse.sv at commit 24ddb20 and at 7b9e5f3 compare equal (``diff``
of the two headers, no difference).

Layout
======

Global routing left one gcell edge one track over its adjusted capacity,
with free tracks, and detailed routing ended with no violation. The
repair on extracted wires found nothing to do (setup +14.05 ps and hold
+7.16 ps on the flow's own timer). The routed design has 60% utilization,
135,384 um of wire and 26,587 placed cells of the function (26,458 in
release 1.6), with 628 spare and 134 tie cells beside them. The final DEF
has md5 c7b4eef1.

The next table gives the worst setup slack at SS of each class of path on
the sign-off command's SS parasitics (``scripts/path_classes.tcl``), with
the count of endpoints under +30 ps at 1.25 GHz.

=================  =================  ======================
Class              1.125 GHz (ps)     1.25 GHz (ps), <+30
=================  =================  ======================
Lane multiplier    +107.8             +18.9, 20
CORDIC             +112.7             +23.8, 2
Engine, other      +142.0             +53.1
Combiner           +153.9             +65.0
Control            +163.3             +74.4
Timebase input     +169.2             +80.3
ADC inputs         +230.2             +141.3
DAC outputs        +293.8             +204.9
Gate enables       +248.2             +159.3
SRAM reads         +548.8             +459.9
SRAM writes        +316.7             +227.8
Crossings          +698.7             +609.8
=================  =================  ======================

The worst path at 1.25 GHz runs from ``lanes[1].u_lane.coefficient_q[11]``
into the partial products of the same lane, as in release 1.6. The carrier
lookup into the engine's ``frequency`` register keeps +87.2 ps at 1.25 GHz
(flow timer on the same parasitics), and the triple after it +69.2 ps.

Sign-off checks
===============

.. code-block:: text

   PASS  slack        36 of 36 items passed     (both configurations)
   PASS  clocks       16 of 16 items passed     (both configurations)
   PASS  electrical   13 of 13 items passed     (both configurations)
   figures: period_ns=0.8889 setup_slack_ns=0.10808 hold_slack_ns=0.006973
   figures: period_ns=0.8 setup_slack_ns=0.019176 hold_slack_ns=0.006973
   PASS  placement, grid, size, structure, lvs, macros, routing, drc   (matelasse_1g25)
   PASS  ir           drop/VDD 1.4363 % (at most 2), 10.1 mV at _26414_ (57.267, 63.45)
                      drop/VSS 1.437 % (at most 2), 10.1 mV at clkbuf_leaf_8__05313_ (66.204, 67.5)

The next table sets the trial beside release 1.6 (run R28). Power is the
sign-off power check of each grade's three runs with the 1.6 testbench,
and the shares are those of scripts/cell_shares.tcl and
scripts/spare_check.py on the final DEF.

=======================================  ========================  ========================
Figure                                   1.6 (R28)                 Trial R30
=======================================  ========================  ========================
Setup, func, SS, 1.25 / 1.125 GHz        +29.4 / +118.3 ps         +19.2 / +108.1 ps
Hold, func and shift, FF                 +8.2 ps                   +7.0 ps
Standard-cell power, 1.25 / 1.125 GHz    12.69 / 11.44 mW          12.62 / 11.38 mW
power_mw, 1.25 / 1.125 GHz               62.86 / 59.51 mW          62.80 / 59.46 mW
Partial and idle, 1.25 GHz               40.00% / 5.47%            41.11% / 5.79%
Partial and idle, 1.125 GHz              40.04% / 5.54%            41.15% / 5.87%
SLVT share                               14.07%                    17.27%
Gated flip-flops                         98.61%                    98.59%
Spare share, with ties                   2.37%, 2.88%              2.36%, 2.87%
Worst distance to a complete cluster     16.25 um                  16.60 um
Die                                      128.034 x 86.670 um       129.222 x 87.480 um
=======================================  ========================  ========================

Every figure is within its target, and setup at 1.25 GHz keeps more than
the goal of +10 ps. The lane multiplier keeps 10.5 ps less than in release
1.6 and the layout holds 3.2 points more SLVT cells. No path of the new
logic is among the tightest, so the loss comes from the new placement of
the lanes in the larger core; which placement change costs it was not
traced.

The earlier failure of DR-69
============================

The new case of the ``arith`` run (48 hops on 48 channels of one geometry
snapshot, TABLE set, clock at 800 ps, every tap against the model and
against the phase of its delay) was run once on the RTL of release 1.6,
taken from commit 24ddb20 (whose rtl/ equals that of 4c72a5d), with the new
testbench. Every earlier case of the run passed, and the new case failed:

.. code-block:: text

   ERROR register write 0x010: reg_error 1, expected 0 from the register map
   ERROR CARRIER at the 1.25 GHz grade: seen 0x0, expected 0x1
   ERROR hop 1, channel 48 (2450 MHz): carrier phase off on 32 of 32 taps, worst 0.4995 turn
   bench: 1.25 GHz grade, 48 hops on 48 channels of one snapshot: phase within 0.0005 turn on 1 of 1536 taps (48 hops off), worst 0.49983 turn
   BENCH FAIL (56 errors)

The 56 errors are five of the register, one for each of the 48 hops, and
three at the end of the case. The model follows the refused write and keeps
table 0 on release 1.6, so the cycle-exact comparison alone does not fail
there, and the phase check is what shows the fault. On release 1.7 the
same case passes, with a worst phase error of 0.00010 turn against the
case's limit of 0.0005 turn.

Not run in this trial: the sign-off function checks with the new bench,
the other configuration's layout checks, the own scan, four-state and
clock-tree scripts, and the views. The recorded run R31 runs them all.
