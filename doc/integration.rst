==============================
Matelasse-CE integration notes
==============================

1 Design
========

Matelasse-CE is the carrier-phase angle emulator of the channel-sounding test
instrument. It takes one stream of 12-bit I/Q samples from the converter
interface and returns four antenna streams, each the sum of eight delayed,
rotated and scaled paths. The block is one per chip and is delivered as a
hard macro, routed flat on ASAP7 with its eight SRAM macros inside. It runs
``clk_core`` at 1.125 GHz or at 1.25 GHz, one speed grade each, and the
register port on ``clk_reg`` at 100 MHz, and the two clocks are
asynchronous. The function is given in the Matelasse-CE specification, and
the ports, registers and handshake in the Matelasse-CE interface. These
notes describe release 1.8. Its base, ``matelasse``, is release 1.7 unchanged:
the same netlist and layout, signed off at both grades, with the CARRIER
register (Matelasse-CE interface, section 4) and the outline, pin table and
LEF abstract of that release (section 12.7). Release 1.8 adds the
deep-history derivative ``matelasse_h512``, with 512 samples in each history
copy and its own outline and abstract, signed off at 1.25 GHz (section 14).
Sections 2 to 13 describe the base. Release 1.8 is commit dad7d51, whose
release run R35 gave SIGNOFF PASS for all three configurations.

Measured figures stand in tables, each of which names the run and commit
that gave it, with the command and the report it was read from.

2 Outline and pins
==================

The outline is a rectangle, 3:2 east to west, sized from the synthesized
area of the 1.7 netlist at 52% starting utilization (Matelasse-CE
specification, sections 13.1 and 21.2). With the carrier tables the netlist
would start at 53.1% in the core of releases 1.5 and 1.6 (trial run R30),
outside the band of 51% to 53% in which the outline is kept, so the core
was sized again, and the 1.7 netlist starts at 52.1% in it. Releases 1.5
and 1.6 had a die of 128.034 x 86.670 um (11,096.7 um2), and releases 1.0
to 1.4 one of 132.084 x 89.370 um (11,804 um2).
The core is inset by an equal margin on every side, which holds the pins.
The abstract has class BLOCK with its origin at the southwest corner of the
die. The next table gives its size.

===========  ===================  ==============================================
Figure       Value                Source
===========  ===================  ==============================================
Die          129.222 x 87.480 um  SIZE in ``build/views/matelasse.lef``
Die area     11,304.3 um2         the same SIZE, against a goal of 11,650 um2
Core         124.902 x 83.160 um  ``build/logs/1_floorplan.log``
Core margin  2.160 um             ``build/logs/1_floorplan.log``
===========  ===================  ==============================================

Figures from run R31, commit 3341286 (``make finish views``), the same as in the trial run R30.

Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Each interface keeps to one edge, and no pin
stands in front of a macro that abuts the core edge. ``clk_core`` stands
alone at the west end of the south edge, beside its source at the southwest
corner. The pins keep the names, edges, layers and order of releases 1.0 to
1.6. The pin table of release 1.7 scales each position of the 1.0 pin plan
with its edge to the new die and keeps it 1 um clear of a macro that abuts
that edge (section 12.7). The next table gives the span of each group along
its edge, in um from the southwest corner of the die (y on the west and
east edges, x on the north and south edges).

===============  ==========================================  =====  =====  ===================
Group            Ports                                       Edge   Layer  Span (um)
===============  ==========================================  =====  =====  ===================
Input samples    ``adc_valid``, ``adc_i``, ``adc_q``         west   M4     34.140 to 42.252
Antenna streams  ``dac_valid``, ``dac_i``, ``dac_q``         east   M4     57.420 to 72.924
Core clock       ``clk_core``                                south  M5     3.132
Core reset       ``rst_core_n``                              south  M5     57.468
Register port    ``reg_*``, ``clk_reg``, ``rst_reg_n``,      south  M5     86.412 to 96.780
                 ``timebase_hop``
Scan             ``scan_en``, ``scan_in``, ``scan_out``      north  M5     11.532 to 126.972
===============  ==========================================  =====  =====  ===================

Figures from run R31, commit 3341286 (``make views``, ``build/views/matelasse.lef``, md5 7154d042, which holds the 224 signal pins of the 1.7 pin table).

The abstract blocks M1 to M9 over the whole outline. The top therefore
routes nothing across the block and reaches it only at its pins.

3 Supplies
==========

The block has one supply pair, VDD and VSS. Its mesh runs on M8
(horizontal) and M9 (vertical) with VDD and VSS straps alternating, and the
M9 straps are the supply pins (Matelasse-CE specification, section 14).
They run the height of the core, and the top connects its supply onto them.
The straps of each layer are spread evenly over the core of release 1.7,
so their pitch differs from that of releases 1.5 and 1.6 (10.52 um) and of
releases 1.0 to 1.4 (10.8 um). The next table gives the pins, with x as the
west edge of strap k.

===================  ===================================================
Figure               Value
===================  ===================================================
VDD pins             12 straps on M9, x = 5.36 + 10.632 k, k = 0 to 11
VSS pins             11 straps on M9, x = 10.676 + 10.632 k, k = 0 to 10
Strap width          1.600 um
Pitch of each net    10.632 um
Strap extent in y    2.151 to 85.329 um
===================  ===================================================

Figures from run R31, commit 3341286 (``make views``, ``build/views/matelasse.lef``).

Below the pins, 16 straps on M8 (8 of each net) run east to west at a
pitch of 10.560 um, VDD from y = 4.160 um and VSS from y = 9.440 um, as
the final DEF of run R31 holds them (10.448 um, 4.160 um and 9.384 um in
releases 1.5 and 1.6). They are not pins of the abstract.

The static drop must stay within 2% of the supply on each rail. Sign-off
analyses it at TT with the total power of each grade's full-load run (section 10), in
which each macro carries 4 mW (single port) or 3 mW (1R1W) beside its
Liberty power. The analysis took the M9 straps at the pitch above and fed
each net with an ideal supply over the whole of every M9 pin, not at bump
positions. The drop of the top from its bumps to these pins adds to the
figures in the next table, which are estimates, since the macro power
rests on typical-only, abstract macro views.

=====  =====  =========  ========================  =========  =========================================================================
Rail   Grade  Drop (mV)  Drop (% of 0.70 V at TT)  Limit (%)  Worst place (um)
=====  =====  =========  ========================  =========  =========================================================================
VDD    1.125  9.06       1.294                     2          inverter of the function, ``_26414_`` (57.267, 63.450)
VSS    1.125  9.06       1.295                     2          leaf buffer of the gated tree, ``clkbuf_leaf_8__05313_`` (66.204, 67.500)
VDD    1.25   10.05      1.436                     2          inverter of the function, ``_26414_`` (57.267, 63.450)
VSS    1.25   10.06      1.437                     2          leaf buffer of the gated tree, ``clkbuf_leaf_8__05313_`` (66.204, 67.500)
=====  =====  =========  ========================  =========  =========================================================================

