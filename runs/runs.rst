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
=====  ==========  ===============  ==========  =======  ========  ========  ===  =========  ==========================

R01 was run on working files before the pipeline's last timing changes and
is kept only for its cell count, which set the lane count. R03a is the first
routed layout, on working files that differ from R03 only in the M9 pitch;
it failed the static drop. From R03 on, slacks are sign-off's (extracted,
worst of SS and FF for hold), and overflow is global routing's on the real
capacity.

runs/signoff.csv is written by the sign-off command's ``--record`` option in
run R03 and is not edited by hand.
