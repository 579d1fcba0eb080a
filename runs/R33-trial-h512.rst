===============================================
R33  Trial of the deep-history derivative (1.8)
===============================================

Run R33 synthesized the derivative ``matelasse_h512`` (specification,
section 22) and laid it out from RTL to GDS in the outline of its own
netlist, on working files in build folders of their own, on four threads
(about two minutes to GDS). The sign-off command's slack, electrical,
power and drop checks then ran on each layout with signoff/matelasse_h512.toml.
The run has four steps, R33a to R33d, each on the RTL of the step's
commit. The base was rebuilt beside them and kept its netlist (md5
e971ab5d) and its final DEF (md5 c7b4eef1).

Synthesis and outline
=====================

Synthesis at 800 ps of the RTL of commit 96fc39d gave 24,234 cells, 5,108
of them registers, and 3,688.3 um2 of standard cells beside 2,525.3 um2 of
macros (the base: 23,387 cells, 4,963 registers). The floorplan sized the
core at 52% of that area, and ``make h512-pin-table`` wrote
flow/pins_h512.txt from the pin plan at that outline.

.. code-block:: text

   floorplan: cells 3688.3 um2, macros 2525.3 um2, core 133.866 x 89.370 um, die 138.186 x 93.690 um, start utilization 0.519

The macro plan ``history_columns`` gives each 42 um macro a column of its
own, since two of them and a 14 um gap need 98 um. The next table gives
the positions in um from the core's southwest corner.

========================  ======  =======  ========  =============================
Macro                     Orient  x        y         Pins face
========================  ======  =======  ========  =============================
Copy 0, lower             MY      0        47.328    east, the north band
Copy 1, lower             R0      23.976   0         west, the input port
Copy 1, upper             MY      32.336   0         east, lanes 2 and 3
Copy 0, upper             R0      56.322   47.328    west, the north band
Stores 0 and 1            MY      64.682   72.528,   east, lanes 0 and 1
                                           55.728
Path table                R0      61.992   0         west, the engine
Stores 2 and 3            MY      78.712   16.8, 0   east, lanes 2 and 3
Hop schedule              R0      125.506  0         west
========================  ======  =======  ========  =============================

Steps
=====

R33a (RTL 96fc39d, one clock gate for both macros of a copy) routed with
no violation and passed slack and electrical: setup +17.1 ps at SS
(``lanes[1].u_lane.coefficient_q[8]`` into the partial products), hold
+8.15 ps at FF in both modes. The own clock check passed the tree: it then
judged only the spread at one derate, 48.4 ps at SS against 80 ps, and
printed the spread with the derates, 83.5 ps, without a limit. That spread
is over the 80 ps of the skew target, and the check judges it from commit
ca8e73a on (run R36). The latest sinks were table-access flip-flops behind
a fine gate five buffer levels below the trunk, the earliest the clock pins
of copy 1's macros. The spare check failed, on a free-running leaf 13.31 um
from cluster x6y0: the tree stage had added a leaf for x6y0 and then taken
its only flop for x7y0. Power and drop:

.. code-block:: text

   power_mw=77.02   macros 64.04 mW (Liberty 28.0 + IR powers of the limits 36.0), standard cells 12.98 mW
   ir  VDD 1.371%   VSS 1.455%

R33b (same RTL) bounded the derivative's tree skew at 30 ps instead of 40,
and the tree stage no longer takes an added leaf for the next cluster.
Slack passed with +27.7 ps of setup and +10.07 ps of hold, the tree spread
25.5 ps (64.7 ps with the derates), and the spare check passed.

Each history macro's Liberty puts 1.345 pJ on every edge of its clock pin,
enabled or not, and the sign-off power adds the IR powers of the limits
(4 mW for each single-port macro, 3 mW for each 1R1W macro), so the two
more macros cost a fixed 8 mW. R33c (RTL 17920ab) gave each history macro
a clock gate of its own, opened in the cycle before its access. R33d (RTL
d56d8a7) also gated the hop schedule's macro, which the base clocks in
every cycle (specification, section 22.1).

==========================  ==========  ==========  ==========
Figure                      R33a        R33c        R33d
==========================  ==========  ==========  ==========
Setup, func, SS             +17.1 ps    +22.6 ps    +22.3 ps
Hold, func, FF              +8.15 ps    +7.7 ps     +7.0 ps
Standard cells              12.98 mW    13.05 mW    13.14 mW
History macros (Liberty)    10.04 mW    3.89 mW     3.89 mW
Schedule macro (Liberty)    3.49 mW     3.49 mW     0.13 mW
All macros with IR powers   64.04 mW    57.94 mW    54.54 mW
``power_mw``                77.02 mW    70.99 mW    67.68 mW
==========================  ==========  ==========  ==========

The history macros of the base take 4.26 mW (run R31). With a gate each,
the four of the derivative take 3.89 mW, since a path of delay 0 reads no
macro and a macro's clock stops between its accesses.

Not run in R33: the other sign-off checks, the power of the partial and
idle runs, the mutants and the own checks other than the clock, cell-share
and spare checks. Run R34 signs the derivative off.
