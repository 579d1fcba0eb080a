=========
Run table
=========

Each run of the flow that decided something is listed here, with its
record in this folder. Slacks are at SS in ps; area is placed standard-cell
area with taps.

=====  ==========  ===============  ==========  =======  ========  ========  ===  =========  ==========================
Run    Commit      Stage reached    WNS         TNS      Hold WNS  Overflow  DRC  Area um2   Record
=====  ==========  ===============  ==========  =======  ========  ========  ===  =========  ==========================
R01    none        placement        +25.9       0        +28.3     -         -    6,362      R01-trial-placement.rst
R02    6e258b4     placement        +1.1        0        +28.2     -         -    6,369      R02-placement.rst
R03a   none        sign-off         +30.2       0        +8.2      0         0    6,599      R03-first-signoff.rst
R03    b457bd6     sign-off         +27.6       0        +8.3      0         0    6,590      R03-first-signoff.rst
R04    bc0a5a3     power trace      +27.6       0        +8.3      0         0    6,590      R04-power-trace.rst
R05    f1223d2     slack, power     +29.3       0        +7.6      0         0    6,531      R05-fine-gates.rst
R06    8f9ae73     slack, power     +25.2       0        +7.9      0         0    6,539      R06-antenna-hold.rst
R07    a22106c     sign-off         +25.2       0        +7.9      0         0    6,539      R07-closure-signoff.rst
R08    715dc6e     sign-off         +25.5       0        +7.0      0         0    6,567      R08-operand-register.rst
R09    370db6d     release          +25.5       0        +7.0      0         0    6,567      R09-release.rst
R10    none        sign-off         +25.5       0        +7.0      0         0    6,579      R10-eco-estimate.rst
R11    8e55363     sign-off         +25.5       0        +7.0      0         0    6,579      R11-eco-signoff.rst
R12    92b0e13     release          +25.5       0        +7.0      0         0    6,579      R12-release-1.1.rst
R13    f392417     sign-off checks  +26.1       0        +6.8      0         0    6,619      R13-spare-estimate.rst
R14a   94b6b15     sign-off         +27.2       0        +6.5      0         0    6,619      R14-release-1.2-signoff.rst
R14    6ba2edc     sign-off         +27.2       0        +6.5      0         0    6,619      R14-release-1.2-signoff.rst
R15    1f78e19     release          +27.2       0        +6.5      0         0    6,619      R15-release-1.2.rst
R16a   none        sign-off checks  +16.6       0        -14.1     0         0    6,619      R16-access-error-estimate.rst
R16b   none        sign-off checks  +27.2       0        +6.5      0         0    6,619      R16-access-error-estimate.rst
R16c   none        sign-off checks  +27.2       0        +6.5      0         0    6,619      R16-access-error-estimate.rst
R17    3d5a406     sign-off         +27.2       0        +6.5      0         0    6,619      R17-release-1.3-signoff.rst
R18a   79a0849     release          -           -        -         -         -    -          R18-release-1.3.rst
R18    25a3799     release          +27.2       0        +6.5      0         0    6,619      R18-release-1.3.rst
R19    3d5a406     power trace      +27.2       0        +6.5      0         0    6,619      R19-power-trace-and-estimate.rst
R20a   3783d3d     slack, power     +22.2       0        +7.6      0         0    -          R20-power-recovery.rst
R20b   f305c68     slack, power     +30.4       0        +8.0      0         0    6,352      R20-power-recovery.rst
R20c   7631d31     power            +19.4       0        +6.9      0         0    6,335      R20-power-recovery.rst
R20d   cc74b7e     slack, power     +22.6       0        +5.8      0         0    6,156      R20-power-recovery.rst
R21a   1281f4d     sign-off         +25.4       0        +5.7      0         0    6,163      R21-release-1.4-signoff.rst
R21    bf80050     sign-off         +23.4       0        +10.7     0         0    6,189      R21-release-1.4-signoff.rst
R22    42449ae     release          +23.4       0        +10.7     0         0    6,189      R22-release-1.4.rst
R23a   98e4b92     slack, clocks    +20.2       0        +5.4      0         0    6,150      R23-macro-plans.rst
R23b   98e4b92     slack, clocks    +23.1       0        +8.3      0         0    6,172      R23-macro-plans.rst
R23c   98e4b92     slack, clocks    +28.3       0        +11.3     0         0    6,177      R23-macro-plans.rst
R23d   98e4b92     slack, clocks    +18.2       0        +8.3      0         0    6,158      R23-macro-plans.rst
R24    d87496f     sign-off         +30.9       0        +8.1      0         0    6,142      R24-release-1.5-signoff.rst
R25    e5dee5f     release          +30.9       0        +8.1      0         0    6,142      R25-release-1.5.rst
R26    6803ea6     finish           +30.9       0        +8.1      0         0    6,142      R26-repeat-builds.rst
R27    none        slack, power     +29.4       0        +8.2      0         0    6,211      R27-trial-800ps.rst
R28    652a0ba     sign-off         +29.4       0        +8.2      0         0    6,211      R28-release-1.6-signoff.rst
R29    4c72a5d     release          +29.4       0        +8.2      0         0    6,211      R29-release-1.6.rst
R30    none        sign-off checks  +19.2       0        +7.0      0         0    6,227      R30-trial-carrier-tables.rst
R31    3341286     sign-off         +19.2       0        +7.0      0         0    6,227      R31-release-1.7-signoff.rst
R32    a92faba     release          +19.2       0        +7.0      0         0    6,227      R32-release-1.7.rst
R33a   none        sign-off checks  +17.1       0        +8.2      0         0    -          R33-trial-h512.rst
R33b   none        sign-off checks  +27.7       0        +10.1     0         0    -          R33-trial-h512.rst
R33c   none        sign-off checks  +22.6       0        +7.7      0         0    -          R33-trial-h512.rst
R33d   none        sign-off checks  +22.3       0        +7.0      0         0    7,097      R33-trial-h512.rst
R34    c402d61     sign-off         +22.3       0        +7.0      0         0    7,097      R34-release-1.8-h512-signoff.rst
R35    dad7d51     release          +22.3       0        +7.0      0         0    7,097      R35-release-1.8.rst
R36    ca8e73a     sign-off         +22.3       0        +7.0      0         0    7,097      R36-derated-skew-check.rst
=====  ==========  ===============  ==========  =======  ========  ========  ===  =========  ==========================

