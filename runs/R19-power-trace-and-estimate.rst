==========================================================
R19  Release 1.4 power trace of the 1.3 layout and estimate
==========================================================

Release 1.4 is a new base whose standard-cell power at full load must be at
most 12.37 mW at TT, 10% below the 13.74 mW of release 1.3 (run R17), with
partial load at most 45% and idle at most 15% of the new full load
(Matelasse-CE specification, section 19). The trace below was made before
any change, from the three power runs of R17 on the 1.3 layout (final DEF
md5 3cae5007, commit 3d5a406), with ``scripts/power_trace.py`` as ``make
power-trace`` runs it and the class table that the script gained in commit
e06fa4f. Every figure is standard-cell power at TT over the bench's window
of each run, from activity without cell delays, so glitch power is not in
any of them.

Trace by unit
=============

The four lanes take 11.7 of the 13.74 mW. Within a lane, flip-flops and
logic take about 1.2 mW each.

=================  ============  ===========  ========
Unit               Full, mW      Partial, mW  Idle, mW
=================  ============  ===========  ========
Lanes 0 to 3       2.89, 2.95,   1.83, 1.87,  0.04
                   2.87, 2.99    0.01, 0.01
Combiner           0.99          0.62         0.005
Engine             0.24          0.23         0.016
Input port         0.13          0.13         0.080
History copies     0.17          0.09         0.002
Clock root         0.37          0.37         0.372
Other units        0.14          0.11         0.096
Standard cells     13.74         5.29         0.61
=================  ============  ===========  ========

Trace by clock-tree level
=========================

The clock network takes 2.85 mW at full load. The root tree runs in every
run, and the branches below the coarse gates follow the lanes.

========================  ========  ===========  ========
Level                     Full, mW  Partial, mW  Idle, mW
========================  ========  ===========  ========
Root tree (36 buffers)    0.37      0.37         0.37
Coarse gates (9)          0.05      0.03         0.006
Below the coarse gates    1.24      0.76         0.001
Fine gates (262)          1.06      0.39         0.011
Below the fine gates      0.13      0.05         0.000
Flip-flops (5,794)        5.44      1.91         0.12
Logic                     5.45      1.77         0.10
========================  ========  ===========  ========

Trace by cell class
===================

The next table gives the full-load run by class. Every flip-flop is
SDFHx1 or larger in LVT. Leakage of all standard cells is 0.037 mW at TT,
so a change of threshold voltage can save almost nothing here.

======================  =====  ========  =========  =======  ========
Class                   Cells  Internal  Switching  Leakage  Total
======================  =====  ========  =========  =======  ========
Flip-flops (LVT)        5,794  4.610     0.809      0.016    5.435
Logic                   14,043 2.039     2.050      0.016    4.105
Clock buffers (LVT)     211    0.831     0.909      0.001    1.741
Fine gates (LVT)        262    0.404     0.655      0.002    1.060
Inverters               5,422  0.153     0.809      0.004    0.966
Data buffers            2,716  0.184     0.191      0.002    0.376
Coarse gates            9      0.023     0.030      0.000    0.053
======================  =====  ========  =========  =======  ========

Three findings lead the plan.

1. Of the 262 fine gates, 139 are ICGx8DC, ICGx6p67DC or ICGx5p33DC (0.91
   mW together), and four of the coarse gates are ICGx8DC. The tree stage
   chose these for the gated nets. Their clock pin loads 6.17 fF, against
   2.27 fF for ICGx1 to ICGx5, and every such pin toggles in every cycle
   that its coarse gate is open.
2. A flip-flop clocked in every cycle costs 1.33 uW with still data and 2.1
   to 2.5 uW with moving data. In each lane, 390 flip-flops load in every
   cycle of a step: the operands (56), the partial products (160), the real
   products (116) and the complex products (58).
