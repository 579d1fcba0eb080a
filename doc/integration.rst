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
notes describe release 1.6, which keeps the RTL, the outline, the macro
plan, the pins and the LEF abstract of release 1.5, and is laid out again
for 800 ps and signed off at both grades (section 12.6).

Measured figures stand in tables, each of which names the run and commit
that gave it, with the command and the report it was read from.

2 Outline and pins
==================

The outline is a rectangle, 3:2 east to west, sized from the synthesized
area of the 1.4 netlist at 52% starting utilization (Matelasse-CE
specification, section 13.1), and releases 1.5 and 1.6 share it. The 1.5
netlist starts at 52.1% in it, and the 1.6 netlist, synthesized for 800
ps, at 52.9%, inside the band of 51% to 53% in which the outline is kept. Releases 1.0 to 1.4 kept the larger outline of release 1.0,
a die of 132.084 x 89.370 um (11,804 um2).
The core is inset by an equal margin on every side, which holds the pins.
The abstract has class BLOCK with its origin at the southwest corner of the
die. The next table gives its size.

===========  ===================  ==============================================
Figure       Value                Source
===========  ===================  ==============================================
Die          128.034 x 86.670 um  SIZE in ``build/views/matelasse.lef``
Die area     11,096.7 um2         the same SIZE, against a goal of 11,150 um2
Core         123.714 x 82.350 um  ``build/logs/1_floorplan.log``
Core margin  2.160 um             ``build/logs/1_floorplan.log``
===========  ===================  ==============================================

Figures from run R28, commit 652a0ba (``make finish views``), the same as in run R24 of release 1.5.

Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Each interface keeps to one edge, and no pin
stands in front of a macro that abuts the core edge. ``clk_core`` stands
alone at the west end of the south edge, beside its source at the southwest
corner. The pins keep the names, edges, layers and order of releases 1.0 to
1.4, and each position is scaled with its edge (section 12.5). The next
table gives the span of each group along its edge, in um from the
southwest corner of the die (y on the west and east edges, x on the north
and south edges).

===============  ==========================================  =====  =====  ===================
Group            Ports                                       Edge   Layer  Span (um)
===============  ==========================================  =====  =====  ===================
Input samples    ``adc_valid``, ``adc_i``, ``adc_q``         west   M4     33.804 to 41.436
Antenna streams  ``dac_valid``, ``dac_i``, ``dac_q``         east   M4     56.892 to 72.252
Core clock       ``clk_core``                                south  M5     3.084
Core reset       ``rst_core_n``                              south  M5     57.468
Register port    ``reg_*``, ``clk_reg``, ``rst_reg_n``,      south  M5     85.596 to 95.916
                 ``timebase_hop``
Scan             ``scan_en``, ``scan_in``, ``scan_out``      north  M5     11.532 to 125.820
===============  ==========================================  =====  =====  ===================

Figures from run R28, commit 652a0ba (``make views``, ``build/views/matelasse.lef``, whose md5 54d96890 equals that of release 1.5).

The abstract blocks M1 to M9 over the whole outline. The top therefore
routes nothing across the block and reaches it only at its pins.

3 Supplies
==========

The block has one supply pair, VDD and VSS. Its mesh runs on M8
(horizontal) and M9 (vertical) with VDD and VSS straps alternating, and the
M9 straps are the supply pins (Matelasse-CE specification, section 14).
They run the height of the core, and the top connects its supply onto them.
The straps of each layer are spread evenly over the core of release 1.5,
so their pitch differs from that of releases 1.0 to 1.4 (10.8 um). The
next table gives the pins, with x as the west edge of strap k.

===================  ==============================================
Figure               Value
===================  ==============================================
VDD pins             12 straps on M9, x = 5.36 + 10.52 k, k = 0 to 11
VSS pins             11 straps on M9, x = 10.62 + 10.52 k, k = 0 to 10
Strap width          1.600 um
Pitch of each net    10.520 um
Strap extent in y    2.151 to 84.519 um
===================  ==============================================