R01 was run on working files before the pipeline's last timing changes and
is kept only for its cell count, which set the lane count. R03a is the first
routed layout, on working files that differ from R03 only in the M9 pitch;
it failed the static drop. R04 measured the layout of R03 again, with
the power runs read over their windows. R05 and R06 ran sign-off's slack,
clock, electrical and power checks only, and R06's layout equals R07's.
R10 to R12 are the ECO of release 1.1 on the routed layout of R09; R10 ran
on working files in a scratch folder and failed its parasitics and bench
checks, R11 is the ECO configuration's recorded sign-off, and R12 the
release run of both configurations from a clean checkout. R13 to R15 are
release 1.2, built from RTL with spare cells. R13 holds the spare estimate
and trials, whose slacks are sign-off's slack check on the layout before
the combiner column's clusters got their third flip-flop. R14a is a whole
sign-off run that failed the gate-level bench on one case, R14 the
recorded sign-off of the same layout after the bench fix, and R15 the
release run from a clean checkout. R16 and R17 are release 1.3, a
metal-only change on the routed layout of R14 with its spare cells, whose
area is therefore that of R14. R16 holds the estimate and three trials on
working files, each a sign-off run without the function checks, and R17
the recorded sign-off of both configurations with every own script. R18a
is a release attempt that stopped in the change's sign-off on a missing
prerequisite of ``make signoff``, and R18 the release run from a clean
checkout. R19 to R21 are release 1.4, a new base from RTL with the 1.3
function and its power recovery. R19 traced the power runs of R17 on the
1.3 layout and holds the estimate, R20a to R20d are the runs of the fixes,
each in a build folder of its own (R20c's slacks are the flow's own timer
on extracted wires, the sign-off check was not run on it), R21a a sign-off
run whose own scripts failed on the spare share and two fault cases, R21
the recorded sign-off and R22 the release run from a clean checkout.
R23a to R23d are the four macro plans of release 1.5 (``schedule_south``,
``table_with_history``, ``schedule_east`` and ``tables_west``) in its
outline, each routed in a build folder of its own and judged by the
sign-off command's slack and clock checks; R23c is the plan of the
release. R24 is the recorded sign-off of release 1.5, that plan from a
clean clone of its commit with every own script, and R25 the release run
from a clean checkout of the release commit. R26 built one commit twice
from clean clones and traced the difference of R23c and R24, and its
layout is that of R24. R27 to R29 are release 1.6, the 1.5 RTL closed at
800 ps and signed off at both speed grades: R27 the trial at 800 ps on
working files, whose final DEF equals that of R28, R28 the recorded
sign-off of both configurations and R29 the release run. R30 to R32 are
release 1.7, the carrier table of 156.25 MS/s laid out as a new base in the
52% outline of its netlist: R30 the trial on working files, whose final
DEF equals that of R31, R31 the recorded sign-off of both configurations
and R32 the release run. R33 and R34 are the deep-history derivative
``matelasse_h512`` of release 1.8 in the 52% outline of its own netlist:
R33 the trial on working files in four steps, whose last final DEF equals
that of R34, R34 the recorded sign-off of the derivative, and R35 the
release run of all three configurations. Their rows give the derivative's
figures, and the base of release 1.8 is that of R31. R36 rebuilt both
levels with the clock-tree check that judges the skew with the derates, and
its layouts are those of R31 and R34.
From R27 on the
slacks in the table are those of the 1.25 GHz grade, and the run records
give the 1.125 GHz figures beside them. From R03 on, slacks are
sign-off's (extracted, worst of SS and FF for hold), and overflow is global
routing's on the real capacity.

runs/signoff.csv is written by the sign-off command's ``--record`` option,
for ``matelasse`` and ``matelasse_1g25`` last in run R31, for
``matelasse_h512`` in run R34, each run in a
clone of its own whose rows were copied into this file as written, and for
``matelasse-eco`` in run R17 (that configuration left the source with
release 1.4). No figure in it is edited by hand.