Figures from run R31, commit 3341286 (``signoff run signoff/matelasse.toml`` and ``signoff/matelasse_1g25.toml``, ir items of ``build/signoff/matelasse/report.json`` and ``build/signoff/matelasse_1g25/report.json``, with the drop in mV from ``build/signoff/*/ir/{VDD,VSS}.voltage.csv``).

Both worst points lie in the rows beside coefficient stores 0 and 1, in the
first sites outside the store column (x 58.482 to 64.562 um). The cell
rails take their supply from via stacks under the M9 straps. In the 1.7
mesh both straps that cross the store column run over the macros, VDD at
x = 58.52 um and VSS at x = 63.836 um, so their stacks reach no row beside
the stores.
The rows west of the stores draw VDD from the stacks under the VDD strap at
x = 47.888 um, 8.6 um west of the worst VDD cell, and the rows east of the
stores draw VSS from the VSS strap at x = 74.468 um, 9.1 um east of the
worst VSS buffer, against at most 5.32 um in rows that no macro cuts. The
worst VSS point lies in the row at y = 67.50 um, just below the abutment of
stores 0 and 1, where release 1.5 had its worst VSS point as well (8.79
mV, 1.256%, run R24). Release 1.6 had it beside the top of coefficient
store 3 (10.16 mV, 1.451% at 1.25 GHz, run R28).

The worst point of VDD is now a cell of the function, in the row at y =
63.45 um beside coefficient store 1. In release 1.6 it was coefficient
store 0 itself (8.26 mV, 1.179% at 1.25 GHz, run R28), which met one VDD
strap of M8. Store 0 again meets one VDD strap of M8, at y = 78.080 um, but
no macro is the worst point of either rail in run R31. In release
1.4 the worst place of VDD was a flip-flop of lane 2 at the west edge of
coefficient store 2, at 1.482% (run R21), in rows that the macro cuts and
that draw their current from the mesh through the strap crossings alone.
In release 1.7 the two rails are within 0.01 mV of each other at each
grade.

4 Clocks
========

``clk_core`` enters at the southwest corner. A trunk on the upper signal
layers carries it to the middle of the core, where an H-tree feeds the lane
bands and the east column, with the coarse clock gates on the trunk's taps.
``clk_reg`` enters on the south edge and feeds a small tree beside the
register port. The converter interface shares ``clk_core``, and the top
balances its converter registers against the insertion delay of the block.

The Liberty models see the clock pin driven with a sharp edge. The next table
gives the insertion delay of ``clk_core`` in that case, from the pin to the
earliest sink at the early derate and to the latest sink at the late derate.

======  ==========  =========  ===========
Corner  Early (ps)  Late (ps)  Spread (ps)
======  ==========  =========  ===========
SS      179.4       242.2      62.7
TT      135.4       181.1      45.7
FF      110.7       148.4      37.7
======  ==========  =========  ===========

Figures from run R31, commit 3341286 (``make views``, ``report_clock_latency`` in ``build/logs/timing_model_{SS,TT,FF}.log``). The tree and the models are the same at both grades. At SS the model's insertion delay was 182.2 to 247.1 ps in release 1.6 (run R28).

Behind the ``BUFx2_ASAP7_75t_R`` driver that the constraints assume, the
insertion delay at SS must be at most 350 ps and the skew at most 80 ps at
each sink, clock gates and macro clock pins included, both as the spread at
the late derate and as the spread from the earliest early arrival to the
latest late one. The next table gives both.

======  =====  =============  ============  =========  ======================
Corner  Sinks  Earliest (ps)  Latest (ps)   Skew (ps)  Skew with derates (ps)
======  =====  =============  ============  =========  ======================
SS      4,884  247.5          281.0         33.5       69.0
FF      4,884  142.6          164.6         22.0       40.2
======  =====  =============  ============  =========  ======================

Figures from run R31, commit 3341286 (``make check-own``, ``build/checks/clock_tree_func_{SS,FF}.log`` and ``clock_tree_func_1g25_{SS,FF}.log``, which agree). Release 1.6 had 4,881 sinks, 250.5 to 285.9 ps at SS and a skew of 35.4 ps (run R28).

Every clock gate is an ICGx5 that drives its up to 32 flip-flops itself, and
the leaves aim at a slew of 70 ps at the registers. The largest slew in the
``clk_core`` tree is 64.1 ps at SS (run R31), against 63.5 ps in release
1.6 (run R28) and 64.3 ps in release 1.5 (run R24).

5 Port budgets
==============

Each budget is the external delay at the pin, counted from the mean arrival
of the port's clock at the block's registers rather than from the clock pin,
with a minimum of zero for hold. Each input is driven by
``BUFx2_ASAP7_75t_R`` and each output drives 4 fF. The next table gives the
budgets of the Matelasse-CE interface, section 1, as the constraints set
them.

=========================================  ============  ======  =============
Ports                                      Clock         Mode    Budget
=========================================  ============  ======  =============
``adc_valid``, ``adc_i``, ``adc_q``        ``clk_core``  func    input 311 ps
``dac_valid``, ``dac_i``, ``dac_q``        ``clk_core``  func    output 356 ps
``timebase_hop``                           ``clk_core``  func    input 489 ps
``reg_req``, ``reg_write``, ``reg_addr``,  ``clk_reg``   func    input 5 ns
``reg_wdata``
``reg_ack``, ``reg_rdata``, ``reg_error``  ``clk_reg``   func    output 5 ns
every port                                 both          shift   5 ns
``rst_core_n``, ``rst_reg_n``              none          both    asynchronous
=========================================  ============  ======  =============

In the SDC views each budget is set against the clock pin of the register
whose arrival lies nearest the mean over SS, TT and FF (``-reference_pin``),
and a top that times the netlist of the block flat reads the budgets as the
block was closed. With the Liberty model the top times the same ports from
the clock pin, and the arcs of the model (section 9) already hold the
insertion delay. The next table gives the reference registers and their
latency.

============  ==============================================================  =======  =======
Clock         Reference register (clock pin)                                  SS (ps)  FF (ps)
============  ==============================================================  =======  =======
``clk_core``  ``lanes[1].u_lane.path0_product_i[3][26]$_DFFE_PP_/CLK``        266.8    156.3
``clk_reg``   ``u_register_port.hold_count[1]$_DFF_P_/CLK``                    111.5    60.9
============  ==============================================================  =======  =======

Figures from run R31, commit 3341286 (``make views``, ``build/views/matelasse_func_1g25.sdc``, which names the same registers as ``matelasse_func.sdc``, and ``make check-own``, ``build/checks/clock_sinks_func_1g25_{SS,FF}.tsv``). Release 1.6 set its budgets against ``u_coefficient_engine.u_cordic.stage[9][32]`` and ``u_register_port.request_write_data[9]`` (run R28).

Sign-off holds the clock arrival at each port register to within 5% of the
period of its mean, 44.4 ps for ``clk_core`` at 1.125 GHz and 40.0 ps at
1.25 GHz. In run R31 (clocks items of
``build/signoff/matelasse/report.json`` and
``build/signoff/matelasse_1g25/report.json``) the largest offset at SS, the
same in both configurations, was 10.8 ps for ``clk_core``, at
``u_input_port.sample_valid``, and 1.1 ps for ``clk_reg``, against 11.9 ps
and 1.8 ps in release 1.6 (run R28).

6 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a reset
synchronizer in its own domain and is then applied synchronously, and both
clocks must run while a reset is asserted. Outside a reset, ``clk_reg`` may
stop while no transfer is open, and ``clk_core`` while the block is idle
(Matelasse-CE specification, section 12) and no transfer is open. No port accepts a transfer while
the logic behind it is in reset. The next table gives their timing at the
pins (Matelasse-CE specification, section 11, and Matelasse-CE interface,
section 7).

==============  ==============  ========================  ========================
Reset           Minimum length  Outputs at reset by       Reset ends by
==============  ==============  ========================  ========================
``rst_core_n``  40 ns           sixth ``clk_core`` edge   fourth ``clk_core`` edge
                                after the pin falls       after the pin rises
``rst_reg_n``   40 ns           sixth ``clk_reg`` edge    fourth ``clk_reg`` edge
                                after the pin falls       after the pin rises
==============  ==============  ========================  ========================

The minimum length holds for each reset alone and for both together, and
covers 4 ``clk_reg`` cycles and 45 ``clk_core`` cycles at 1.125 GHz or 50 at 1.25 GHz. The core reset clears the schedule, the engine, the pipeline, the output
register, the control registers, ERRORS and the staged low half of the path
table. It keeps the hop schedule, the path table, the coefficient stores and
the history. The register side sees the core in reset until no later than
the fifth ``clk_reg`` edge after ``rst_core_n`` rises. A request made before
then can end with ``reg_error`` and no effect, and a request made five
``clk_reg`` cycles or more after the pin rises is served. After a core reset
the register port is used in this order:

#. Wait five ``clk_reg`` cycles after ``rst_core_n`` rises.
#. Repeat any write that ended with ``reg_error``. A path-table word whose
   low half was staged before the reset is written again, low half first.
#. Write SCHEDULE_LAST, ANTENNA_ENABLE and PATH_ENABLE where they differ
   from their reset values, and at 1.25 GHz write 1 to CARRIER, since the
   core reset returns it to the table of 140.625 MS/s.
#. Write START. A hop strobe 1,024 ``clk_core`` cycles or more after
   ``reg_ack`` of that write rises always finds the first bank ready
   (Matelasse-CE specification, section 7.4).

After power-up the table contents are unknown. Both resets are asserted
together, and the host loads the hop schedule and every path-table word
(low half, then high half) before step 3.

The host programs both grades in the same way except for CARRIER and the
rate of its delay words, as the next table gives (Matelasse-CE interface,
sections 4 and 9).

=====================================  ==================================  ==================================
Item                                   1.125 GHz grade                     1.25 GHz grade
=====================================  ==================================  ==================================
CARRIER, bit 0 TABLE                   0, the reset value                  1, written before START
Carrier words of each fill             140.625 MS/s                        156.25 MS/s
Delay word for a delay of t seconds    t x 140.625e6, in 8.24              t x 156.25e6, in 8.24
Longest path delay, 255 samples        1.81 us                             1.63 us
=====================================  ==================================  ==================================

The delay word of every antenna is written as t x R, with R the grade's
sample rate, rounded to the nearest step, and the integer part of the
antenna-0 word is the sample delay. The phase of each tap then equals f x t
for the hop's carrier f on every channel, to within -1.157 to +0.157 of its
least significant bit, so one geometry snapshot serves the hops of every
channel at both grades. A write of CARRIER applies from the next bank fill,
and the fill of entry 0 takes the value of the last CARRIER write before
the START write. CARRIER is therefore written before START, and it is
changed again only with the schedule stopped or where one hop on the old
table is acceptable.

The register reset leaves the core running. A transfer that is open when
``rst_reg_n`` falls can still see ``reg_ack`` in the first five ``clk_reg``
edges, and from the sixth edge until the reset ends no request is accepted.
After the reset the register side accepts a request once it sees the core's
done level low, which needs no action from the host. A request still held
when the reset ends is served as a new transfer, and a write held through
the reset can therefore take effect twice.

7 Scan
======

All flip-flops are scan flip-flops. Eight chains are stitched by location
after global placement, and chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold the ``clk_core`` flip-flops and chain 7
the ``clk_reg`` flip-flops, so no chain crosses a clock domain and none
needs a lockup latch. The next table gives the chains.

==========  ============  ==========
Chain       Clock         Flip-flops
==========  ============  ==========
0 to 6      ``clk_core``  696 each
7           ``clk_reg``   91
==========  ============  ==========

Figures from run R31, commit 3341286 (``make finish``, ``build/logs/5_scan_stitch.log``). With the three new registers of the carrier table (section 12.7) every ``clk_core`` chain holds 696 flip-flops, where chains 0, 2 and 4 held 695 in releases 1.4 to 1.6.

The spare flip-flops of section 13 lie on no chain until a change uses
them.

Shift mode is entered with both resets held deasserted and ``scan_en`` at
1, which selects the scan input of each flip-flop and opens each clock gate
through its test enable. Both clocks then run at 10 ns, and all ports have
a budget of 5 ns. In functional mode ``scan_en`` must be held at 0, as
the functional constraints assume by case analysis.

8 Views
=======

``make views`` builds the views into ``build/views`` from the finished
layout, and each file is also a make target of its own. The Liberty model
and the SPEF of each corner are written in a session of their own. The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). The
next table lists the views with what each leaves out or changes.

.. list-table::
   :header-rows: 1
   :widths: 18 30 16 36

   * - View
     - File
     - Corners, modes
     - Left out or changed
   * - GDS
     - ``matelasse.gds``
     -
     - The SRAM macros stay abstract cells with no layout, since the kit
       has none.
   * - LEF abstract
     - ``matelasse.lef``
     -
     - All but the pins. M1 to M9 are blocked over the whole outline.
   * - Netlist
     - ``matelasse.v``
     -
     - Fillers, decaps, taps and end caps. The spare and tie cells of
       section 13 are kept.
   * - Physical netlist
     - ``matelasse_physical.v``
     -
     - Nothing. It keeps supplies and physical cells for LVS at the top.
   * - Liberty model
     - ``matelasse_SS.lib``, ``matelasse_TT.lib``, ``matelasse_FF.lib``
     - SS, TT, FF, func
     - The derate on the clock-to-output arcs, exceptions with ``-through``
       or ``-to``, and the shift mode.
   * - SPEF
     - ``matelasse_SS.spef``, ``matelasse_TT.spef``, ``matelasse_FF.spef``
     - SS, TT, FF
     - RC by corner. The kit has one set of extraction rules, and the
       three files hold the same parasitics.
   * - SDC
     - ``matelasse_func.sdc`` (1.125 GHz), ``matelasse_func_1g25.sdc``
       (1.25 GHz), ``matelasse_shift.sdc``
     - func at each grade, shift
     - Ideal clocks. The clocks are propagated, and each budget is tied to
       its reference register (section 5).

The Liberty models are written from the 1.25 GHz constraints and serve
both grades, since their arcs do not depend on the period. The
clock-to-output arcs of the Liberty model carry no derate. The top
applies its own 5% cell derate to the instance of the block, as to its own
cells, and none to the setup and hold checks of the model, which already
hold the derates.
The model also leaves out the exceptions with ``-through`` or ``-to``. Of
those that reach a port this is only the bound of one core period on the
paths to ``scan_out`` in functional mode, where the model can be tighter
than the block. Shift mode at the top is timed on the netlist with its SPEF
and the shift SDC view. The SDC views keep the ``set_driving_cell`` lines of
the constraints, which name the SS library.

9 Boundary arcs
===============

``make boundary-arcs`` times six ports at each corner twice, once on the
Liberty model in a harness and once on the flat layout with its SPEF. Each
port is timed against the edge at its clock pin without uncertainty, and
the figures read as the setup, hold and clock-to-output of the model. The
model side carries the 5% cell derate of the top (section 8). The next
table gives the model figure beside the flat figure at each corner.

================  ====================  ================  ================  ================
Port              Check (ps)            SS, model / flat  TT, model / flat  FF, model / flat
================  ====================  ================  ================  ================
``adc_i[0]``      setup                 -32.5 / -32.4     -44.1 / -44.1     -46.5 / -46.5
``adc_i[0]``      hold                  112.0 / 112.0     93.0 / 93.0       87.0 / 87.0
``adc_valid``     setup                 61.5 / 61.5       33.5 / 33.5       22.4 / 22.4
``adc_valid``     hold                  143.9 / 143.9     110.5 / 110.5     95.7 / 95.7
``dac_i[0]``      clock-to-output, max  374.7 / 374.5     270.4 / 270.2     212.5 / 212.2
``dac_i[0]``      clock-to-output, min  316.7 / 316.7     231.2 / 231.2     182.1 / 182.2
``dac_valid``     clock-to-output, max  360.2 / 360.1     261.6 / 261.4     206.4 / 206.2
``dac_valid``     clock-to-output, min  308.1 / 308.1     224.7 / 224.8     177.4 / 177.5
``reg_addr[0]``   setup                 17.4 / 17.4       7.1 / 7.1         2.7 / 2.7
``reg_addr[0]``   hold                  25.2 / 25.2       24.8 / 24.8       23.8 / 23.8
``reg_rdata[0]``  clock-to-output, max  245.5 / 245.2     171.0 / 170.8     128.3 / 128.1
``reg_rdata[0]``  clock-to-output, min  210.0 / 210.0     147.5 / 147.5     111.2 / 111.2
================  ====================  ================  ================  ================

Figures from run R31, commit 3341286 (``make boundary-arcs``, ``build/checks/boundary_arcs/table.txt``). The model lies within 0.3 ps of the flat layout. Against release 1.6 the arcs moved by up to 10.8 ps (``dac_i[0]`` clock-to-output, max, at SS, later) and 12.4 ps (``adc_valid`` setup at SS, lower), since the netlist, the outline and the placement changed, so a top must take the 1.7 models.

10 Power
========

Power is measured at TT on the final netlist with its extracted parasitics,
over the window that each testbench run prints. The full-load run
(``workload``) enables all four antennas and eight paths. The partial run
(``partial``) enables antennas 0 and 1 and paths 0 to 3, and loads the same
tables, schedule and input samples from the same seed. The idle run
(``idle``) measures after a step has ended and the pipeline has drained,
with no step active. The limits apply to standard-cell power, the total less
the macro power. Macro power is an estimate, because the SRAM views are
typical only and abstract. Each grade's runs clock the testbench at its
own period, so the windows in ns differ. The next table gives the three
runs of each grade and the two ratios against full load.

=======  =====  =======================  ==========  ===================  =====================  =========  =========
Run      Grade  Window (ns)              Total (mW)  Standard cells (mW)  Macros, estimate (mW)  Ratio (%)  Limit (%)
=======  =====  =======================  ==========  ===================  =====================  =========  =========
Full     1.125  25,380.8 to 41,040.8     59.46       11.38                48.08
Partial  1.125  25,389.0 to 41,049.0     45.21       4.68                 40.53                  41.15      45
Idle     1.125  8,305.7 to 13,805.7      32.73       0.67                 32.06                  5.87       15
Full     1.25   25,290.8 to 39,390.8     62.80       12.62                50.18
Partial  1.25   25,289.0 to 39,389.0     46.99       5.19                 41.80                  41.11      45
Idle     1.25   8,115.7 to 13,095.7      33.12       0.73                 32.39                  5.79       15
=======  =====  =======================  ==========  ===================  =====================  =========  =========

Figures from run R31, commit 3341286 (``make check-own``, ``build/signoff/power_{matelasse,matelasse_1g25}_{workload,partial,idle}/report.json`` and the output of ``scripts/power_ratios.py``).

Release 1.7 keeps the power targets of release 1.6. Standard-cell power at
full load is held to 11.6 mW at 1.125 GHz, the 11.03 mW of release 1.5
plus 5%, and to 13.0 mW at 1.25 GHz, that figure scaled by the clock with
6% for sizing, and the total goals are 59.7 and 66.5 mW. At full load
release 1.7 draws 0.06 mW less standard-cell power than release 1.6 at
1.125 GHz (11.44 mW, run R28) and 0.07 mW less at 1.25 GHz (12.69 mW). The
partial ratios are about 1.1 points higher than in release 1.6 (40.04% and
40.00%) and the idle ratios about 0.3 points higher (5.54% and 5.47%).
The cause of that rise was not traced. The macro power, an
estimate, scales less than the clock (48.08 to 50.18 mW), since part of it
is leakage and standby power in the macro views. The activity comes from
runs without cell delays, so glitch power is in none of these figures. In
run R31 the spare and tie cells draw 0.34 uW and the four free-running
leaves added beside the control-register clusters (x2y1, x2y3, x3y3 and
x4y2) 22.0 uW at 1.125 GHz and 24.4 uW at 1.25 GHz in each run, as the
instance table of each run gives
(``build/signoff/power_*/power/instances.tsv``). Release 1.6 had two such
leaves, with 11.4 uW and 12.6 uW (run R28).

