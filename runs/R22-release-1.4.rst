===============================
R22  Release 1.4, release run
===============================

Run R22 rebuilt release 1.4 from a clean checkout of the release commit
42449ae, with an empty build folder, ran ``make signoff`` (34 min 51 s),
then ``signoff run signoff/matelasse.toml --release -j 8`` (1,198 s) and
``make boundary-arcs``, whose table equals that of R21. The CI run of the same commit, in a fresh clone with an
empty HOME, ran beside it.

.. code-block:: text

   SIGNOFF PASS matelasse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   make signoff rc 0 at 2091 s
   98f6a5cc9850e5024a012da3df0c2646  build/final/matelasse.def
   PASS: base DEF md5 begins 98f6a5cc
   PASS: build/views/matelasse.lef equals the reference abstract, 226 pins, 270 rows
   PASS: power at full load and power ratios
   PASS: all 34 planted faults fired their assertions
   signoff run signoff/matelasse.toml --release: SIGNOFF PASS matelasse: 29 passed (1,198 s)
   release rc 0 at 3289 s
   arcs rc 0 at 3298 s

The final DEF equals that of the recorded run R21, and the record check,
which compares the main figures with runs/signoff.csv, passed within its
bars, so every figure of R21 stands for the release. The own scripts gave
the figures of R21 again: full load 11.1606 mW of standard cells, partial
40.61%, idle 4.93%, insertion 263.4 to 292.2 ps and skew 28.8 ps (68.5 ps
derated) at SS, SLVT 10.47%, gated flip-flops 98.61%, spare share 2.34%
(2.84% with the tie cells) and worst distance 17.52 um, and every chain
shifted. Every bad-input case failed as it must, the planted assertion
faults among them.

.. code-block:: text

   CI rc 0 after 774 s
   5 passed, 0 failed

CI ran again alone on commit deec886, which adds the records of this run:
5 passed, 0 failed in 845 s.

Between the recorded run (commit bf80050) and the release commit only
documents, runs/signoff.csv, the pictures, the floorplan check with its
planted fault and two spare fault cases changed, none of which the layout
reads.

After the release run, ``make proof-lane-sum`` proved the lane-sum
survivor equal where the combiner takes the sums on the 1.4 RTL (abc pdr,
PASS), and ``make proof-lane-sum-fault`` gave its counterexample as it
must, on commit 6e1d0e5.

Not run: DRC draws beyond the standard one, and the review draw of
mutants again on the release commit, whose RTL differs from that of the
draw (commit cc74b7e) by assertions alone.