3. The two adds of a real product and the complex combine are short paths
   between the partial products, which are the critical paths of the
   block (+27.2 ps at SS, coefficient to ``qi_low``), and the lane sums.

Plan and estimate
=================

Each fix has its estimate at full and partial load and the margin that it
spends. The first two were chosen to reach the target. The others stay in
reserve, in the order given, for a miss.

F1, fine and coarse gates without the DC variants (layout settings).
   ICG cells of the DC type are barred in layout, so the tree stage sizes
   gates from ICGx1 to ICGx5. Full load: 143 pins x 3.9 fF at 0.7 V and
   1.125 GHz give 0.30 mW of clock switching, and the gates' internal power
   falls by about 0.15 mW, so -0.45 mW. Partial: -0.20 mW, since the idle
   lanes' gates do not toggle. Margins: a trial of the tree stage on the
   1.2 placement kept insertion at 227 to 302 ps and the stage's own skew
   figure at 74.8 ps (69.9 ps with the DC gates), setup +24.7 ps and hold
   +9.8 ps at that stage. The weaker gates spend skew on the gated
   branches, so skew and hold at FF are the margins to watch.

F2, final add and complex combine in one stage (RTL, ``tap_lane`` and
   ``antenna_combiner``).
   The real-product stage is removed: the complex products are formed from
   the partial products in one stage of four-operand adds. The lane sums
   then load one edge earlier (edge 12+a), so the combiner takes them one
   edge earlier and holds all four rounded antennas, antenna 3 included,
   for the output register, which loads at edge 19 as before. Latency stays
   20 cycles on every tap and antenna, 8 cycles a sample, 32 taps and the
   swap at 10 cycles; the lane gate closes one edge earlier. Full load: the
   116 real-product flip-flops (0.274 mW a lane in the trace), their six
   control flip-flops, their share of the fine gates and gated nets (about
   0.05 mW a lane), so -1.2 to -1.35 mW for four lanes; the combiner's 25
   added flip-flops load once a sample (+0.01 mW). Partial: -0.6 mW (two
   lanes). Margins: the new stage adds two levels of carry-save adders to
   a 29-bit add, well inside the 625 ps budget of a register path; the
   stage-1 partial products stay the critical paths. The logic of the
   adds is about the same, so no logic saving is counted.

F3 (reserve), sample operand loaded once a path (RTL, ``tap_lane``).
   The 24-bit sample operand takes the same value for the four taps of a
   path, so it would load on the first enabled tap of each path alone.
   Full: -0.1 mW, partial: -0.05 mW, no slack spent.

F4 (reserve), power recovery on paths with slack (layout, after routing).
   Cells sized beyond their paths' need are sized down on paths with more
   than 30 ps of setup slack at SS and hold slack at FF kept above its
   margin. Full: -0.2 to -0.3 mW (5% of logic), partial: -0.1 mW. It spends
   setup slack down to the margin, and hold must be checked at FF.

Estimated result of F1 and F2: full load 11.9 to 12.1 mW (target at most
12.37), partial 4.5 mW (37 to 38%), idle 0.60 mW (5.0%). Macro power is
an estimate from the macros' Liberty and the accesses of the bench, which
neither fix changes, so ``power_mw`` should fall by the same amount, to
about 60.1 mW against its goal of 60.47.

Not pursued, with the reason:

- Threshold-voltage swaps: 0.037 mW of standard-cell leakage at TT.
- Other flip-flop types: SDFHx1 is the smallest scan flip-flop in LVT,
  and the layout bars the RVT and SLVT flops for the insertion target.
- Operand order of the multipliers: with activity taken without cell
  delays, the order changes only glitches, which are not counted.
- Three real multipliers in place of four: the pre-adds lengthen the
  partial-product stage, which is the critical path.
- Gating registers that load unused values: besides the real products
  and the sample operand (F3), the trace shows none above 0.01 mW a lane;
  disabled work already holds its operands (release 1.0).