Figures from run R28, commit 652a0ba (``make views``, ``build/views/matelasse.lef``).

Below the pins, 16 straps on M8 (8 of each net) run east to west at a
pitch of 10.448 um, VDD from y = 4.160 um and VSS from y = 9.384 um, as
the final DEFs of runs R24 and R28 hold them. They are not pins of the abstract.

The static drop must stay within 2% of the supply on each rail. Sign-off
analyses it at TT with the total power of each grade's full-load run (section 10), in
which each macro carries 4 mW (single port) or 3 mW (1R1W) beside its
Liberty power. The analysis took the M9 straps at the pitch above and fed
each net with an ideal supply over the whole of every M9 pin, not at bump
positions. The drop of the top from its bumps to these pins adds to the
figures in the next table, which are estimates, since the macro power
rests on typical-only, abstract macro views.

=====  =====  =========  ========================  =========  =================================================================================
Rail   Grade  Drop (mV)  Drop (% of 0.70 V at TT)  Limit (%)  Worst place (um)
=====  =====  =========  ========================  =========  =================================================================================
VDD    1.125  7.83       1.119                     2          coefficient store 0, ``lanes[0].u_lane.coefficient_store.u_macro`` (61.522, 76.224)
VSS    1.125  9.15       1.307                     2          leaf buffer of the gated tree, ``clkbuf_leaf_11__05309_`` (66.042, 17.820)
VDD    1.25   8.26       1.179                     2          coefficient store 0, ``lanes[0].u_lane.coefficient_store.u_macro`` (61.522, 76.224)
VSS    1.25   10.16      1.451                     2          leaf buffer of the gated tree, ``clkbuf_leaf_11__05309_`` (66.042, 17.820)
=====  =====  =========  ========================  =========  =================================================================================

Figures from run R28, commit 652a0ba (``signoff run signoff/matelasse.toml`` and ``signoff/matelasse_1g25.toml``, ir items of ``build/signoff/matelasse/report.json`` and ``build/signoff/matelasse_1g25/report.json``).

The worst point of VSS is a leaf buffer of a gated branch, 1.5 um east of
the store column (x 58.482 to 64.562 um), in the row at y = 17.82 um beside
the top of coefficient store 3. The cell rails take their supply from via
stacks under the M9 straps. The VSS strap at x = 63.22 um runs over the
store column, so the VSS rails of the rows east of the stores end against
the macros and draw their current from the stacks under the next VSS strap,
8.5 um east of the buffer, against at most 5.26 um in rows that no macro
cuts. Along that row the drop at 1.25 GHz falls from 10.16 mV at x = 66 um
to 2.2 mV at x = 74 um. Release 1.5 had its worst VSS point in the same
column of sites, beside the abutment of stores 0 and 1 (8.79 mV, 1.256%,
run R24), and the new placement moved it south.

The worst point of VDD is coefficient store 0 itself. A macro takes its
supply from the M8 straps over it through a grid of its own, M5 straps
across its M4 supply pins with M6 and M7 straps above them. The last VDD
strap of M8 lies at y = 77.296 um, 7.2 um below the core's north edge, so
store 0, flush north (y 67.680 to 84.480 um), meets one VDD strap of M8
and draws its 3 mW through that strap and its one crossing with the M9
strap at x = 57.96 um, where each of the other stores meets two.

In release 1.4 the worst place of VDD was a flip-flop of lane 2 at the
west edge of coefficient store 2, at 1.482% (run R21), in rows that the
macro cuts and that draw their current from the mesh through the strap
crossings alone. In releases 1.5 and 1.6 VSS is the worse rail, and the
worst point of VDD lies on a macro.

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
SS      182.2       247.1      64.9
TT      137.9       185.3      47.4
FF      112.1       152.6      40.5
======  ==========  =========  ===========

Figures from run R28, commit 652a0ba (``make views``, ``report_clock_latency`` in ``build/logs/timing_model_{SS,TT,FF}.log``). The tree and the models are the same at both grades.

