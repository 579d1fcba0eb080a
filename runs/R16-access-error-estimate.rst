===========================================================
R16  Release 1.3 in metal on the 1.2 base, estimate and trials
===========================================================

Release 1.3 adds ACCESS_ERROR and ERROR_ADDRESS (Matelasse-CE interface,
section 4) to the routed layout of release 1.2 (final DEF md5 e358fec8),
with its spare cells and on the layers up to M5 alone (Matelasse-CE
specification, section 13.4). The runs below were made on working files
between commits 101bb9a and f70510f, and each ran sign-off's checks of the
change's configuration without the function group, whose bench patch came
later.

Estimate
========

The estimate was written by the map's generator from the first map, before
the connect and route stages first ran.

=======================================  ==================================================
Item                                     Estimate
=======================================  ==================================================
Spare cells                              85: 14 flip-flops and 71 gates in seven clusters
                                         (x4y2, x5y1, x5y2, x5y3, x6y1, x6y2, x6y3)
New nets                                 85, with 820 um of half perimeter
Existing nets loaded, cut or moved       52, all on M5 or below in the base
Tie nets changed                         28, of which 7 lose all their loads
Nets routed again                        165 (goal at most 200)
Masks that change                        M1 to M5, V1 to V4; V5 to M9 held
Clock leaves                             BUFx8 leaves 21, 23, 24 and 25 of ``clk_core``,
                                         stubs 3.7 to 29.9 um
Chains                                   seven splice points, two flip-flops each
Setup of the new paths at SS             over +400 ps
Hold of the new paths at FF              about +10 ps (scan hops inside a cluster)
=======================================  ==================================================

Trials
======

R16a ran the first map. The frozen check failed only on the clock tree,
whose 14 new sinks the configuration did not yet list under ``except``.
Equivalence with the synthesized 1.3 RTL, the RTL check, LVS, DRC on the
standard draw, routing and the static drop (1.47%) passed, with 0 cells
added, removed, resized or moved and 165 nets rerouted. Two timing items
failed:

.. code-block:: text

   fail hold/func/FF: -0.014133 ns (at least 0), u_coefficient_engine.table_read_data[48]$_DFFE_PP_/QN
        to spare_x5y1_flop_0/SI; 3 of 11993 endpoints miss, by 0.02658 ns in all
   setup SS  0.0166 ns  u_table_access.access_address[4]$_DFFE_PP_ to
        u_control_registers.access_read_data[10]$_DFFE_PP_

The hold miss is a scan hop from a flip-flop behind a gated leaf to a spare
on free-running leaf 24. The map had spliced each pair behind the nearest
chain flip-flop, whatever its leaf. The setup path ran through eight cells
on the read select, and the weak gates at SS took about three times the
delay that the estimate had allowed.

.. code-block:: text

   spare_x5y1_gate_8/Y (OR3x1)    88 ps    spare_x5y2_gate_6/Y (OR2x2)   110 ps, 24.4 fF
   spare_x5y1_gate_9/Y (OR4x1)    68 ps    spare_x5y2_gate_13/Y (XNOR2x1) 186 ps, 19.8 fF, slew 313 ps
   spare_x5y1_gate_6/Y (OR2x2)    59 ps    spare_x4y2_gate_10/Y (AO21x1) 117 ps

The map now splices each pair behind a flip-flop of its own leaf, and the
decode puts address bits 5:3 and the write flag into one OR4 beside an OR3
of the low bits, with a local inverter of the read select in each cluster
(an XNOR2 where the inverters are spent). That takes 91 cells.

R16b ran that map. Frozen (15 of 15), equivalence, slack (36 of 36), LVS,
routing and the electrical checks passed, and the worst paths of the block
were those of release 1.2 again, +27.2 ps at SS and +6.5 ps at FF. The own
clock-tree check then found the latest sink at 294.4 ps against 282.4 ps in
release 1.2, on the x4y2 pair, and the group of leaf 24, which took the x4y2
and x5y1 pairs on stubs of 20 to 30 um, 10.6 ps later than in release 1.2.

R16c moved the x5y1 pair to leaf 23 and the x6y1 pair to leaf 25, so that
no leaf takes more than one pair on a stub of more than 20 um. It passed the
same checks.

Figures
=======

The next table sets the estimate beside the trials. The new endpoints are
the D and SI pins of the used flip-flops, the D pins of
``access_read_data[12:0]`` and ``access_error``, timed in a session of the
router's timing engine on the layout with sign-off's extracted parasitics,
without the OCV derate.

==================================  =========  =========  =========  =========
Figure                              Estimate   R16a       R16b       R16c
==================================  =========  =========  =========  =========
Spare cells used                    85         85         91         91
Nets routed again                   165        165        169        168
Setup WNS at SS (ps)                           +16.6      +27.2      +27.2
Hold WNS at FF (ps)                            -14.1      +6.5       +6.5
New endpoints, setup at SS (ps)     > +400     +16.6      +205.5     +192.1
New endpoints, hold at FF (ps)      +10        -14.1      +16.8      +16.5
Latest clock sink at SS (ps)                              294.4      290.9
Skew at SS (ps)                                           47.9       44.4
==================================  =========  =========  =========  =========

The spare check of the 1.3 layout with the used spares listed reports the
remaining share at 1.97% (2.53% with the tie cells), 33 complete and 12
safe clusters, and 1,697 cells beyond 20 um of a complete cluster, the
farthest 33.45 um away. The spent clusters are x4y2, x5y1, x5y2, x5y3,
x6y1, x6y2 and x6y3 (DR-41).

Not run in these trials: the bench, coverage, mutants, the gate-level
bench, the power runs and the record, which the sign-off run of release
1.3 covers.