11 Known limits
===============

The SRAM macros have typical-only Liberty and no layout in the kit.
Figures on macro paths, the macro power and the static drop rest on those
views and are estimates. Sign-off takes the macros in DRC and LVS as black
boxes with their LEF pins, and in the GDS they are empty cells, which the
merge at the top must accept or fill.

The kit has no DRC deck beyond the flow's, and sign-off runs that deck on a
share of the die's windows, as the next table gives.

====================================================  ==================
Figure                                                Value
====================================================  ==================
Windows in the die                                    117
Windows checked, default draw                         36
Rules run                                             258
Markers judged                                        0
Markers not judged, in rules that stock blocks break  43,072
====================================================  ==================

Figures from run R31, commit 3341286 (``signoff run signoff/matelasse.toml`` and ``signoff/matelasse_1g25.toml``, drc items of ``build/signoff/matelasse/report.json`` and ``build/signoff/matelasse_1g25/report.json``, which agree). Release 1.6 left 41,878 markers not judged (run R28).

Only the default draw was run on the layouts of releases 1.2 and 1.4 to
1.7. On the layout of release 1.0 three more draws with other seeds passed
with no judged marker as well (run R09), and how far the draws overlap was
not counted.

The static drop was analysed with the supplies fed along the whole of each
M9 pin (section 3), not at bump positions.

