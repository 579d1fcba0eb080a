===============================
R25  Release 1.5, release run
===============================

Run R25 rebuilt release 1.5 from a clean checkout of the release commit
e5dee5f beside the lock, with an empty build folder, ran ``make signoff``
(32 min 47 s), then ``signoff run signoff/matelasse.toml --release -j 6``
(20 min 10 s). The CI run of the same commit, in a fresh clone with an
empty HOME, ran beside it.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff rc 0 at 1967 s
   da3e2b63f21bee09e6fa4476f2c2bbea  build/final/matelasse.def
   PASS: base DEF md5 begins da3e2b63
   PASS: build/views/matelasse.lef has the 224 signal pins of flow/pins_1.5.txt on a die of 128.034 x 86.670 um, on the edges and layers and in the order of flow/abstract_1.0.txt
   PASS: flow/pins_1.5.txt equals the table written from build/layout/1_macros.def
   PASS: power at full load and power ratios
   PASS: all 34 planted faults fired their assertions
   signoff run signoff/matelasse.toml --release: SIGNOFF PASS matelasse: 29 passed
   release rc 0 at 3177 s

The final DEF equals that of the recorded run R24, and the record check,
which compares the main figures with runs/signoff.csv, passed within its
bars, so every figure of R24 stands for the release. The own scripts gave
the figures of R24 again: full load 11.0348 mW of standard cells, partial
41.42%, idle 5.03%, the clock tree within its bars in both modes at SS and
FF, every chain shifted and the spare check passed at every stage. Every
bad-input case failed as it must, among them the planted assertion
faults, the floorplan's netlists too large and too small, and the LEF
copies with a pin moved, a pin on the wrong edge and two pins out of
order. The lock (limits, testbench and model) passed.

.. code-block:: text

   CI rc 0 after 811 s
   5 passed, 0 failed

CI ran again alone on commit 5c1a0b4, which adds the records of this
run: 5 passed, 0 failed in 794 s.

Between the recorded run (commit d87496f) and the release commit only
documents, the run records, runs/signoff.csv, the spare picture and the
list of tool steps changed, none of which the layout reads.

Beside the release run, ``make proof-lane-sum`` proved the lane-sum
survivor equal where the combiner takes the sums (abc pdr, PASS), and
``make proof-lane-sum-fault`` gave its counterexample as it must, on the
working copy of the same RTL.

Not run: DRC draws beyond the standard one (36 of the die's 117 windows),
and power with delay-annotated activity.
