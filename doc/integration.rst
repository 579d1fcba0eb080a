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
``clk_core`` at 1.125 GHz and the register port on ``clk_reg`` at 100 MHz,
and the two clocks are asynchronous. The function is given in the
Matelasse-CE specification, and the ports, registers and handshake in the
Matelasse-CE interface.

Measured figures stand in tables, each of which names the run and commit
that gave it, with the make target and the report it was read from.

2 Outline and pins
==================

The outline is a rectangle, 3:2 east to west, sized from the synthesized
area at 52% starting utilization (Matelasse-CE specification, section 13.1).
The core is inset by an equal margin on every side, which holds the pins.
The abstract has class BLOCK with its origin at the southwest corner of the
die. The next table gives its size.

===========  ===================  ==============================================
Figure       Value                Source
===========  ===================  ==============================================
Die          132.084 x 89.370 um  SIZE in ``build/views/matelasse.lef``
Die area     11,804 um2           the same SIZE, against a goal of 12,084 um2
Core         127.764 x 85.050 um  ``build/logs/1_floorplan.log``
Core margin  2.160 um             ``build/logs/1_floorplan.log``
===========  ===================  ==============================================

Figures from run R08, commit 715dc6e (``make views``).

Signal pins lie on the die edge, on M4 on the west and east edges and on M5
on the north and south edges. Each interface keeps to one edge, and no pin
stands in front of a macro that abuts the core edge. ``clk_core`` stands
alone at the west end of the south edge, beside its source at the southwest
corner. The next table gives the span of each group along its edge, in um
from the southwest corner of the die (y on the west and east edges, x on
the north and south edges).

===============  ==========================================  =====  =====  ===================
Group            Ports                                       Edge   Layer  Span (um)
===============  ==========================================  =====  =====  ===================
Input samples    ``adc_valid``, ``adc_i``, ``adc_q``         west   M4     34.860 to 44.076
Antenna streams  ``dac_valid``, ``dac_i``, ``dac_q``         east   M4     58.668 to 74.508
Core clock       ``clk_core``                                south  M5     3.180
Core reset       ``rst_core_n``                              south  M5     61.164
Register port    ``reg_*``, ``clk_reg``, ``rst_reg_n``,      south  M5     88.332 to 98.892
                 ``timebase_hop``
Scan             ``scan_en``, ``scan_in``, ``scan_out``      north  M5     11.532 to 129.804
===============  ==========================================  =====  =====  ===================

Figures from run R08, commit 715dc6e (``make views``, ``build/views/matelasse.lef``).

The abstract blocks M1 to M9 over the whole outline. The top therefore
routes nothing across the block and reaches it only at its pins.

3 Supplies
==========

The block has one supply pair, VDD and VSS. Its mesh runs on M8
(horizontal) and M9 (vertical) with VDD and VSS straps alternating, and the
M9 straps are the supply pins (Matelasse-CE specification, section 14).
They run the height of the core, and the top connects its supply onto them.
The next table gives the pins, with x as the west edge of strap k.

===================  ============================================
Figure               Value
===================  ============================================
VDD pins             12 straps on M9, x = 5.36 + 10.8 k, k = 0 to 11
VSS pins             11 straps on M9, x = 10.76 + 10.8 k, k = 0 to 10
Strap width          1.600 um
Pitch of each net    10.800 um
Strap extent in y    2.151 to 87.219 um
===================  ============================================

Figures from run R08, commit 715dc6e (``make views``, ``build/views/matelasse.lef``).

The static drop must stay within 2% of the supply on each rail. Sign-off
analyses it at TT with the total power of the full-load run (section 10), in
which each macro carries 4 mW (single port) or 3 mW (1R1W) beside its
Liberty power. The analysis took the M9 straps at the pitch above and fed
each net with an ideal supply over the whole of every M9 pin, not at bump
positions. The drop of the top from its bumps to these pins adds to the
figures in the next table.

=====  =========  ==========================  ==========  =================================================
Rail   Drop (mV)  Drop (% of 0.70 V at TT)    Limit (%)   Worst place (um)
=====  =========  ==========================  ==========  =================================================
VDD    9.01       1.288                       2           coefficient store of lane 2 (53.152, 27.504)
VSS    7.44       1.063                       2           coefficient store of lane 1 (53.152, 61.344)
=====  =========  ==========================  ==========  =================================================