The kit's LEF carries no antenna data and no diode cell, so the router's
antenna check judges no wire on this kit.

Hold at FF is the tightest margin inside the block. The next table gives
the tightest margins of both configurations, with the path of each. Hold
does not depend on the period, so the hold figures are the same at both
grades.

=========================  ==========  ==========  ==================================================================
Check                      1.125 GHz   1.25 GHz    Tightest path
=========================  ==========  ==========  ==================================================================
Setup, func, SS            +108.1 ps   +19.2 ps    ``lanes[1].u_lane.coefficient_q[11]`` to
                                                   ``lanes[1].u_lane.partial_i_high[18]``
Hold, func and shift, FF   +7.0 ps     +7.0 ps     ``lanes[3].u_lane.path0_product_q[3][18]`` to the scan input of
                                                   ``lanes[3].u_lane.path0_product_q[1][18]``
Hold, func and shift, SS   +25.4 ps    +25.4 ps    ``lanes[0].u_lane.path0_product_q[0][28]`` to the scan input of
                                                   ``lanes[2].u_lane.lane_sum_q[19]``
Output hold, FF            +50.1 ps    +50.1 ps    ``u_combiner.dac_valid`` to ``dac_valid``
=========================  ==========  ==========  ==================================================================

Figures from run R31, commit 3341286 (``signoff run signoff/matelasse.toml`` and ``signoff/matelasse_1g25.toml``, slack items of ``build/signoff/matelasse/report.json`` and ``build/signoff/matelasse_1g25/report.json``).

Release 1.6 kept +8.2 ps of hold at FF, on a scan path of lane 1, and
+29.4 ps of setup at 1.25 GHz, on the lane sum of lane 0 (run R28). The
1.7 layout keeps 1.2 ps less hold and 10.2 ps less setup, within the goals
of +5 ps and +10 ps. The repair on extracted wires runs where the flow
reads less than +7 ps at FF. In run R31 the flow read +7.16 ps after
routing (``build/logs/8_eco.log``), so the repair changed no cell, and
sign-off then read +6.97 ps on the same layout. In release 1.4 the same
repair took hold at FF from +5.7 ps (run R21a) to +10.7 ps (run R21).

The models hold the register port's input hold at the pins (``reg_addr[0]``
in section 9). With an ideal input edge and a minimum input delay of zero,
as the models were written, the tightest of those inputs on the layout of
release 1.0 (``reg_wdata[27]``) kept +3.4 ps at FF (run R08, commit
715dc6e). No figure of that kind was taken from runs R14, R21, R24, R28 or
R31. Behind the driver of the constraints the hold keeps more. A top that
drives the register port faster than ``BUFx2_ASAP7_75t_R`` should check
that hold with the models.

The share and distance bars of the spare cells (section 13) hold on the
base layout of release 1.7 alone. The share with the tie cells is 2.87%,
35 cells under its bar of 3% (run R31). Every kind of gate but the
inverter has one cell in each plain cluster, so the first use of such a
kind outside the safe clusters leaves cells more than 20 um from a
complete cluster, which a later release reports rather than repairs. The
test change of section 12.7 uses safe clusters alone and leaves no cell
beyond 20 um.

Sign-off run R31 of release 1.7 gave SIGNOFF PASS in both
configurations, with the spare cells in place in every check of the
command. The open items of the release, none of them a failing check of
the command, stand in tb/pending, the one list of open items (section
12.7).

12 Releases
===========

Releases 1.0 to 1.4 have the outline, the signal pins with their shapes
and order, and the supply pins of release 1.0, and the LEF abstract of each
equals the 1.0 LEF. Release 1.5 has a smaller outline and an abstract of its
own (section 12.5), so a top laid out on the 1.0 abstract must be planned
again for release 1.5. Release 1.6 keeps the LEF of release 1.5, byte for
byte, and adds the 1.25 GHz grade (section 12.6). Release 1.7 has a new
outline and an abstract of its own again (section 12.7). ``make views``
holds its LEF to the 1.7 pin table and to the edges, layers and order of
the 1.0 abstract, and fails on any difference, so a top laid out on the 1.5
or 1.6 abstract must be planned again for release 1.7. Release 1.8 keeps
the 1.7 base byte for byte and adds the derivative, whose outline and
abstract are its own (section 14). The next table gives how each release
was built.

=======  ==============================================  ===============================  ====================
Release  Layout                                          Function at the ports            Sign-off run, commit
=======  ==============================================  ===============================  ====================
1.0      base layout from RTL                            bits 5:2 of ERRORS read zero     R08, 715dc6e
1.1      all-layer ECO on the routed layout of 1.0       adds the SATURATED bits          R11, 8e55363
1.2      new base layout from RTL, with spare cells      that of release 1.1              R14, 6ba2edc
1.3      metal-only change on the routed 1.2 layout      adds ERROR_ADDRESS, bit 6        R17, 3d5a406
1.4      new base layout from RTL, less power            that of release 1.3              R21, bf80050
1.5      the 1.4 RTL in a smaller outline, new LEF       that of release 1.4              R24, d87496f
1.6      the 1.5 RTL closed at 800 ps, LEF of 1.5        that of release 1.5, two grades  R28, 652a0ba
1.7      new base from RTL in the 52% outline, new LEF   adds CARRIER, two grades         R31, 3341286
1.8      the 1.7 base unchanged; the derivative in its   the base's; the derivative's     R31 (base), R34,
         own 52% outline with its own LEF                9.23 delays, 511 samples         c402d61; dad7d51
=======  ==============================================  ===============================  ====================

12.1 Release 1.1
----------------

Release 1.1 adds the SATURATED bits 5:2 of ERRORS (Matelasse-CE interface,
section 4). Each bit is set when the saturation changed an enabled
antenna's I or Q output in a taken sample, and is cleared by a write of 1
or by the core reset. No port, other register, latency, throughput or
output value changes. The change was made as an ECO on the routed layout
of release 1.0, which placed 107 cells (eleven scan flip-flops and 96
gates) in free sites and changed the base layers where they stand. Its
Liberty models, netlists, SPEF and SDC views were written again from that
layout, and its LEF equals the 1.0 LEF. The integration notes of release
1.1 (commit 92b0e13) give its figures from sign-off run R11.

12.2 Release 1.2
----------------

Release 1.2 is a new base layout, built from RTL and not as an ECO. Its
RTL holds the SATURATED bits, so the block behaves at its ports as release
1.1 does. It removes the delay-match register for path 1 from the first
lane of each pair (Matelasse-CE design review, DR-29), which changes no
output, and it places 40 clusters of spare cells for metal-only changes
after the base layers are frozen (section 13). Its sign-off run R14
passed, and the release run R15 rebuilt the same layout from a clean
checkout of the release commit 1f78e19 and passed with ``--release``.

The Matelasse-CE interface, section 8, now gives the old enable value for
a write to ANTENNA_ENABLE or PATH_ENABLE that takes effect at W = E-1
before a swap at edge E, where the earlier text gave the new value
(DR-40). Only the document changed, and every release behaves so. A write
must take effect at E-2 or earlier to apply from the swap at E.

The next table gives the views of release 1.2 against those of release
1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.2
   * - GDS
     - A new layout, in which every cell is placed and routed again and
       the spare and tie cells stand in 40 clusters. The signal and
       supply pins are those of release 1.0.
   * - LEF abstract
     - None. It equals the 1.0 LEF.
   * - Netlists
     - Written from the new layout, with 28,101 placed cells of the
       function against 28,379 in release 1.1. They also hold the 645
       spare and 160 tie cells, whose names begin with ``spare_``, and the
       85 spare flip-flops are registers that the RTL does not have
       (section 13.5).
   * - Liberty models
     - Written from the new layout. The latest insertion delay at SS is
       234.3 ps against 247.4 ps in release 1.1 (section 4), and the arcs
       of section 9 move by up to 23.5 ps (setup of ``adc_valid`` at SS).
   * - SPEF
     - Written from the new layout.
   * - SDC views
     - The ``clk_core`` budgets are set against
       ``lanes[1].u_lane.path0_product_q[1][14]$_DFFE_PP_/CLK`` and the
       ``clk_reg`` budgets against
       ``u_register_reset.reset_register$_DFF_P_/CLK``, the registers
       nearest the mean arrival in the new layout (section 5).

Figures from run R14, commit 6ba2edc (``make finish views``, ``build/views``), against those of sign-off run R11 of release 1.1.

12.3 Release 1.3
----------------

Release 1.3 adds ERRORS bit 6, ACCESS_ERROR, and the read-only register
ERROR_ADDRESS at 0x006, which holds the address and direction of the first
access that the core ended with ``reg_error`` since the flag was last clear
(Matelasse-CE interface, section 4). Reserved addresses now start at 0x007.
A read of 0x006 ends without error, and a write to it ends with
``reg_error``. In releases 1.0 to 1.2 any access to 0x006 ends with
``reg_error`` and bit 6 of ERRORS reads as zero, so host software that
reads ERROR_ADDRESS must first know the release. No port, other register,
latency, throughput or output value changes.