Behind the ``BUFx2_ASAP7_75t_R`` driver that the constraints assume, the
insertion delay at SS must be at most 350 ps and the skew at most 80 ps at
each sink, clock gates and macro clock pins included. The next table gives
both at the late derate, with the spread from the earliest early arrival
beside them.

======  =====  =============  ============  =========  ======================
Corner  Sinks  Earliest (ps)  Latest (ps)   Skew (ps)  Skew with derates (ps)
======  =====  =============  ============  =========  ======================
SS      4,881  250.5          285.9         35.4       71.1
FF      4,881  144.9          168.8         23.9       43.0
======  =====  =============  ============  =========  ======================

Figures from run R28, commit 652a0ba (``make check-own``, ``build/checks/clock_tree_func_{SS,FF}.log`` and ``clock_tree_func_1g25_{SS,FF}.log``, which agree).

Every clock gate is an ICGx5 that drives its up to 32 flip-flops itself, and
the leaves aim at a slew of 70 ps at the registers. The largest slew in the
``clk_core`` tree is 63.5 ps at SS (run R28), against 64.3 ps in release
1.5 (run R24).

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
``clk_core``  ``u_coefficient_engine.u_cordic.stage[9][32]$_DFFE_PP_/CLK``     268.8    157.9
``clk_reg``   ``u_register_port.request_write_data[9]$_DFFE_PP_/CLK``          113.5    60.2
============  ==============================================================  =======  =======

Figures from run R28, commit 652a0ba (``make views``, ``build/views/matelasse_func_1g25.sdc``, which names the same registers as ``matelasse_func.sdc``, and ``make check-own``, ``build/checks/clock_sinks_func_1g25_{SS,FF}.tsv``).

Sign-off holds the clock arrival at each port register to within 5% of the
period of its mean, 44.4 ps for ``clk_core`` at 1.125 GHz and 40.0 ps at
1.25 GHz. In run R28 the largest offset was 11.9 ps for ``clk_core``, at
``u_input_port.sample_valid``, and 1.8 ps for ``clk_reg`` at SS, against
7.9 ps in release 1.5 (run R24, clocks items of
``build/signoff/matelasse_1g25/report.json``).

6 Resets
========

Both resets are active low and asynchronous at the pins. Each passes a reset
synchronizer in its own domain and is then applied synchronously, and both
clocks must run while a reset is asserted. No port accepts a transfer while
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
0, 2, 4     ``clk_core``  695 each
1, 3, 5, 6  ``clk_core``  696 each
7           ``clk_reg``   91
==========  ============  ==========

Figures from run R28, commit 652a0ba (``make finish``, ``build/logs/5_scan_stitch.log``), the same as in releases 1.4 and 1.5.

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
``adc_i[0]``      setup                 -42.0 / -42.0     -51.3 / -51.3     -52.2 / -52.1
``adc_i[0]``      hold                  120.7 / 120.7     101.7 / 101.7     93.0 / 93.0
``adc_valid``     setup                 73.9 / 73.9       41.4 / 41.4       27.4 / 27.4
``adc_valid``     hold                  133.4 / 133.3     105.8 / 105.8     93.3 / 93.3
``dac_i[0]``      clock-to-output, max  363.9 / 363.7     264.5 / 264.3     208.8 / 208.5
``dac_i[0]``      clock-to-output, min  308.9 / 308.9     226.6 / 226.7     179.2 / 179.3
``dac_valid``     clock-to-output, max  352.9 / 352.7     257.8 / 257.6     204.2 / 203.9
``dac_valid``     clock-to-output, min  302.8 / 302.8     221.9 / 222.0     175.9 / 175.9
``reg_addr[0]``   setup                 13.4 / 13.4       4.8 / 4.8         1.3 / 1.3
``reg_addr[0]``   hold                  28.4 / 28.3       26.5 / 26.5       24.9 / 24.9
``reg_rdata[0]``  clock-to-output, max  246.0 / 245.8     170.5 / 170.3     127.7 / 127.6
``reg_rdata[0]``  clock-to-output, min  209.5 / 209.5     146.8 / 146.9     110.8 / 110.8
================  ====================  ================  ================  ================

