====================
R09  Release 1.0 run
====================

Release 1.0 is commit 370db6d. A fresh clone of it, beside a copy of the
locked limits and with an empty build folder, ran ``make signoff`` (33 min
42 s at the flow's thread counts), then ``signoff run
signoff/matelasse.toml --release``. A second fresh clone ran the CI entry
point ``.ci/run`` with an empty HOME. The release commit changes no RTL,
constraint or flow file against commit 715dc6e, and the rebuilt DEF equals
that of run R08 (md5 fddcc555).

Sign-off
========

``make signoff`` rebuilt the layout to GDS and the views, and the sign-off
command compared its figures with runs/signoff.csv of run R08:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run ended as follows:

.. code-block:: text

   signoff 1.6d: matelasse (block, asap7); logs in build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 329 s
   PASS  clocks       16 of 16 items passed, 964 s
   PASS  mutants      2 of 2 items passed, 1439 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own scripts
===========

Every own script passed, and every bad-input case failed as it must
(``MAKE_SIGNOFF_EXIT 0``).

.. code-block:: text

   PASS: clock tree, func mode at SS
   PASS: clock tree, func mode at FF
   PASS: clock tree, shift mode at SS
   PASS: clock tree, shift mode at FF
   FIGURE slvt_share_pct 7.74
   FIGURE gated_flop_share_pct 98.99
   PASS: 128 bits through each of 8 chains
   PASS: dac_valid, reg_ack and reg_error known after a 40 ns reset
   FIGURE power_partial_to_full_pct 37.54
   FIGURE power_idle_to_full_pct 3.97
   PASS: power ratios
   PASS: all 25 planted faults fired their assertions

CI
==

.. code-block:: text

   5 passed, 0 failed
   real	12m4.549s

The CI run shared the machine with the release run. On commit a87b313, beside
the sign-off run of R08, the same command took 9 min 55 s. It was not timed
on an idle machine.

More DRC windows
================

The sign-off command checks 36 of the die's 126 windows in each draw. Three
more draws on the release layout (``signoff run --only drc --seed N`` for N =
2, 3 and 4) passed, each with no judged marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 624 s
           note: 41582 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 636 s
           note: 43382 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 638 s
           note: 38482 markers lie in 14 rules that stock blocks break too, and are not judged

How far the four draws overlap was not counted, so the share of the die
that they cover together is not known.

Not checked
===========

What run R08 lists stands: macro figures are estimates on typical-only,
abstract views, each DRC draw covers 36 of the die's 126 windows, and the
static drop was fed at the M9 pins. The hand-off views were built and
checked by ``make views`` (the abstract check and each file's presence);
they were not read into a chip top.