The change was made on the routed layout of release 1.2 with its spare
cells alone, and its base layers are those of release 1.2 (Matelasse-CE
specification, section 13.4). No cell was added, removed, moved or
resized. It uses 91 spare cells (14 flip-flops and 77 gates) in the seven
clusters x4y2, x5y1 to x5y3 and x6y1 to x6y3 around the control registers,
and routes 168 nets again. Its sign-off run R17 passed, and the release
run R18 rebuilt the same layout from a clean checkout of the release
commit 25a3799 and passed with ``--release``. The next table gives the
masks.

===================  ==========================================================
Layers               In release 1.3
===================  ==========================================================
Base layers          unchanged, every cell and filler in its 1.2 place
M1 to M5, V1 to V4   changed where the 168 nets run
V5 to M9             unchanged, held by sign-off's frozen check
===================  ==========================================================

The next table gives the views of release 1.3 against those of release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.3
   * - GDS
     - The metal and via layers up to M5 change. The base layers and the
       layers from V5 up are those of release 1.2.
   * - LEF abstract
     - None. It equals the 1.0 LEF.
   * - Netlists
     - Written from the changed layout. The 91 used spares keep their
       ``spare_`` names, and 14 of them are the registers
       ``access_error_seen`` and ``error_address[12:0]`` of the RTL
       (section 13.5).
   * - Liberty models
     - Written from the changed layout. The arcs of section 9 move by at
       most 0.3 ps.
   * - SPEF
     - Written from the changed layout.
   * - SDC views
     - Unchanged in content, since the constraints are those of release
       1.2.

12.4 Release 1.4
----------------

Release 1.4 is a new base layout, built from RTL with the function of
release 1.3 in its source: ERRORS bit 6 and ERROR_ADDRESS at 0x006
(Matelasse-CE interface, section 4) now stand in the RTL, so no register,
port, latency or throughput changes at the ports against release 1.3.
Every layer changes, since every cell is placed and routed again, and the
outline, the pins and their order and the LEF abstract are those of
release 1.0. Its sign-off run R21 passed, and the release run R22 rebuilt
the same layout from a clean checkout of the release commit 42449ae and passed
with ``--release``.

The release recovers power at full load. The lanes lose their real-product
stage and register four complex partial sums in place of eight partial
products, the sample operand loads once a path, the output data has a
gate of its own, and every clock gate is an ICGx5 that drives its
flip-flops without a buffer behind it (runs R19 and R20). The next table
gives the power against release 1.3, standard cells at TT over the windows
of section 10.

=======================  ======================  ======================
Run                      Release 1.3 (R17)       Release 1.4 (R21)
=======================  ======================  ======================
Full load                13.74 mW                11.16 mW
Partial load             5.29 mW (38.49%)        4.53 mW (40.61%)
Idle                     0.61 mW (4.41%)         0.55 mW (4.93%)
Total with the macros    61.84 mW                59.27 mW
=======================  ======================  ======================

The spare cells keep the plain mix of release 1.2 with one inverter and
one OR2 fewer, and the six clusters within 20 um of the control registers
hold four flip-flops and a second AO21, AO22, OA21, NAND2 and NOR2, with a
free-running leaf of ``clk_core`` within 4.45 um of each (section 13). The
next table gives the views of release 1.4 against those of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.4
   * - GDS
     - A new layout in which every layer changes. The signal and supply
       pins are those of release 1.0.
   * - LEF abstract
     - None. It equals the 1.0 LEF.
   * - Netlists
     - Written from the new layout, with 26,402 placed cells of the
       function against 28,192 in release 1.3, and the 619 spare and 132
       tie cells. ``access_error_seen`` and ``error_address[12:0]`` are now
       registers of the RTL, and the 97 spare flip-flops are registers
       that the RTL does not have.
   * - Liberty models, SS, TT and FF
     - Written from the new layout, one corner a session. The insertion
       delay and the arcs of section 9 change, by up to 37.6 ps.
   * - SPEF, SS, TT and FF
     - Written from the new layout.
   * - SDC views
     - The budgets are set against new reference registers (section 5).
       The constraints themselves are those of release 1.3.

12.5 Release 1.5
----------------

Release 1.5 keeps the RTL of release 1.4, so no register, port, latency,
throughput or output value changes at the ports. Its outline is the one
that the 52% rule of the Matelasse-CE specification, section 13.1, gives
for the 1.4 netlist, 6.0% smaller in area than that of releases 1.0 to
1.4, and it has a new macro plan (specification, section 13.2, chosen in
run R23). Every layer changes, since every cell is placed and routed
again. Its recorded sign-off run R24, on commit d87496f, gave SIGNOFF
PASS, with the LEF held to the 1.5 pin table.

The next table gives the outline and the abstract against release 1.4.

==============================  ====================================  ====================================
Figure                          Release 1.4 (R21)                     Release 1.5 (R24)
==============================  ====================================  ====================================
Die                             132.084 x 89.370 um, 11,804 um2       128.034 x 86.670 um, 11,096.7 um2
Core                            127.764 x 85.050 um                   123.714 x 82.350 um
Core margin                     2.160 um                              2.160 um
Start utilization               48.8%                                 52.1%
Signal pins                     224, on M4 west and east, M5 north    the same names, edges, layers and
                                and south                             order, at new positions
VDD and VSS pins                12 and 11 straps on M9, 1.6 um wide,  12 and 11 straps on M9, 1.6 um wide,
                                10.8 um pitch                         10.52 um pitch
Supply strap extent in y        2.151 to 87.219 um                    2.151 to 84.519 um
==============================  ====================================  ====================================

A top that swaps release 1.4 for release 1.5 must change the following.

* The slot of the block is 4.050 um narrower east to west and 2.700 um
  shorter north to south, so the east edge moves 4.050 um west and the
  north edge 2.700 um south.
* Every signal pin moves with its edge. Its position along the edge is
  scaled from 132.084 to 128.034 um on the north and south edges and from
  89.370 to 86.670 um on the west and east edges, and rounded to its track
  (M4 on the west and east edges, M5 on the north and south edges). Along
  the edges the west pins move 1.056 to 2.640 um south, the east pins
  1.776 to 2.256 um south, the south pins 0.096 to 3.696 um west and the
  north pins up to 3.984 um west.
* Five pins move further than the scaling to clear a macro that stands
  flush against their edge, by 1 um beyond it: ``adc_valid`` 1.31 um south
  of its scaled place, clear of History A, ``rst_core_n`` 1.82 um west,
  clear of coefficient store 3, and ``scan_in[7:5]`` 0.36 um east, clear of
  History A, which leaves those three where they stood in release 1.4.
* The M9 supply straps move and their pitch changes from 10.8 to 10.52 um
  (section 3). VDD strap k now has its west edge at x = 5.36 + 10.52 k um
  and VSS strap k at x = 10.62 + 10.52 k um, so the last VDD strap moves
  from 124.16 to 121.08 um, and the straps end 2.7 um lower.
* The clock insertion delay and the timing models change (sections 4 and
  9). At SS the model's insertion delay of ``clk_core`` is 181.6 to 242.4
  ps, against 189.9 to 252.1 ps in release 1.4, so the top balances its
  converter registers again.

The next table gives the views of release 1.5 against those of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.5
   * - GDS
     - A new layout in the smaller outline, in which every layer changes.
       The macros stand in the plan of release 1.5 and are still empty
       cells.
   * - LEF abstract
     - New. SIZE is 128.034 BY 86.67, the 224 signal pins stand at their
       1.5 positions with the names, edges, layers and order of release
       1.4, and the VDD and VSS pins at the pitch of 10.52 um. M1 to M9
       are blocked over the whole outline, as before.
   * - Netlists
     - Written from the new layout, with 25,677 placed cells of the
       function against 26,402 in release 1.4, and the 628 spare and 134
       tie cells. The registers of the RTL are those of release 1.4, and
       the 99 spare flip-flops are registers that the RTL does not have.
   * - Liberty models, SS, TT and FF
     - Written from the new layout, one corner a session, with the same
       pins. The insertion delay and the arcs of section 9 change, by up
       to 19.5 ps.
   * - SPEF, SS, TT and FF
     - Written from the new layout.
   * - SDC views
     - The same constraints as in release 1.4. The budgets are set against
       new reference registers (section 5).

12.6 Release 1.6
----------------

Release 1.6 keeps the RTL of release 1.5, so no register, port, latency,
throughput or output value changes at the ports. Its netlist is
synthesized for 800 ps and laid out again in the outline, macro plan, pins
and mesh of release 1.5, and the one layout is signed off at two speed
grades (Matelasse-CE specification, section 20). Its recorded sign-off run
R28, on commit 652a0ba, gave SIGNOFF PASS for both configurations. The
next table gives what the top sets for each grade.

=====================================  ==================================  ==================================
Item                                   1.125 GHz grade                     1.25 GHz grade
=====================================  ==================================  ==================================
``clk_core`` period                    888.9 ps                            800 ps
Converter rate                         140.625 MS/s                        156.25 MS/s
Port budgets                           311, 356, 489 ps and 5 ns           the same
SDC view                               ``matelasse_func.sdc``              ``matelasse_func_1g25.sdc``
Shift mode                             ``matelasse_shift.sdc``             the same
Liberty models and SPEF                ``matelasse_{SS,TT,FF}``            the same files
Insertion delay of the model, SS       182.2 to 247.1 ps                   the same
Supply at full load, ``power_mw``      59.51 mW                            62.86 mW
Longest path delay                     1.81 us                             1.63 us
=====================================  ==================================  ==================================