Figures from run R28, commit 652a0ba (``make boundary-arcs``, ``build/checks/boundary_arcs/table.txt``). The model lies within 0.3 ps of the flat layout. Against release 1.5 the arcs moved by up to 31 ps (``reg_rdata[0]`` clock-to-output, max, at SS, later) and 76 ps (``adc_valid`` setup at SS, lower), since the netlist and its placement changed, so a top must take the 1.6 models.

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
Full     1.125  25,380.8 to 41,040.8     59.51       11.44                48.07
Partial  1.125  25,389.0 to 41,049.0     45.10       4.58                 40.52                  40.04      45
Idle     1.125  8,305.7 to 13,805.7      32.69       0.63                 32.06                  5.54       15
Full     1.25   25,290.8 to 39,390.8     62.86       12.69                50.17
Partial  1.25   25,289.0 to 39,389.0     46.87       5.08                 41.79                  40.00      45
Idle     1.25   8,115.7 to 13,095.7      33.09       0.69                 32.39                  5.47       15
=======  =====  =======================  ==========  ===================  =====================  =========  =========

Figures from run R28, commit 652a0ba (``make check-own``, ``build/signoff/power_{matelasse,matelasse_1g25}_{workload,partial,idle}/report.json`` and the output of ``scripts/power_ratios.py``).

Release 1.6 holds standard-cell power at full load to 11.6 mW at 1.125 GHz,
the 11.03 mW of release 1.5 plus 5%, and to 13.0 mW at 1.25 GHz, that
figure scaled by the clock with 6% for sizing. The total goals are 59.7
and 66.5 mW. At 1.125 GHz the 800 ps netlist draws 0.41 mW more than
release 1.5, most of it in logic, and at 1.25 GHz each part scales with
the clock. The macro power, an estimate, scales less than the clock
(48.07 to 50.17 mW), since part of it is leakage and standby power in the
macro views. The activity comes from runs without cell delays, so glitch
power is in none of these figures. In run R28 the spare and tie cells draw
0.34 uW and the two free-running leaves added beside the control-register
clusters 11.4 uW at 1.125 GHz and 12.6 uW at 1.25 GHz in each run, as the
instance table of each run gives
(``build/signoff/power_*/power/instances.tsv``).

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
Markers not judged, in rules that stock blocks break  41,878
====================================================  ==================

Figures from run R28, commit 652a0ba (``signoff run signoff/matelasse_1g25.toml``, drc items of ``build/signoff/matelasse_1g25/report.json``).

Only the default draw was run on the layouts of releases 1.2, 1.4, 1.5 and
1.6. On the layout of release 1.0 three more draws with other seeds passed with no judged
marker as well (run R09), and how far the draws overlap was not counted.

The static drop was analysed with the supplies fed along the whole of each
M9 pin (section 3), not at bump positions.

The kit's LEF carries no antenna data and no diode cell, so the router's
antenna check judges no wire on this kit.

Hold at FF is the tightest margin inside the block, +8.2 ps in sign-off
at both grades (run R28, commit 652a0ba, slack items of
``build/signoff/matelasse_1g25/report.json``), on the scan path from
``lanes[1].u_lane.lane_sum_q[17]`` to ``lanes[1].u_lane.path0_product_q[3][15]``.
The repair on extracted wires runs where the flow reads less than +7 ps at
FF. In run R28 the flow read +8.66 ps after routing, so the repair changed
no cell. The tightest setup margin is +29.4 ps at 1.25 GHz, on the lane
sum of lane 0. In release 1.4 the same repair took hold at FF from +5.7 ps (run
R21a) to +10.7 ps (run R21). The models hold the register port's input
hold at the pins (``reg_addr[0]`` in section 9). With an ideal input edge
and a minimum input delay of zero, as the models were written, the
tightest of those inputs on the layout of release 1.0 (``reg_wdata[27]``)
kept +3.4 ps at FF (run R08, commit 715dc6e). No figure of that kind was
taken from runs R14, R21, R24 or R28. Behind the driver of the constraints the
hold keeps more. A top that drives the register port
faster than ``BUFx2_ASAP7_75t_R`` should check that hold with the models.