Figures from run R08, commit 715dc6e (``make signoff``, ir items of ``build/signoff/matelasse/report.json``).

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
SS      178.3       247.1      68.8
TT      134.6       187.4      52.8
FF      110.1       154.0      43.9
======  ==========  =========  ===========

Figures from run R08, commit 715dc6e (``make views``, ``report_clock_latency`` in ``build/logs/timing_model_{SS,TT,FF}.log``).

Behind the ``BUFx2_ASAP7_75t_R`` driver that the constraints assume, the
insertion delay at SS must be at most 350 ps and the skew at most 80 ps at
each sink, clock gates and macro clock pins included. The next table gives
both at the late derate, with the spread from the earliest early arrival
beside them.

======  =====  =============  ============  =========  ======================
Corner  Sinks  Earliest (ps)  Latest (ps)   Skew (ps)  Skew with derates (ps)
======  =====  =============  ============  =========  ======================
SS      5,671  247.2          285.9         38.7       75.1
FF      5,671  143.8          170.2         26.4       46.4
======  =====  =============  ============  =========  ======================

Figures from run R08, commit 715dc6e (``make check-clock-tree``, ``build/checks/clock_tree_func_{SS,FF}.log``).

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
``clk_core``  ``lanes[1].u_lane.qq_product[24]$_DFFE_PP_/CLK``                272.9    160.2
``clk_reg``   ``u_register_port.request_write_data[24]$_DFFE_PP_/CLK``        101.9    54.4
============  ==============================================================  =======  =======

Figures from run R08, commit 715dc6e (``make views``, ``build/views/matelasse_func.sdc``, and ``make check-clock-tree``, ``build/checks/clock_sinks_func_{SS,FF}.tsv``).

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
covers 4 ``clk_reg`` and 45 ``clk_core`` cycles. The core reset clears the schedule, the engine, the pipeline, the output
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
   from their reset values.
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

=======  ============  ==========
Chain    Clock         Flip-flops
=======  ============  ==========
0, 1     ``clk_core``  808 each
2        ``clk_core``  809
3        ``clk_core``  808
4        ``clk_core``  809
5        ``clk_core``  808
6        ``clk_core``  809
7        ``clk_reg``   91
=======  ============  ==========

Figures from run R08, commit 715dc6e (``make finish``, ``build/logs/5_scan_stitch.log``).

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
     - Fillers, decaps, taps and end caps.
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
     - ``matelasse_func.sdc``, ``matelasse_shift.sdc``
     - func, shift
     - Ideal clocks. The clocks are propagated, and each budget is tied to
       its reference register (section 5).

The clock-to-output arcs of the Liberty model carry no derate. The top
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
``adc_i[0]``      setup                 -37.2 / -37.2     -48.5 / -48.5     -50.8 / -50.8
``adc_i[0]``      hold                  118.6 / 118.6     101.3 / 101.3     93.5 / 93.5
``adc_valid``     setup                 124.6 / 124.6     79.2 / 79.2       55.9 / 55.9
``adc_valid``     hold                  126.8 / 126.8     97.6 / 97.6       87.2 / 87.2
``dac_i[0]``      clock-to-output, max  348.9 / 348.7     255.2 / 255.0     202.5 / 202.4
``dac_i[0]``      clock-to-output, min  292.6 / 292.6     215.8 / 215.9     171.8 / 171.9
``dac_valid``     clock-to-output, max  335.5 / 335.3     246.3 / 246.0     196.0 / 195.9
``dac_valid``     clock-to-output, min  284.6 / 284.6     210.3 / 210.4     167.8 / 167.8
``reg_addr[0]``   setup                 22.3 / 22.3       11.5 / 11.5       7.7 / 7.7
``reg_addr[0]``   hold                  18.1 / 18.1       19.2 / 19.2       18.4 / 18.4
``reg_rdata[0]``  clock-to-output, max  189.3 / 189.0     133.4 / 133.3     102.4 / 102.2
``reg_rdata[0]``  clock-to-output, min  159.3 / 159.3     113.4 / 113.5     86.8 / 86.8
================  ====================  ================  ================  ================

Figures from run R08, commit 715dc6e (``make boundary-arcs``, ``build/checks/boundary_arcs/table.txt``).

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
typical only and abstract. The next table gives the three runs and the two
ratios against full load.