Figures from run R28, commit 652a0ba (``make views``, timing model logs, and the power items of both reports).

A top that swaps release 1.5 for release 1.6 changes the following.

* Nothing in its floorplan. The LEF abstract equals that of release 1.5
  (md5 54d96890), with the same die, pins, supply straps and blockages.
* The timing models and the SPEF, since every cell is placed and routed
  again. At SS the insertion delay of ``clk_core`` in the model is 182.2
  to 247.1 ps, against 181.6 to 242.4 ps in release 1.5, so the top
  balances its converter registers again.
* At the 1.25 GHz grade, the functional constraints of that grade, the
  host's conversion of the delay words, which release 1.7 replaces with
  the CARRIER register (section 12.7), and the supply for 62.86 mW at full
  load.

The next table gives the views of release 1.6 against those of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.6
   * - GDS
     - A new layout in the same outline, in which every layer below the
       supply pins changes. The macros stand where they stood in release
       1.5 and are still empty cells.
   * - LEF abstract
     - Unchanged, byte for byte.
   * - Netlists
     - Written from the new layout, with 26,458 placed cells of the
       function against 25,677 in release 1.5, and the same 628 spare and
       134 tie cells. The registers are those of release 1.5.
   * - Liberty models, SS, TT and FF
     - Written from the new layout with the 1.25 GHz constraints, one
       corner a session, with the same pins. They serve both grades. The
       arcs of section 9 change by up to 76 ps.
   * - SPEF, SS, TT and FF
     - Written from the new layout.
   * - SDC views
     - ``matelasse_func.sdc`` as in release 1.5 and the new
       ``matelasse_func_1g25.sdc``, the same constraints at 800 ps, both
       set against the same reference registers (section 5).

12.7 Release 1.7
----------------

Release 1.7 adds the CARRIER register, which selects the table of carrier
words that each bank fill uses (Matelasse-CE interface, section 4, and
Matelasse-CE specification, sections 5.1 and 7.2). No port, latency,
throughput or other register changes, and a host program of release 1.6
runs unchanged at 1.125 GHz. The RTL is synthesized for 800 ps as in
release 1.6 and laid out from RTL as a new base, in a new outline at 52%
starting utilization with a new pin table and a new LEF abstract. The
macro plan, the supply mesh and the spare grid follow the outline by query
(Matelasse-CE specification, section 21.2), and every layer changes. Its
recorded sign-off run R31, on commit 3341286, gave SIGNOFF PASS for both
configurations, with the LEF held to the 1.7 pin table. Release 1.7 is
commit a92faba, and its release run R32 rebuilt the final DEF of run R31
(md5 c7b4eef1) from a clean checkout of that commit and passed ``make
signoff`` and the release runs of both configurations.

The next table gives the new register.

=======  =======  ======  =====  ======================================================
Address  Name     Access  Reset  Contents
=======  =======  ======  =====  ======================================================
0x010    CARRIER  RW      0x0    [0] TABLE, carrier words of 140.625 MS/s when 0 and of
                                 156.25 MS/s when 1, taken by each bank fill
=======  =======  ======  =====  ======================================================

The sequencer takes TABLE with the channel of each entry that it reads, so
a bank is filled from one table. A write during a fill applies from the
next fill, and the bank keeps its table until it is filled again. The core
reset returns TABLE to 0, and the register reset leaves it unchanged. In
releases 1.0 to 1.6 an access to 0x010 ends with ``reg_error``, so host
software that writes CARRIER must first know the release. Address 0x007
stays reserved.

Section 6 gives the host's programming at both grades. At 1.125 GHz it is
that of release 1.6. At 1.25 GHz the host of release 1.6 converted its
delay words to the faster grade, with a fraction on antenna 0 that
depended on the channel, so a geometry snapshot served the hops of one
channel. With release 1.7 the host writes 1 to CARRIER before START and
writes every delay word as t x 156.25e6, the same way on every channel, and
one snapshot serves the hops of every channel (Matelasse-CE interface,
section 9).

The next table gives the outline and the abstract against release 1.6.

==============================  ====================================  ====================================
Figure                          Release 1.6 (R28)                     Release 1.7 (R31)
==============================  ====================================  ====================================
Die                             128.034 x 86.670 um, 11,096.7 um2     129.222 x 87.480 um, 11,304.3 um2
Core                            123.714 x 82.350 um                   124.902 x 83.160 um
Core margin                     2.160 um                              2.160 um
Start utilization               52.9%                                 52.1%
Signal pins                     224, on M4 west and east, M5 north    the same names, edges, layers and
                                and south                             order, at new positions
VDD and VSS pins                12 and 11 straps on M9, 1.6 um wide,  12 and 11 straps on M9, 1.6 um wide,
                                10.52 um pitch                        10.632 um pitch
Supply strap extent in y        2.151 to 84.519 um                    2.151 to 85.329 um
LEF md5                         54d96890, that of release 1.5         7154d042
==============================  ====================================  ====================================

A top that swaps release 1.6 for release 1.7 must change the following.

* The slot of the block is 1.188 um wider east to west and 0.810 um taller
  north to south, so the east edge moves 1.188 um east and the north edge
  0.810 um north.
* The signal pins move with their edges. The position of each in the 1.0
  pin plan is scaled from 132.084 to 129.222 um on the north and south
  edges and from 89.370 to 87.480 um on the west and east edges, and
  rounded to its track (M4 on the west and east edges, M5 on the north and
  south edges).
  Against release 1.6 the west pins move 0.336 to 0.816 um north, the east
  pins 0.528 to 0.672 um north, the south pins up to 0.864 um east and the
  north pins up to 1.152 um east.
* Six pins stand off their scaled places to keep 1 um clear of a macro
  that stands flush against their edge: ``adc_valid`` 0.89 um south,
  clear of History A, ``rst_core_n`` 2.37 um west, clear of coefficient
  store 3, ``scan_out[7]`` 0.68 um west, clear of coefficient store 0, and
  ``scan_in[7:5]`` 0.25 um east, clear of History A. ``rst_core_n``,
  ``scan_out[7]`` and ``scan_in[7:5]`` stand where they stood in release
  1.6, since the macros at their edges have not moved along them.
* The M9 supply straps move and their pitch changes from 10.52 to 10.632
  um (section 3). VDD strap k now has its west edge at x = 5.36 + 10.632 k
  um and VSS strap k at x = 10.676 + 10.632 k um, so the last VDD strap
  moves from 121.08 to 122.312 um, and the straps end 0.81 um higher.
* The clock insertion delay and the timing models change (sections 4 and
  9). At SS the model's insertion delay of ``clk_core`` is 179.4 to 242.2
  ps, against 182.2 to 247.1 ps in release 1.6, so the top balances its
  converter registers again.
* The host writes CARRIER at 1.25 GHz and the delay words of the grade's
  rate (section 6), and the supply is planned for 59.46 mW at 1.125 GHz and
  62.80 mW at 1.25 GHz at full load (section 10).

Figures from run R31, commit 3341286 (``make finish views``, ``build/views/matelasse.lef`` and ``build/logs/1_floorplan.log``, and the power items of both sign-off reports), against the LEF and floorplan log of run R28.

The next table gives the views of release 1.7 against those of release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.7
   * - GDS
     - A new layout in the new outline, in which every layer changes. The
       macros stand in the plan of release 1.5, moved with the outline,
       and are still empty cells.
   * - LEF abstract
     - New. SIZE is 129.222 BY 87.48, the 224 signal pins stand at their
       1.7 positions with the names, edges, layers and order of release
       1.0, and the VDD and VSS pins at the pitch of 10.632 um. M1 to M9
       are blocked over the whole outline, as before.
   * - Netlists
     - Written from the new layout, with 26,587 placed cells of the
       function against 26,458 in release 1.6, and the 628 spare and 134
       tie cells. The RTL has three new registers, TABLE and its copies in
       the sequencer and the engine, and the 99 spare flip-flops are
       registers that the RTL does not have.
   * - Liberty models, SS, TT and FF
     - Written from the new layout with the 1.25 GHz constraints, one
       corner a session, with the same pins. They serve both grades. The
       insertion delay and the arcs of section 9 change, by up to 12.4 ps.
   * - SPEF, SS, TT and FF
     - Written from the new layout.
   * - SDC views
     - The same constraints as in release 1.6. The budgets are set against
       new reference registers (section 5).

The final DEF of release 1.7 has md5 c7b4eef1, the same as that of the
trial run R30, and the Makefile holds it as BASE_DEF_MD5. A later
metal-only change starts from this layout with the scripts in eco/, and
``make check-base`` fails on any other base (Matelasse-CE specification,
section 13.4). In run R31 that check passed on the final DEF.

The test change of the metal-only flow belongs to no release. It adds bits
13:11 of a scratch register at control address 0x007 on the 1.7 base, and
``make eco-test-change`` maps, wires, routes and finishes it on the routed
layout and times the changed layout at 800 ps with the sign-off command's
slack check. The decode and the gates of bits 11 and 12 use spares of x3y1
beside the address registers, and the three flip-flops and the gates of
bit 13 use spares of x3y2, on the free-running leaf 31 of ``clk_core``. The
next table gives its figures.

