============================
R18  Release run of 1.3
============================

A fresh clone of commit 25a3799, beside a copy of the locked limits and
with an empty build folder, ran ``make signoff`` (44 min 30 s), then
``signoff run signoff/matelasse_eco.toml --release`` and ``make
eco-boundary-arcs`` in the same build folder. The CI entry point
``.ci/run`` ran beside the first attempt in another fresh clone of commit
79a0849 with an empty HOME. Commit 25a3799 differs from the commit of run
R17 (3d5a406) in documents and run records, in the connect stage, which now
takes its cell and net states from eco/change_log.tcl, and in the
prerequisites of ``make signoff``.

R18a: the first attempt
=======================

The first attempt, on commit 79a0849, stopped in the sign-off of the
change:

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   ERROR parasitics   0 of 1 items passed, 0 s
           error run: design: there is no file build/eco/design.json
   ERROR equiv        0 of 1 items passed, 0 s
           error run: files.synth: there is no file build/eco/synth/matelasse.v

``make signoff`` built the 1.3 layout from the committed spare map, which
needs neither the patched copy nor its synthesis, and the trials and run
R17 had found both left in their build folder. The target now builds them
first (commit 25a3799). The attempt was stopped there.

Build
=====

The base's final DEF has md5 e358fec8, that of release 1.2, and the final
DEF of the change has md5 3cae5007, that of run R17, so the new connect
stage wrote the same layout. Both LEF abstracts equal the table of the 1.0
abstract.

.. code-block:: text

   PASS: base DEF md5 begins e358fec8
   connect: 91 spares wired, 21 pins moved, 91 nets added, 8 tie nets emptied, 168 nets to route
   splice: 168 nets replaced, 8 of them without wires
   PASS: build/eco/views/matelasse.lef equals the reference abstract, 226 pins, 270 rows
   PASS: eco/spare_map.tsv is what eco/spare_map.py writes from build/final/matelasse.def

Sign-off
========

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed
   SIGNOFF PASS matelasse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed

   signoff run signoff/matelasse_eco.toml --release
   PASS  frozen       15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS matelasse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release rc 0 after 1,234 s

``make eco-boundary-arcs`` then set the 1.3 Liberty models beside flat
timing of the changed layout, within 0.3 ps at every corner.

The record checks compared every recorded figure of runs R14 and R17 and
found them within their bounds.

Own scripts
===========

Every own script passed on both layouts, and every bad-input case failed
as it must. The first block is the base, the second the change.

.. code-block:: text

   PASS: clock tree, func mode at SS        (and func FF, shift SS, shift FF)
   FIGURE clk_core_func_ss_latency_max_ps 282.4
   FIGURE gated_flop_share_pct 98.91
   PASS: 128 bits through each of 8 chains
   PASS: spare check of build/final/matelasse.def
   FIGURE power_idle_to_full_pct 4.18
   FIGURE power_partial_to_full_pct 38.34
   PASS: all 32 planted faults fired their assertions

   PASS: clock tree, func mode at SS        (and func FF, shift SS, shift FF)
   FIGURE clk_core_func_ss_latency_max_ps 290.9
   FIGURE clk_core_func_ss_skew_ps 44.4
   FIGURE gated_flop_share_pct 98.67
   PASS: 128 bits through each of 8 chains
   PASS: dac_valid, reg_ack and reg_error known after a 40 ns reset
   FIGURE spare_distance_um 33.45
   PASS: spare check of build/eco/final/matelasse.def
   FIGURE power_idle_to_full_pct 4.41
   FIGURE power_partial_to_full_pct 38.49
   PASS: all 32 planted faults fired their assertions
   FAIL: base DEF md5 begins 3cae5007, not e358fec8          (bad-input case)

Every figure equals that of run R17.

CI
==

.. code-block:: text

   6 passed, 0 failed
   CI rc 0 after 766 s          (commit 79a0849, beside the first attempt)
   6 passed, 0 failed
   CI rc 0 after 652 s          (commit c06156b, alone)

Not run: the review draw of mutants (seed 3) on the 1.3 RTL, DRC draws
other than the standard one, and ``--release`` of the base configuration,
which run R15 passed on the same base layout.
