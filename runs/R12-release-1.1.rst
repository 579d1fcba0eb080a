====================
R12  Release 1.1 run
====================

Release 1.1 is commit 92b0e13. A fresh clone of it, beside a copy of the
locked limits and with an empty build folder, ran ``make signoff`` (58 min
48 s; the last quarter of it beside a CI run), then ``signoff run
signoff/matelasse_eco.toml --release``. A second fresh clone, of commit
bbef925 (documents and the CI entry point's package list after the release
commit), ran the CI entry point ``.ci/run`` with an empty HOME. Between
the commit of run R11 (8e55363) and the release commit only the ECO stage's
change log, two make targets and documents changed, and the rebuilt DEFs
equal those of R09 for 1.0 (md5 fddcc555) and of R11 for 1.1 (md5
0d72b69b).

Sign-off
========

``make signoff`` rebuilt release 1.0 and its ECO to GDS and their views, ran
both sign-off configurations side by side, and each compared its figures
with its rows in runs/signoff.csv:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS matelasse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   MAKE_SIGNOFF_EXIT 0 after 3528 s

The release run of the ECO configuration ended as follows:

.. code-block:: text

   signoff 1.6d: matelasse-eco (block, asap7); logs in build/signoff/release_eco
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 118 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  lvs          7 of 7 items passed, 235 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  clocks       16 of 16 items passed, 350 s
   PASS  bench        16 of 16 items passed, 923 s
   PASS  drc          3 of 3 items passed, 970 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  rtl          7 of 7 items passed, 1121 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS matelasse-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   RELEASE_EXIT 0 after 1128 s

Own scripts
===========

Every own script passed on both layouts, and every bad-input case failed
as it must: the scan-chain, four-state, power-ratio and abstract faults of
1.0, the moved pin of the 1.1 abstract, 25 planted assertion faults on the
1.0 RTL and 26 on the patched RTL.

.. code-block:: text

   release 1.0                                   release 1.1
   FIGURE slvt_share_pct 7.74                    FIGURE slvt_share_pct 7.74
   FIGURE gated_flop_share_pct 98.99             FIGURE gated_flop_share_pct 98.92
   FIGURE power_idle_to_full_pct 3.97            FIGURE power_idle_to_full_pct 4.01
   FIGURE power_partial_to_full_pct 37.54        FIGURE power_partial_to_full_pct 37.62
   PASS: 128 bits through each of 8 chains       PASS: 128 bits through each of 8 chains
   PASS: all 25 planted faults fired ...         PASS: all 26 planted faults fired ...
                                                 PASS: the 1.1 abstract equals 1.0, 226 pins

CI
==

.. code-block:: text

   6 passed, 0 failed
   CI_EXIT 0 after 950 s

The CI run took 15 min 50 s beside the release run's sign-off checks.