The share and distance bars of the spare cells (section 13) hold on the
base layout of release 1.6 alone. The share with the tie cells is 2.88%,
31 cells under its bar of 3% (run R28). Every kind of gate but
the inverter has one cell in each plain cluster, so the first use of such
a kind outside the safe clusters leaves cells more than 20 um from a
complete cluster, which a later release reports rather than repairs.

Sign-off run R28 of release 1.6 gave SIGNOFF PASS in both
configurations, with the spare cells in place in every check of the
command. The open items of the release, none of them a failing check of
the command, stand in tb/pending, the one list of open items.

12 Releases
===========

Releases 1.0 to 1.4 have the outline, the signal pins with their shapes
and order, and the supply pins of release 1.0, and the LEF abstract of each
equals the 1.0 LEF. Release 1.5 has a smaller outline and an abstract of its
own (section 12.5). ``make views`` holds its LEF to the 1.5 pin table and
to the edges, layers and order of the 1.0 abstract, and fails on any
difference, so a top laid out on the 1.0 abstract must be planned again for
release 1.5. Release 1.6 keeps the LEF of release 1.5, byte for byte, and
adds the 1.25 GHz grade (section 12.6). The next table gives how each
release was built.

=======  ==========================================  ===============================  ====================
Release  Layout                                      Function at the ports            Sign-off run, commit
=======  ==========================================  ===============================  ====================
1.0      base layout from RTL                        bits 5:2 of ERRORS read zero     R08, 715dc6e
1.1      all-layer ECO on the routed layout of 1.0   adds the SATURATED bits          R11, 8e55363
1.2      new base layout from RTL, with spare cells  that of release 1.1              R14, 6ba2edc
1.3      metal-only change on the routed 1.2 layout  adds ERROR_ADDRESS, bit 6        R17, 3d5a406
1.4      new base layout from RTL, less power        that of release 1.3              R21, bf80050
1.5      the 1.4 RTL in a smaller outline, new LEF   that of release 1.4              R24, d87496f
1.6      the 1.5 RTL closed at 800 ps, LEF of 1.5    that of release 1.5, two grades  R28, 652a0ba
=======  ==========================================  ===============================  ====================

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
  host's conversion of the delay words (Matelasse-CE interface, section 9)
  and the supply for 62.86 mW at full load.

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

13 Spare cells
==============

Every fix after release 1.6 is to be made on the metal and via layers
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

Figures from run R28, commit 652a0ba (``make finish``, ``build/layout/6_spares.txt``), the same mix as in run R24. The clusters of column 7 hold two tie-low cells, as they did in release 1.4, whose notes gave three.

The flip-flop is the scan flip-flop of the flow, in LVT. It has one output,
QN, and no reset pin. The gates are RVT, because a metal-only change
cannot alter a threshold.

13.2 Positions
--------------

The clusters stand on a grid of 8 columns and 5 rows, one at the centre of
each tile of the core, at a pitch of 15.464 um east to west and 16.470 um
north to south, which follows the outline of releases 1.5 and 1.6. In um from the
southwest corner of the die, the grid point of cluster x<i>y<j> lies at x
= 9.892 + 15.4642 i and y = 10.395 + 16.470 j. Eleven grid points fall on a
macro or its halo, x0y2 to x0y4 on History A, x1y0 to x1y2 on History B,
x1y4 and x2y4 on the path table and x7y0 to x7y2 on the hop schedule, and
their clusters stand on free sites at the macro's edge. Every cluster lies
within 6.024 um of its grid point (x2y4 the farthest), and its cells span
at most 5.508 um east to west and 4.590 um north to south. The
control-register clusters are x2y1, x2y2, x3y1 to x3y3, x4y1 and x4y2. The
next table gives the centre of the bounding box of each cluster's spare
and tie cells, in um from the southwest corner of the die.