=========================================  =====================================================
Figure                                     Value
=========================================  =====================================================
Spares used                                23 (3 flip-flops and 20 gates), 16 in x3y1, 7 in x3y2
Pins of the base moved to a new net        5
Nets routed again                          48 (23 new, 16 existing and 9 tie nets), on M5
                                           and below, with no violation left
Setup at SS, 800 ps                        +19.2 ps in the block, +146.2 ps at the endpoints
                                           of the change
Hold at FF                                 +6.9 ps in the block, +17.6 ps at the endpoints
                                           of the change
Complete clusters after the change         39 (x3y1 is no longer complete)
Safe clusters after the change             23
Worst distance to a complete cluster       17.28 um, no cell beyond 20 um
=========================================  =====================================================

Figures from run R31, commit 3341286 (``make eco-test-change``, ``build/eco/spare_map.tsv``, ``build/eco/estimate.txt``, ``build/eco/spares.log`` and the output of ``eco/change_slack.py``).

The changed layout keeps the setup margin of the base and loses 0.11 ps of
hold at FF (+6.86 ps against +6.97 ps). After the change x3y2 holds one
spare flip-flop and x3y1 has no AO22, NAND2 or NOR2 left, so the
spare check reports that neither holds the control-register mix any
longer, and a second change in the control registers takes its cells from
the other five control-register clusters.

Run R31 ran the default DRC draw alone, and the review draw of mutants
(seed 3) was not part of it. The open items of release 1.7 stand in
tb/pending, the one list of open items, and none of them is a failing
check of the sign-off command. The next table gives them.

==========================  ==========================================================================
Item                        Open point
==========================  ==========================================================================
Delay range at 1.25 GHz     The 256-sample history gives at most 1.63 us of path delay at 156.25
                            MS/s, against the 1.8 us of the requirements.
Glitch power                Power comes from activity without cell delays, so glitch power is not
                            counted.
Review draw of mutants      The review draw (seed 3) stays below its bar. No test that catches its
                            survivors is known (Matelasse-CE specification, section 18).
Macro estimates             The macro power, the static drop and every figure on a macro path rest on
                            typical-only, abstract macro views.
DRC windows                 Each DRC draw of the sign-off command covers a part of the die's windows
                            (section 11).
Supply feed points          The static drop is analysed with the supplies fed at their M9 pins, not at
                            bump positions.
Placed cells                The function has about 26,600 placed cells against the 48,000 of the
                            requirements, with four lanes and eight macros (Matelasse-CE
                            specification, section 19).
==========================  ==========================================================================

13 Spare cells
==============

Every fix after release 1.7 is to be made on the metal and via layers
alone. The layout therefore holds 40 clusters of spare cells, placed after
detailed placement and before the clock tree, which a later change can
wire up without moving a cell. The Matelasse-CE specification, section
13.3, gives the rules for their use.

13.1 Mix
--------

The mix is sized from the change of release 1.1, with the XNOR2 weighted up
for compares. The five clusters of the east column (column 7), beside the
antenna combiner, hold a third flip-flop for its flags. The seven clusters
within 20 um of a control register hold the control-register mix, sized
from the change of release 1.3. The next table gives the cells of a
cluster and of the whole layout, with the inputs that are tied high.

=========================  ===================  ================  ======  ================
Cell                       Plain cluster        Control register  In all  Inputs tied high
=========================  ===================  ================  ======  ================
``SDFHx1_ASAP7_75t_L``     2 (3 in column 7)    4                 99      none
``INVx1_ASAP7_75t_R``      2                    3                 87      none
``NAND2x1_ASAP7_75t_R``    1                    2                 47      A, B
``NOR2x1_ASAP7_75t_R``     1                    2                 47      none
``AND2x2_ASAP7_75t_R``     1                    1                 40      A, B
``OR2x2_ASAP7_75t_R``      1                    2                 47      none
``OR3x1_ASAP7_75t_R``      1                    1                 40      none
``OR4x1_ASAP7_75t_R``      1                    1                 40      none
``AO21x1_ASAP7_75t_R``     1                    2                 47      A1, A2
``OA21x2_ASAP7_75t_R``     1                    2                 47      B
``AO22x1_ASAP7_75t_R``     1                    2                 47      A1, A2, B1, B2
``XNOR2x1_ASAP7_75t_R``    1                    1                 40      none
Spare cells                14 (15 in column 7)  23                628
``TIEHIx1_ASAP7_75t_R``    1                    2                 47
``TIELOx1_ASAP7_75t_R``    2                    3                 87
=========================  ===================  ================  ======  ================

Figures from run R31, commit 3341286 (``make finish``, ``build/layout/6_spares.txt``), the same mix as in runs R24 and R28. The clusters of column 7 hold two tie-low cells, as they did in release 1.4, whose notes gave three.

The flip-flop is the scan flip-flop of the flow, in LVT. It has one output,
QN, and no reset pin. The gates are RVT, because a metal-only change
cannot alter a threshold.

13.2 Positions
--------------

The clusters stand on a grid of 8 columns and 5 rows, one at the centre of
each tile of the core, at a pitch of 15.613 um east to west and 16.632 um
north to south, which follows the outline of release 1.7 (15.464 um and
16.470 um in releases 1.5 and 1.6). In um from the southwest corner of the
die, the grid point of cluster x<i>y<j> lies at x = 9.966 + 15.6128 i and
y = 10.476 + 16.632 j. Eleven grid points fall on a macro or its halo,
x0y2 to x0y4 on History A, x1y0 to x1y2 on History B, x1y4 and x2y4 on the
path table and x7y0 to x7y2 on the hop schedule, as in release 1.6, and
their clusters stand on free sites at the macro's edge. Every cluster lies
within 5.329 um of its grid point (x2y4 the farthest), and its cells span
at most 4.590 um east to west and 4.590 um north to south. The
control-register clusters are x2y1 to x2y3, x3y1 to x3y3 and x4y2, where
release 1.6 had x4y1 in place of x2y3. The next table gives the centre of
the bounding box of each cluster's spare and tie cells, in um from the
southwest corner of the die.

=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Row j  i = 0        i = 1        i = 2        i = 3        i = 4        i = 5        i = 6        i = 7
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
4      12.4, 77.1   21.9, 77.4   46.2, 76.7   56.0, 76.5   73.1, 78.3   88.3, 76.7   103.9, 76.7  119.3, 77.1
3      12.5, 60.1   25.6, 60.3   41.7, 60.2   55.9, 61.2   72.0, 61.0   87.8, 60.2   103.5, 60.8  118.9, 61.3
2      9.4, 41.4    23.8, 45.0   40.9, 43.6   56.6, 45.1   72.2, 43.6   88.2, 45.0   102.8, 44.1  119.3, 46.3
1      9.2, 27.3    24.0, 27.3   40.0, 27.0   56.3, 27.0   72.2, 26.7   88.1, 25.9   103.8, 28.5  116.3, 28.2
0      9.8, 9.4     24.3, 9.7    41.1, 10.5   56.5, 13.0   72.8, 10.0   87.5, 10.0   103.5, 11.1  116.7, 10.4
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Figures from run R31, commit 3341286 (``make finish``, ``build/logs/6_spares.log``).

13.3 Ties and names
-------------------

Each input of a spare is tied to the value that does not control its term,
the inputs of an AND term high and all others low. CLK, D, SE and SI of a
spare flip-flop are tied low, so it lies on no chain and no clock tree.
Each tie cell drives at most 16 inputs of its own cluster on a net of its
own (12 up to release 1.3), so no tie net leaves its cluster, and every
output is left open.
Every spare and tie cell is FIXED and dont_touch, and so is every tie net.
The spare stage writes a table of every spare with its master, place,
orientation and the tie net of each input (``build/layout/6_spares.txt``),
and the spare check holds every later layout to it.

The names share the prefix ``spare_``, as the next table gives, with i the
column from the west (0 to 7) and j the row from the south (0 to 4).

==================  ===============================================================
Object              Name
==================  ===============================================================
Cluster             ``spare_x<i>y<j>``
Spare flip-flop     ``spare_x<i>y<j>_flop_<n>``
Spare gate          ``spare_x<i>y<j>_gate_<n>``
Tie cell            ``spare_x<i>y<j>_tie_high_<n>``, ``spare_x<i>y<j>_tie_low_<n>``
Tie net             ``spare_x<i>y<j>_high_<n>``, ``spare_x<i>y<j>_low_<n>``
==================  ===============================================================

13.4 Use in a metal-only change
-------------------------------

A metal-only change takes its cells from the complete clusters nearest the
logic that it changes, from the safe clusters first where its wires allow.
A safe cluster can lose a kind while every cell still lies within 20 um of
a complete cluster. On the final layout of run R31 these are x0y2 to
x0y4, x1y1 to x1y3, x2y1 to x2y3, x3y1 to x3y4, x4y1 to x4y3, x5y1 to
x5y3, x6y0 to x6y3, x7y0 to x7y2 and x7y4, and the spare check lists them
for every layout. A change in the control registers takes its flip-flops
from the control-register clusters and clocks them from the free-running
leaf beside each, which lies within 1.57 um of its cluster on the 1.7
layout. The test change of the metal-only flow, which writes bits 13:11 of
SCRATCH, takes 23 spares of x3y1 and x3y2 and is wired, routed and timed
at 800 ps on the 1.7 base (``make eco-test-change``, section 12.7).
Each used input is cut from its tie net and wired to its function net, the
output is wired to its loads, and dont_touch is released on the used cells
and their tie nets. A used flip-flop takes its clock from a fine gate or a
leaf buffer at the level of its neighbouring registers, its reset through
an AND term of the cluster, and it is stitched into a chain of its clock. The
Matelasse-CE specification, section 13.3, gives these rules in full, with
the choice of the clock leaf and the tie inputs that move when a term of
an AND-OR or OR-AND gate goes unused.

