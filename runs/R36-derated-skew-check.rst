=============================================
R36  Clock-tree check with the derated skew
=============================================

Run R36 rebuilt commit ca8e73a, whose clock-tree check judges the spread
from the earliest early arrival to the latest late one against 80 ps
beside the spread at one derate, from a clean clone beside the lock with an
empty build folder, on the machine alone. ``make signoff`` built both
levels from RTL to GDS and their views, ran the sign-off command on
``matelasse``, ``matelasse_1g25`` and ``matelasse_h512`` side by side
(``-j 5`` each), and then every own script of both levels, the netlist and
DEF checks of the base, the port comparison, the base's metal-only test
change and every bad-input case. It passed in 3,090 s. The final DEFs have
md5 c7b4eef1 (release 1.7, run R31) and 6d8cac74 (run R34), and the base's
netlist md5 e971ab5d, so the layouts and their figures are those of R31
and R34.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_h512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: base DEF md5 begins c7b4eef1
   PASS: base netlist md5 begins e971ab5d, that of release 1.7

Clock tree
==========

The check ran at SS and FF in every mode of each level (``make check-own``
and ``make h512-check-own``, ``build/checks/clock_tree_*.log`` and
``build/h512/checks/clock_tree_*.log``). The figures of each level are the
same in func, func_1g25 and shift, and every run passed.

====================================  ====================  ====================
``clk_core``                          Base                  Derivative
====================================  ====================  ====================
Insertion delay, SS                   247.5 to 281.0 ps     268.1 to 305.7 ps
Skew, SS (at most 80 ps)              33.5 ps               37.6 ps
Skew with the derates, SS (80 ps)     69.0 ps               78.2 ps
Insertion delay, FF                   142.6 to 164.6 ps     152.2 to 182.0 ps
Skew, FF (at most 80 ps)              22.0 ps               29.8 ps
Skew with the derates, FF (80 ps)     40.2 ps               50.3 ps
====================================  ====================  ====================

In the base the derated spread runs from the read clock of lane 3's
coefficient store, early, to the shadowed path enables of the input port,
late. In the derivative it runs from the coefficient engine's product
registers (227.5 ps early) to the table-access registers (305.7 ps late),
while the earliest late arrival, 268.1 ps, is the clock pin of copy 0's
upper history macro.

Bad input
=========

The base's tree before routing (``7_cts.odb``, parasitics estimated from
the placement) spreads 36.4 ps at one derate and 72.6 ps with the derates
at SS. With two BUFx2 ahead of the clock pin of ``u_combiner.dac_valid``
(``FAULT_BUFFERS=2`` for tests/cases/clock_tree_faults.tcl) it spreads
68.0 ps and 104.3 ps, with the latest sink at 328.7 ps, under the 350 ps
limit. The check faulted on that tree with the derated fault alone, as
``check-own-faults`` requires:

.. code-block:: text

   clk_core: latency 260.7 to 328.7 ps (limit 350), skew 68.0 ps and 104.3 ps with the derates (limit 80)
   FAULT: clk_core derated skew 104.3 ps, from lanes[3].u_lane.coefficient_store.u_macro/rclk early to u_combiner.dac_valid$_SDFF_PP0_/CLK late, is over 80 ps
   FAIL: clock tree, func mode at SS, 1 faults

The figures of the tree without the buffers come from the new check on
working files, and the check of the commit before, 1acae9a, passed the
faulted database on working files, judging 68.0 ps against 80 ps and
printing 104.3 ps without a limit. Neither run is part of R36.

Not run in R36: ``--release`` and CI, and the boundary arcs of the
derivative's Liberty models.
