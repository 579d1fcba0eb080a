=====================================
R01  Trial synthesis and placement
=====================================

The first run of the flow on the full four-lane RTL, through detailed
placement, at 888.9 ps and the SS corner with scan flops, inferred clock
gates, 5% derates and 27 ps uncertainty in. Clocks were ideal. It was made
on the working RTL of 25 December before the pipeline's last timing
changes, so its figures are a sizing measurement and not a timing result
of any commit.

Figures
=======

The synthesis log and the detailed-placement report gave these figures.

=====================================  ==============================
Item                                   R01
=====================================  ==============================
Synthesized cells                      24,964 (5,622 registers)
Inferred clock gates                   859
Standard-cell area at synthesis        3,963.4 um2
Macro area                             1,823.1 um2
Core at 52% starting utilization       129.222 x 86.130 um
Placed cells (taps and end cells)      26,237 (2,290)
Utilization after placement            57.4%
SLVT share of placed cells             10.7%
Setup WNS / TNS at SS                  +25.9 ps / 0
Hold WNS at SS                         +28.3 ps
=====================================  ==============================

Synthesis itself reported the lane multipliers' first stage as the worst
paths (for example ``lanes[3].u_lane.coefficient_i[15]`` to
``qi_high[18]``, -72 ps before placement repair).

Decisions
=========

The placed count lies 21,763 cells below the planned 48,000, and a tap lane
is about 3,550 cells. The plan's sizing rule would move to five lanes.
A review of that change showed that five lanes need eleven macros, against
the eight that the requirements fix, and still leave the count about
16,500 short. The design keeps four lanes, and the planned size is
corrected in the specification (section 19).

At 52% the core is 86.1 um high. Two 42 um history macros with 14 um
between them need 98 um, so history copy 1 leaves the west column and sits
flush south, east of copy 0's column.
