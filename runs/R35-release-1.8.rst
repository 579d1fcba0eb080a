=====================
R35  Release 1.8 run
=====================

Run R35 rebuilt release 1.8 from a clean clone of the release commit
dad7d51 beside the lock, with an empty build folder, on the machine alone
but for its own jobs. ``make signoff`` built both levels from RTL to GDS
and their views, ran the sign-off command on ``matelasse``,
``matelasse_1g25`` and ``matelasse_h512`` side by side (``-j 5`` each), and
then every own script of both levels, the netlist and DEF checks of the
base, the port comparison, the base's metal-only test change and every
bad-input case. It passed in 4,380 s. The final DEFs have md5 c7b4eef1,
that of release 1.7 (run R31), and 6d8cac74, that of the derivative's
recorded run R34, and the base's netlist md5 e971ab5d, that of release 1.7.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS matelasse_h512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS: base DEF md5 begins c7b4eef1
   PASS: base netlist md5 begins e971ab5d, that of release 1.7
   PASS: matelasse_h512 has the 21 ports (224 bits) of matelasse, in the same order, directions and widths
   route: 48 nets routed again, 0 violations left
   PASS: power at full load and power ratios                          (each of the three configurations)

The record check passed in all three configurations against the rows of
runs/signoff.csv (R31 for the base's grades, R34 for the derivative), and
the lock passed with the limits of all three. The own scripts gave the
figures of runs R31 and R34: standard-cell power at full load of 11.38,
12.62 and 13.14 mW, partial and idle ratios of 41.15% and 5.87%, 41.11% and
5.79%, and 41.37% and 5.15%, SLVT shares of 17.27% and 11.35%, and the test
change's endpoints at +17.6 ps of hold and +470.8 ps of setup at FF.

Once the three plain runs had ended, ``signoff run CONFIG --release`` ran
for each configuration side by side on the same build (``-j 3`` each),
beside the own scripts of ``make signoff``.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (--release, 3,429 s)
   SIGNOFF PASS matelasse_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, 3,368 s)
   SIGNOFF PASS matelasse_h512: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release, 3,280 s)

All three release runs passed, with the open items of tb/pending, which
the release bars allow. They ran longer than the plain runs because they
shared the machine with the own scripts at three threads each. CI was not
run again on dad7d51, whose files differ from those of 35fd81a, on which
it gave 5 passed, 0 failed in 10 min 55 s, only in documents and records.

Not run: DRC beyond the default draw, and power with delay-annotated
activity.
