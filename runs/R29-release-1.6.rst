=============================
R29  Release 1.6, release run
=============================

Run R29 rebuilt release 1.6 from a clean checkout of the release commit
4c72a5d beside the lock, with an empty build folder on eight cores. ``make
signoff`` built the layout from RTL to GDS and the views, ran the sign-off
command on both configurations side by side, then every own script and
every bad-input case (2,568 s), and passed. The final DEF has md5
999c9282, that of the recorded run R28, and the LEF check passed against
the 1.5 pin table.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: base DEF md5 begins 999c9282
   FIGURE power_full_cells_mw 11.4398     (1.125 GHz)
   FIGURE power_full_cells_mw 12.6932     (1.25 GHz)
   PASS: power at full load and power ratios

The record check passed in both configurations against the figures that
R28 wrote to runs/signoff.csv, so every main figure lies within 2% of the
recorded run. The lock passed (limits of both grades, testbench, model).
``signoff run signoff/matelasse.toml --release`` and ``signoff run
signoff/matelasse_1g25.toml --release`` then ran side by side on the same
build.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both release runs passed (1,145 s and 1,248 s), with the open items of
tb/pending in place, none of which is a key of the sign-off command. The
whole run took 3,816 s.

A clean clone of 4c72a5d with an empty HOME ran ``.ci/run`` beside the
release run's own scripts and gave 5 passed, 0 failed in 14 min 2 s.

After 4c72a5d the landing adds the check of the host's delay words at the
1.25 GHz grade (``make check-carrier-conversion``, commit 79bb867) with its
bad-input case, the interface's figure for that conversion (1.2 LSB where
it said one), a reference in the specification, and the run records. None
of them is an input of the layout or of the sign-off command. The new
check and its bad-input case were run on their own and passed and failed
as they must. They were not part of this release run.
