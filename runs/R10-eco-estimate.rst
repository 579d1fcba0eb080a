========================================
R10  Release 1.1 ECO, estimate and trial
========================================

Release 1.1 adds the SATURATED bits of ERRORS as a functional ECO on the
routed layout of release 1.0 (build/layout/8_eco.odb of commit 370db6d, DEF
md5 59dd4e44 before fill, fddcc555 after it). The patched RTL was
synthesized with the release 1.0 script and constraints, and eco/patch_cells.py
took from that netlist every register that the layout lacks, with its whole
fan-in cone back to registers that both designs hold.

Estimate
========

The estimate was taken from the cell table of the patched netlist before the
ECO stage ran on the layout. The 1.0 slacks are those of the release 1.0
routed database with its extracted parasitics at SS (report_checks in a
scratch session).

=======================================  ==========================================
Item                                     Estimate
=======================================  ==========================================
Registers added                          11 (``early_saturated`` 3,
                                         ``dac_saturated`` 4, ``saturated_seen`` 4)
Gates of the new cones                   85, from the patched netlist
Read path of ERRORS bits 5:2             11 cells written by hand (decode of a
                                         read of address 0x05, one NOR2 and one
                                         OR2 ahead of each read-data register)
Cells added, before repair               107
Cells removed, resized, moved            0, 0, 0
Scan chains touched                      the chains of ``u_combiner.dac_valid``,
                                         ``u_combiner.early_i[0]``, ``[12]``,
                                         ``[24]`` and
                                         ``u_control_registers.access_done``,
                                         each longer by its inserts
=======================================  ==========================================

The next table gives the paths that the new logic lengthens, by extra load on
the register outputs that its cones tap or by the OR2 ahead of the read-data
registers, with their release 1.0 slacks at SS.

=============================================  ===============
Path                                           1.0 slack (ps)
=============================================  ===============
``total_i``/``total_q`` to ``early_i``/``q``   +253.3
``total_i``/``total_q`` to ``dac_i``/``q``     +232.8
``access_*`` to ``access_read_data[2]``        +392.2
``access_*`` to ``access_read_data[3]``        +396.4
``access_*`` to ``access_read_data[4]``        +481.2
``access_*`` to ``access_read_data[5]``        +485.6
=============================================  ===============

The worst path of the layout (+25.5 ps, engine to coefficient store) shares
no net with the change, so no repair was expected.

Trial
=====

A trial of the stage ran in a scratch build folder on the working files
that became eco/saturation.tcl and eco/patch_cells.py. Its first sign-off
run stopped in the netlist reader, because a new cell and a new net had the
same name; cells and nets now take separate prefixes. The second trial
gave the following figures.

.. code-block:: text

   saturation: 107 cells and 107 nets added, 178 nets routed again, 11 chain inserts
   [WARNING DPL-9537] ... u_combiner.dac_saturated[3]$_DFF_P_ by 7.3 um, since no place was free nearer.
   [INFO DRT-0199]   Number of violations = 0.
   eco before setup ss  WNS    21.06 ps  TNS      0.00 ps
   eco before hold  ff  WNS     7.25 ps  TNS      0.00 ps
   eco: repairs none

   PASS  frozen       4 of 4 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  rtl          7 of 7 items passed, 638 s
   cells_added 107, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 190

Equivalence with the patched netlist and the patched RTL held at the first
trial. The scan shift simulation of the trial netlist passed 128 bits
through each chain, with chains 4 and 6 at 813 and 816 flip-flops. The
fillers that finishing places again are not counted as added cells.

A whole sign-off run of the trial layout, still with the release 1.0
testbench, then failed in two ways. The 1.0 bench expects bits 5:2 of ERRORS
to read zero, and the full-load run saturates all four antennas, so every
run that reads ERRORS failed, as the new bits require. Extraction also
found 32 nets without complete parasitics:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 239 s
         fail SS: 32 of 31314 loaded nets have no or partial parasitics (unrouted or open?): _02262_, _04309_, _05580_, _06210_, _06211_ and 27 more

Each of them reached a new flip-flop. The router had connected every pin,
but the new cells' names held raw bus brackets, while the netlist reader
stores escaped ones, so the netlist and the parasitics written from the
layout named those cells apart. The stage now escapes the brackets, and
parasitics passed on the next trial. The same trial showed the first flag
register 40 um from the clock leaf that it shares with ``dac_valid``,
because it started at the mean of its drivers and loads; new flip-flops now
start on their clock sibling. Setup, hold, clocks, slew, DRC, LVS,
crossings, frozen and equivalence passed in that run. Power and the static
drop did not run, since they take their activity from the failing
full-load run. Timing was
unchanged from release 1.0 (+25.5 ps setup at SS, +7.0 ps hold at FF), since
the worst paths share no net with the change.
