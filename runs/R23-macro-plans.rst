==============================================
R23  Release 1.5 macro plans at sign-off slack
==============================================

Run R23 placed and routed four macro plans in the outline of release 1.5
(core 123.714 x 82.350 um, die 11,096.7 um2, start 52.1%), each from the
same netlist in a build folder of its own, with the flow scripts of commit
98e4b92 and ``MACRO_PLAN`` and a pin table of its own (flow/pin_table.py on
that plan's floorplan) given for each. Each went through ``make finish``,
and then ``signoff run signoff/matelasse.toml --only slack,clocks`` on its
final DEF. The four plans are those of the specification, section 13.2.

- ``schedule_south``: the plan first written, the hop schedule flush south
  and the path table flush north in a table column one channel east of the
  stores, both in R0.
- ``table_with_history``: the path table flush north in the column of
  History B, in MY, and the hop schedule flush south one channel east of
  the stores, in R0.
- ``schedule_east``: the path table as in the second plan, and the hop
  schedule flush south against the east edge, in R0.
- ``tables_west``: both tables in a column west of History B, in MY with
  their pins east, History B at 56.28 um and the stores at 80.24 um, as the
  review of the plan proposed (design review, DR-63).

Figures
=======

The next table gives each plan. Placement WNS is the flow's timer after
detailed placement, and the global-routing figures are the flow's after its
repair on the routed estimate. Sign-off slacks are the command's, at SS for
setup and FF for hold, on the layout after the repair stage on extracted
wires. No plan had an edge over its real routing capacity, and each routed
with no violation.

=====================================  ==============  ==================  =============  ===========
Figure                                 schedule_south  table_with_history  schedule_east  tables_west
=====================================  ==============  ==================  =============  ===========
WNS after placement (ps)               +2.0            +6.4                +5.4           +13.8
Edges over the adjusted capacity       5               4                   2              14
WNS after repair at global route (ps)  +14.2           +14.7               +16.4          +13.9
Hold buffers at the tree, at routing   1,456, 519      1,558, 534          1,511, 434     1,467, 541
Cell area after routing (um2)          6,150           6,172               6,177          6,158
Wire length (um)                       137,406         132,388             132,227        130,473
Largest pin move (um)                  1.76            7.86                1.82           5.97
Setup at SS, sign-off (ps)             +20.2           +23.1               +28.3          +18.2
Setup at TT, sign-off (ps)             +231.3          +231.7              +244.7         +227.3
Hold at FF, sign-off (ps)              +5.4            +8.3                +11.3          +8.3
Hold at SS, sign-off (ps)              +17.8           +25.4               +27.8          +17.6
Largest insertion delay at SS (ps)     259.0           262.2               252.1          246.2
Skew at SS (ps)                        26.4            27.6                26.8           28.9
Port skew (ps)                         12.7            12.4                13.7           15.0
=====================================  ==============  ==================  =============  ===========

Decision
========

``schedule_east`` is the plan of release 1.5. It gave the most setup slack
at SS and the most hold slack at FF, the fewest hold buffers at routing and
the fewest crowded routing edges, and it has no macro between the stores
and their lanes and no channel shared by two pin edges. In
``schedule_south`` the table column cuts lanes 0, 2 and 3, and the
stores' and tables' pins share one channel. ``table_with_history`` keeps
the hop schedule in the bands of lanes 2 and 3, and its south pins move
7.9 um to clear it. ``tables_west`` has the shortest wires but puts the four
lanes and the combiner into the last 37.4 um, with the least slack.

One build of the first plan through the views was made before the review
of the plan had reported, to test the new LEF check against the pin table;
its layout was not judged and is not in the table. The sign-off checks of
this run judged setup, hold and clocks only; power,
the static drop, DRC and the own scripts were left to the sign-off of the
chosen plan (run R24).