=======  =======================  ==========  ===================  =====================  =========  =========
Run      Window (ns)              Total (mW)  Standard cells (mW)  Macros, estimate (mW)  Ratio (%)  Limit (%)
=======  =======================  ==========  ===================  =====================  =========  =========
Full     25,380.8 to 41,040.8     61.95       13.82                48.12
Partial  25,389.0 to 41,049.0     45.72       5.19                 40.53                  37.54      45
Idle     8,305.7 to 13,805.7      32.61       0.55                 32.06                  3.97       15
=======  =======================  ==========  ===================  =====================  =========  =========

Figures from run R08, commit 715dc6e (``make check-power-ratios``, ``build/signoff/power_{workload,partial,idle}/report.json`` and the output of ``scripts/power_ratios.py``).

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
Windows in the die                                    126
Windows checked, default draw                         36
Rules run                                             258
Markers judged                                        0
Markers not judged, in rules that stock blocks break  39,619 in 14 rules
====================================================  ==================

Figures from run R08, commit 715dc6e (``make signoff``, drc items of ``build/signoff/matelasse/report.json``).

Three more draws of the deck on the release layout, with other seeds,
passed with no judged marker as well (run R09); how far the four draws
overlap was not counted.

The static drop was analysed with the supplies fed along the whole of each
M9 pin (section 3), not at bump positions.

Hold at FF is the tightest margin inside the block, +7.0 ps in sign-off,
from the engine's coefficient register into the write data of a
coefficient store (a macro pin, so the figure is an estimate). The models
hold the register port's input hold at the pins (``reg_addr[0]`` in
section 9). With an ideal input edge and a minimum input delay of zero, as
the models were written, the tightest of those inputs (``reg_wdata[27]``)
keeps +3.4 ps at FF; behind the driver of the constraints it keeps more.
A top that drives the register port faster than ``BUFx2_ASAP7_75t_R``
should check that hold with the models.

The pending list of the sign-off configuration is empty.

12 Release 1.1
==============

Release 1.1 adds the SATURATED bits 5:2 of ERRORS (Matelasse-CE interface,
section 4). Each bit is set when the saturation changed an enabled antenna's
I or Q output in a taken sample, at the edge after the cycle in which
``dac_valid`` is high, and is cleared by a write of 1 or by the core reset.
No port, other register, latency, throughput or output value changes.

12.1 What changes for the top
-----------------------------

The change was made as an ECO on the routed layout of release 1.0. The
outline, ports, pin shapes and pin order are those of 1.0, and the 1.1 LEF
abstract equals the 1.0 LEF (``make eco-views`` compares them and fails on
any difference). A top built on the 1.0 abstract keeps it. The next table
gives the views that change.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Change in release 1.1
   * - GDS
     - New cells in the combiner column in the east and beside the control
       registers in the south, with their wires on M1 to M7. The supply
       mesh and the pins are unchanged.
   * - LEF abstract
     - None.
   * - Netlists
     - 107 cells added (eleven scan flip-flops and 96 gates), none removed
       or resized.
   * - Liberty models
     - Rewritten from the ECO layout. The arcs of ``dac_valid`` move by up
       to 3.2 ps (section 12.3), since four flip-flops joined its clock leaf.
   * - SPEF
     - Rewritten from the ECO layout.
   * - SDC views
     - The ``clk_core`` budgets are set against
       ``u_coefficient_engine.memory_write_data[35]$_DFFE_PP_/CLK``
       (270.8 ps at SS, 158.8 ps at FF), the register nearest the mean
       arrival in the ECO layout, in place of the 1.0 reference (section 5),
       which arrives 2.1 ps later at SS.

Figures from run R11 (``make eco-views``, ``build/eco/views``, and ``make
eco-check-own``, ``build/eco/checks/clock_sinks_func_{SS,FF}.tsv``).

12.2 Clocks and scan
--------------------

The next table gives the insertion delay of ``clk_core`` in the Liberty
models of release 1.1, as in section 4.

======  ==========  =========  ===========
Corner  Early (ps)  Late (ps)  Spread (ps)
======  ==========  =========  ===========
SS      178.2       247.4      69.2
TT      134.5       187.4      52.9
FF      110.1       154.0      43.9
======  ==========  =========  ===========

Figures from run R11 (``make eco-views``, ``report_clock_latency`` in ``build/eco/logs/timing_model_{SS,TT,FF}.log``).