For the top, such a change keeps the abstract, the pins and the base
layers of the GDS. The metal and via layers of the GDS change, and the
netlists, SPEF, Liberty models and SDC views are written again.

13.5 Counting
-------------

Spare and tie cells never count toward the function. The placed count of
the function is every placed cell but taps, fillers, decaps and macros,
less the spare and tie cells. The gated-flop share and the SLVT share are
judged without the spares and also reported with them, the spare
flip-flops counted as ungated. A tied clock pin is no clock sink, so the
insertion and skew figures of section 4 leave the spare flip-flops out,
and the chains of section 7 hold the function's flip-flops alone. The next
table gives the figures of the final layout.

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
Spare cells                                628 (99 flip-flops, 529 gates)
Tie cells                                  134
Placed cells of the function               26,587
Placed cells with the spare and tie cells  27,349
Share of the spare cells                   2.36% (at least 1.5%)
Share with the tie cells                   2.87% (at most 3%)
Complete clusters                          40, of them 7 of the control-register mix
Worst distance to a complete cluster       16.60 um (at most 20 um), flip-flop
                                           ``u_coefficient_engine.product[55]`` at
                                           (49.98, 2.83 um) from x2y0
Safe clusters                              27
Flip-flops behind clock gates              98.59% (4,893 of 4,963), 96.66% with the spares
SLVT share of cells                        17.27%, 16.79% with the spares
Sinks of ``clk_core``                      4,884, and 99 spare flip-flops left out
Flip-flops on the chains                   4,963, and 99 spare flip-flops on no chain
=========================================  ==================================================

Figures from run R31, commit 3341286 (``make check-own``, ``build/checks/spares.log``, ``build/checks/cell_shares.log`` and ``build/checks/clock_tree_func_SS.log``, with the placed count of ``build/signoff/matelasse/report.json``). Release 1.6 had 26,458 placed cells of the function, 2.88% with the tie cells, a worst distance of 16.25 um, 25 safe clusters and 14.07% SLVT cells (run R28).

The spare check found no spare changed from the spare table in the layouts
of the clock-tree, routing and repair stages and in the final DEF. Sign-off
run R31 passed equivalence of the final netlist with the synthesized one,
timing in both modes and its constraint checks with the spare cells in
place.

Release 1.3 used spares of the 1.2 layout. There a used spare counts as a cell of the function, since its
inputs no longer hang on tie nets. Its 14 flip-flops stand on free-running
leaves of ``clk_core``, so they count as sinks, as flip-flops on chains 4
and 5, and as ungated in the gated share. The next table gives the figures
of the 1.3 layout.

=========================================  ==================================================
Figure                                     Release 1.3
=========================================  ==================================================
Spare cells left                           554 (71 flip-flops, 483 gates)
Placed cells of the function               28,192, the 91 used spares included
Share of the spare cells                   1.97%, 2.53% with the tie cells
Complete clusters                          33
Worst distance to a complete cluster       33.45 um, 1,697 cells beyond 20 um (reported)
Safe clusters                              12
Flip-flops behind clock gates              98.67% (5,647 of 5,723), 97.46% with the spares
Sinks of ``clk_core``                      5,644, and 71 spare flip-flops left out
Flip-flops on the chains                   5,723, and 71 spare flip-flops on no chain
=========================================  ==================================================

Figures from run R17, commit 3d5a406 (``make eco-check-own`` of that commit, ``build/eco/checks``).

The change of release 1.3 left the channel between the path table and the
hop schedule, where the control registers stood, without a complete
cluster within 20 um. Releases 1.4 and 1.5 therefore hold the
control-register mix in each cluster within 20 um of a control register
(Matelasse-CE specification, section 13.3).

14 Deep-history derivative
==========================

From release 1.8 the deep-history derivative ``matelasse_h512`` stands beside
the base. It holds 512 samples in each history copy, in two 256x32 macros a
copy and ten macros in all, so that a path delay reaches 3.27 us at 156.25
MS/s (Matelasse-CE specification, section 22). It keeps the base's ports,
their budgets, the register map, the cycle counts and the resets, and it is
signed off at 1.25 GHz only. Its hand-off views are built by ``make
h512-views`` into ``build/h512/views``, with the file names of section 8
under ``matelasse_h512`` and the functional constraints of the 1.25 GHz grade
alone. Every figure of this section comes from the recorded sign-off run
R34.

14.1 Abstract and pins
----------------------

The outline is sized at 52% of the derivative's own netlist, 3:2 east to
west, with the base's pin margin. The next table gives the abstract.

===========  ===================  ==============================================
Figure       Value                Source
===========  ===================  ==============================================
Die          138.186 x 93.690 um  SIZE in ``build/h512/views/matelasse_h512.lef``
Die area     12,946.6 um2         the same SIZE, against a goal of 12,947 um2
Core         133.866 x 89.370 um  ``build/h512/logs/1_floorplan.log``
Core margin  2.160 um             ``build/h512/logs/1_floorplan.log``
===========  ===================  ==============================================

Figures from run R34, commit c402d61 (``make h512-finish h512-views``).

The pins keep the names, edges, layers and order of the base, from the same
pin plan, with each position scaled to the derivative's die
(flow/pins_h512.txt). The next table gives the span of the pin centres of
each group along its edge, in um from the southwest corner of the die.

===============  ==========================================  =====  =====  ===================
Group            Ports                                       Edge   Layer  Span (um)
===============  ==========================================  =====  =====  ===================
Input samples    ``adc_valid``, ``adc_i``, ``adc_q``         west   M4     36.540 to 46.188
Antenna streams  ``dac_valid``, ``dac_i``, ``dac_q``         east   M4     61.500 to 78.108
Core clock       ``clk_core``                                south  M5     3.324
Core reset       ``rst_core_n``                              south  M5     63.132
Register port    ``reg_*``, ``clk_reg``, ``rst_reg_n``,      south  M5     92.412 to 103.452
                 ``timebase_hop``
Scan             ``scan_en``, ``scan_in``, ``scan_out``      north  M5     12.060 to 135.804
===============  ==========================================  =====  =====  ===================

Figures from run R34, commit c402d61 (``build/h512/views/matelasse_h512.lef``, md5 bf42ef75, which holds the 224 signal pins of flow/pins_h512.txt).

The abstract blocks M1 to M9 over the whole outline, as the base's does.

14.2 Supplies, clocks and power
-------------------------------

The supply mesh of the base follows the outline: 25 M9 straps at a pitch of
10.496 um and 17 M8 straps at 10.672 um per net, fed at their M9 pins. The
next table gives the figures that the top needs.

==========================================  ===============================================
Figure                                      Value
==========================================  ===============================================
Static drop at full load, VSS and VDD       1.460% and 1.379% (at most 2%)
Insertion delay of ``clk_core``, SS         268.1 to 305.7 ps (at most 350 ps)
Insertion delay of ``clk_core``, FF         152.2 to 182.0 ps
Skew at SS, without and with derates        37.6 ps and 78.2 ps (at most 80 ps)
Setup at SS, hold at FF in both modes       +22.3 ps and +7.0 ps
Power at full load, all                     67.67 mW (goal at most 70.0 mW)
Standard cells at full load                 13.14 mW (at most 13.3 mW)
Macros at full load, estimate               54.54 mW, of them 36.0 mW the IR powers
                                            of the limits
Partial and idle, of full load              41.37% and 5.15% (at most 45% and 15%)
==========================================  ===============================================

Figures from run R34, commit c402d61 (``build/signoff/matelasse_h512/report.json``, ``make h512-check-own``, ``build/h512/checks/clock_tree_func_1g25_SS.log`` and the output of ``scripts/power_ratios.py``).

The derivative's skew with the derates keeps 1.8 ps to its limit, from the
early arrival at the engine's product registers to the late arrival at the
table-access registers (run R36). Copy 0's history gate drives the clock
gates of its two macros, which stand 45 um apart on the north edge, and
that net gives the earliest late arrival. The top's
clock should reach ``clk_core`` as it does for the base (section 4).

14.3 Host programming
---------------------

The host programs the derivative as the base at 1.25 GHz, with one
difference: the delay word of each antenna is t x 156.25e6 x 2^23, rounded,
in 9.23 format, so that the sample delay is bits 63:55 of the antenna-0
word and runs from 0 to 511 (Matelasse-CE interface, section 10). It writes
1 to CARRIER before START. A path of d samples contributes once a step has
taken more than d samples, so a step must be longer than the longest delay
for every path to sound.

14.4 Known limits of the derivative
-----------------------------------

The derivative has the base's open items on glitch power, macro estimates,
DRC windows and feed points (section 11). It is signed off at 800 ps only.
Its own outline and abstract differ from the base's, so a top that holds
the base cannot take the derivative without a new floorplan of its own.
