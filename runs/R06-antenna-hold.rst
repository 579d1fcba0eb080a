========================================
R06  Registers of disabled antennas held
========================================

The trace of run R04 showed the lanes' path-0 products and lane sums, and
the combiner's pair sums, totals and early outputs, loading zeros for the
disabled antennas in every sample of the partial load. Commit 8f9ae73
holds them: each tap carries whether its antenna is active in the lane,
the combiner carries the sample's shadowed antenna enables beside its
lane masks, and the output register forces a disabled antenna's fields to
zero. Expected saving before the run: about 0.28 mW at partial load and
none at full load. The change was held against the specification by one
reviewer who read only the specification and the change (design review,
DR-21), and passed the bench, coverage, the mutants and the equivalence
proof through global placement.

The flow ran from RTL to GDS, on top of the fine gates of run R05 and the
ECO stage, followed by the three power runs, ``make power-trace`` and
``signoff run --only slack,clocks,electrical``. The copy of the working tree
equalled commit 8f9ae73 with the assertions of commit 65b63b2, which do not
change the netlist, but for the router's thread count (four instead of
eight).

Results
=======

The next table compares the registers named above in lane 0 and the
combiner, at full and partial load, with run R05.

==================================  ======================  ======================
Registers (mW, full / partial)      R05                     R06
==================================  ======================  ======================
Lane 0 path-0 products              0.120 / 0.094 (78%)     0.120 / 0.077 (64%)
Lane 0 sums                         0.081 / 0.072 (88%)     0.078 / 0.044 (56%)
Combiner pair sums                  0.175 / 0.153 (88%)     0.178 / 0.090 (51%)
Combiner totals                     0.077 / 0.070 (91%)     0.077 / 0.040 (51%)
Combiner early outputs              0.029 / 0.024 (83%)     0.029 / 0.018 (62%)
==================================  ======================  ======================

The next table gives the whole block.

=======================================  =====================  =====================
Figure                                   R05                    R06
=======================================  =====================  =====================
Synthesized cells, registers             24,360, 5,622          24,471, 5,658
Die (um)                                 131.868 x 89.370       132.084 x 89.370
Standard cells, full load                13.62 mW               13.60 mW
Standard cells, partial load             5.39 mW (39.6%)        5.13 mW (37.7%)
Standard cells, idle                     0.63 mW (4.6%)         0.56 mW (4.1%)
Combiner, full / partial                 0.86 / 0.68 mW         0.91 / 0.56 mW
Setup slack at SS (sign-off)             +29.3 ps               +25.2 ps
Hold slack, worst corner (sign-off)      +7.6 ps                +7.9 ps
=======================================  =====================  =====================

The partial load fell by 0.26 mW, near the estimate, and the full load did
not change beyond the noise of a new placement. The ECO stage found
nothing to repair (``eco: 0 cells added, 0 resized, 0 moved, 0 removed, 0
nets rerouted``). The idle figure fell with the new placement of the
clock root tree (0.36 against 0.43 mW), not with this change.

Not checked
===========

The layout of this run was routed at four threads. Rebuilt at the flow's
eight threads for run R07 from commit a22106c, it gave the same DEF
(md5 f7d6fc08), so run R07 signs off this layout. The clock-tree and
cell-share checks and the rest of sign-off were run in R07, not here.
