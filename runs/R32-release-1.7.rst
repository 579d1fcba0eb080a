=============================
R32  Release 1.7, release run
=============================

Run R32 rebuilt release 1.7 from a clean checkout of the release commit
a92faba beside the lock, with an empty build folder. ``make signoff``
built the layout from RTL to GDS and the views, ran the sign-off command on
both configurations side by side, then the base check, the metal-only test
change from map to timing, every own script and every bad-input case
(3,600 s), and passed. The final DEF has md5 c7b4eef1, that of the
recorded run R31, and the LEF check passed against the 1.7 pin table.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: base DEF md5 begins c7b4eef1
   route: 48 nets routed again, 0 violations left      (test change)
   PASS  slack        36 of 36 items passed             (test change at 800 ps)
   FIGURE power_full_cells_mw 11.3779                   (1.125 GHz)
   FIGURE power_full_cells_mw 12.6240                   (1.25 GHz)
   PASS: power at full load and power ratios
   PASS: all 34 planted faults fired their assertions

The record check passed in both configurations against the figures that
R31 wrote to runs/signoff.csv, so every main figure lies within 2% of the
recorded run. The lock passed with the limits of both grades.
``signoff run signoff/matelasse.toml --release`` and ``signoff run
signoff/matelasse_1g25.toml --release`` then ran side by side on the same
build.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs passed (1,769 s and 1,686 s), with the open items of
tb/pending in place, none of which is a key of the sign-off command. The
whole run took 5,369 s.

A clean clone of a92faba with an empty HOME then ran ``.ci/run`` alone on
the machine and gave 5 passed, 0 failed in 15 min 22 s.

The testbench and model of release 1.7 differ from those of release 1.6
(commit 4c72a5d) by the field and the new cases alone: ``git diff
4c72a5d -- tb/matelasse_tb.sv model/`` adds 545 lines and removes 15, of
which the 9 in the testbench pass the table to the fill prediction and the
6 in the model add the table to the carrier word, the fill and the register
map. Every case of release 1.6 runs unchanged.