=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
Row j  i = 0        i = 1        i = 2        i = 3        i = 4        i = 5        i = 6        i = 7
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========
4      12.6, 76.1   23.8, 76.3   45.5, 74.9   56.3, 76.3   71.8, 75.6   86.9, 76.7   102.9, 76.4  118.1, 76.3
3      12.6, 60.1   25.4, 59.8   41.3, 59.8   55.2, 61.3   72.8, 59.9   86.3, 59.5   103.2, 59.8  118.6, 59.8
2      9.3, 40.5    23.9, 44.7   41.2, 43.5   55.6, 43.5   71.8, 42.1   86.9, 44.4   102.7, 43.3  118.7, 46.4
1      10.0, 24.7   23.5, 24.0   39.7, 26.3   56.6, 26.9   72.8, 25.6   87.0, 26.6   103.6, 28.8  115.5, 26.5
0      9.5, 10.8    24.2, 10.3   40.7, 10.1   56.3, 10.1   71.8, 10.4   86.9, 10.3   103.3, 10.5  115.5, 10.3
=====  ===========  ===========  ===========  ===========  ===========  ===========  ===========  ===========

Figures from run R28, commit 652a0ba (``make finish``, ``build/logs/6_spares.log``).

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

==================  ==============================================================
Object              Name
==================  ==============================================================
Cluster             ``spare_x<i>y<j>``
Spare flip-flop     ``spare_x<i>y<j>_flop_<n>``
Spare gate          ``spare_x<i>y<j>_gate_<n>``
Tie cell            ``spare_x<i>y<j>_tie_high_<n>``, ``spare_x<i>y<j>_tie_low_<n>``
Tie net             ``spare_x<i>y<j>_high_<n>``, ``spare_x<i>y<j>_low_<n>``
==================  ==============================================================

13.4 Use in a metal-only change
-------------------------------

A metal-only change takes its cells from the complete clusters nearest the
logic that it changes, from the safe clusters first where its wires allow.
A safe cluster can lose a kind while every cell still lies within 20 um of
a complete cluster. On the final layout of run R28 these are x0y3, x0y4,
x1y1 to x1y3, x2y1 to x2y4, x3y1 to x3y3, x4y1 to x4y3, x5y1 to x5y3, x6y0
to x6y3 and x7y0 to x7y2, and the spare check lists them for every
layout. A change in the control registers takes its flip-flops
from the control-register clusters and clocks them from the free-running
leaf beside each. The test change of the metal-only flow, which writes
three bits of SCRATCH, maps onto 21 spares of x3y2 and x4y2 (``make
check-eco-map``).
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
Placed cells of the function               26,458
Placed cells with the spare and tie cells  27,220
Share of the spare cells                   2.37% (at least 1.5%)
Share with the tie cells                   2.88% (at most 3%)
Complete clusters                          40, of them 7 of the control-register mix
Worst distance to a complete cluster       16.25 um (at most 20 um), hold buffer
                                           ``hold2976`` at (94.80, 67.64 um) from x6y3
Safe clusters                              25
Flip-flops behind clock gates              98.61% (4,891 of 4,960), 96.68% with the spares
SLVT share of cells                        14.07%, 13.67% with the spares
Sinks of ``clk_core``                      4,881, and 99 spare flip-flops left out
Flip-flops on the chains                   4,960, and 99 spare flip-flops on no chain
=========================================  ==================================================

Figures from run R28, commit 652a0ba (``make check-own``, ``build/checks/spares.log``, ``build/checks/cell_shares.log`` and ``build/checks/clock_tree_func_SS.log``, with the placed count of ``build/signoff/matelasse/report.json``).

The spare check found no spare changed from the spare table in the layouts
of the clock-tree, routing and repair stages and in the final DEF. Sign-off
run R28 passed equivalence of the final netlist with the synthesized one,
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