The next table gives the insertion delay and skew behind the driver of the
constraints, as in section 4.

======  =====  =============  ============  =========  ======================
Corner  Sinks  Earliest (ps)  Latest (ps)   Skew (ps)  Skew with derates (ps)
======  =====  =============  ============  =========  ======================
SS      5,682  247.1          286.2         39.1       75.4
FF      5,682  143.7          170.2         26.5       46.4
======  =====  =============  ============  =========  ======================

Figures from run R11 (``make eco-check-own``, ``build/eco/checks/clock_tree_func_{SS,FF}.log``).

Each new flip-flop is a scan flip-flop in the chain of the register whose
clock leaf it shares, just ahead of that register. The next table gives the
chains of release 1.1.

=======  ============  ==========
Chain    Clock         Flip-flops
=======  ============  ==========
0, 1     ``clk_core``  808 each
2        ``clk_core``  809
3        ``clk_core``  808
4        ``clk_core``  813
5        ``clk_core``  808
6        ``clk_core``  816
7        ``clk_reg``   91
=======  ============  ==========

Figures from run R11 (``make eco-check-own``, ``build/eco/checks/scan_shift``).

12.3 Boundary arcs
------------------

The next table gives the arcs of section 9 for release 1.1.

================  ====================  ================  ================  ================
Port              Check (ps)            SS, model / flat  TT, model / flat  FF, model / flat
================  ====================  ================  ================  ================
``adc_i[0]``      setup                 -37.2 / -37.2     -48.5 / -48.5     -50.8 / -50.8
``adc_i[0]``      hold                  118.7 / 118.7     101.3 / 101.3     93.5 / 93.5
``adc_valid``     setup                 124.6 / 124.6     79.2 / 79.2       55.9 / 55.9
``adc_valid``     hold                  126.9 / 126.9     97.7 / 97.7       87.3 / 87.3
``dac_i[0]``      clock-to-output, max  348.8 / 348.7     255.2 / 254.9     202.5 / 202.3
``dac_i[0]``      clock-to-output, min  292.6 / 292.6     215.8 / 215.8     171.8 / 171.8
``dac_valid``     clock-to-output, max  338.7 / 338.5     248.7 / 248.4     197.9 / 197.8
``dac_valid``     clock-to-output, min  287.1 / 287.1     212.1 / 212.2     169.3 / 169.4
``reg_addr[0]``   setup                 22.3 / 22.3       11.5 / 11.5       7.7 / 7.7
``reg_addr[0]``   hold                  18.1 / 18.1       19.2 / 19.2       18.4 / 18.4
``reg_rdata[0]``  clock-to-output, max  189.3 / 189.0     133.4 / 133.3     102.4 / 102.2
``reg_rdata[0]``  clock-to-output, min  159.3 / 159.3     113.4 / 113.5     86.8 / 86.9
================  ====================  ================  ================  ================

Figures from run R11 (``make eco-boundary-arcs``, ``build/eco/checks/boundary_arcs/table.txt``).

12.4 Power
----------

The power runs of release 1.1 are those of section 10, with the same
windows, tables and input samples, on the ECO layout. The next table gives
them.

=======  =======================  ==========  ===================  =====================  =========  =========
Run      Window (ns)              Total (mW)  Standard cells (mW)  Macros, estimate (mW)  Ratio (%)  Limit (%)
=======  =======================  ==========  ===================  =====================  =========  =========
Full     25,380.8 to 41,040.8     61.98       13.85                48.12
Partial  25,389.0 to 41,049.0     45.74       5.21                 40.53                  37.62      45
Idle     8,305.7 to 13,805.7      32.62       0.56                 32.06                  4.01       15
=======  =======================  ==========  ===================  =====================  =========  =========

Figures from run R11 (``make eco-check-own``, ``build/eco/signoff/power_{workload,partial,idle}/report.json`` and the output of ``scripts/power_ratios.py``).

12.5 Known limits of release 1.1
--------------------------------

The layout of release 1.0 holds no spare cells, so the ECO placed new cells
in free sites and changed the base layers where they stand. It is an
all-layer ECO. A change after a freeze of the base layers would need spare
cells placed beforehand, and this block has none. The figures of section 11
hold for release 1.1 as well, with those of the sign-off run R11 in place of
R08 where they differ.
