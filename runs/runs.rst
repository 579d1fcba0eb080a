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
=====  ==========  ===============  ==========  =======  ========  ========  ===  =========  ==========================

R01 was run on working files before the pipeline's last timing changes and
is kept only for its cell count, which set the lane count.
