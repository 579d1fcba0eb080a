============================
R15  Release run of 1.2
============================

A fresh clone of commit 1f78e19, beside a copy of the locked limits and
with an empty build folder, ran ``make signoff`` (32 min 21 s), then
``make boundary-arcs`` and ``signoff run signoff/matelasse.toml --release``
in the same build folder. The CI entry point ``.ci/run`` ran beside it in
another fresh clone of the same commit with an empty HOME. Commit 1f78e19
differs from the commit of run R14 (6ba2edc) in documents, run records and
the make targets of the lane-sum proof only.

Build
=====

The final DEF has md5 e358fec8, that of run R14, and the LEF equals the
table of the 1.0 abstract.

.. code-block:: text

   floorplan: 224 pins placed from the 1.0 table
   spares: 40 clusters on a 8 x 5 grid of 15.970 x 17.010 um, 645 spare cells (85 flops, 560 gates)
   PASS: build/views/matelasse.lef equals the reference abstract, 226 pins, 270 rows

Sign-off
========

The first lines group the passed checks of the sign-off run in ``make
signoff`` and give its last lines; the rest are the last lines of the
release run.

.. code-block:: text

   PASS  slack, clocks, electrical, sdc, constrained, exceptions, corners, parasitics
   PASS  bench, coverage, mutants, gatesim, equiv, rtl, crossings, design, structure, size
   PASS  placement, macros, grid, routing, lvs, drc, ir, power, lock, goals
   PASS  record       21 of 21 items passed
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/matelasse.toml --release
   PASS  record       21 of 21 items passed
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   release rc 0 after 945 s

The record check compared every recorded figure of run R14 and found them
within their bounds. Every figure of the report equals that of R14 but
the simulation time of the RTL bench.

Own scripts
===========

Every own script passed, and every bad-input case failed as it must.

.. code-block:: text

   PASS: clock tree, func mode at SS        (and func FF, shift SS, shift FF)
   FIGURE slvt_share_pct 9.04
   FIGURE gated_flop_share_pct 98.91
   PASS: 128 bits through each of 8 chains
   PASS: dac_valid, reg_ack and reg_error known after a 40 ns reset
   PASS: spare check of build/final/matelasse.def (and of 6_spares, 7_cts, 8_route, 8_eco)
   FIGURE power_idle_to_full_pct 4.18
   FIGURE power_partial_to_full_pct 38.34
   PASS: all 32 planted faults fired their assertions
   FAIL: build/checks/faults/moved_pin.lef differs from the reference abstract; pins changed: adc_valid
   FAULT: spare distance 24.22 um is over 20 um: cell u_coefficient_engine.u_cordic.stage[4][56]$_DFFE_PP_,
          nearest complete cluster spare_x6y0, 105 cells (16.2 um2) beyond it

The last two lines are bad-input cases, which fail as they must. The
boundary arcs of the Liberty models lie within 0.3 ps of flat timing at
every corner, as in run R14.

CI
==

.. code-block:: text

   5 passed, 0 failed
   CI rc 0 after 658 s

The CI run took 10 min 58 s beside the release run.
