=======================================
R11  Release 1.1 ECO, recorded sign-off
=======================================

The ECO of release 1.1 ran in the make flow of commit 8e55363 on the routed
database of release 1.0, which the same build rebuilt to the DEF of runs R08
and R09 (md5 fddcc555). The ECO stage (eco/saturation.tcl) built the cells
of the patched netlist's table and the read path of ERRORS, the 1.0 repair
stage (flow/eco.tcl) found nothing to repair, and the 1.0 finishing stage
filled the rows. The ECO configuration then ran with ``--record`` and wrote
its figures under the name matelasse-eco into runs/signoff.csv. The ECO's
final DEF has md5 0d72b69b. Later commits up to the release change the
stage's log and add make targets, and leave this DEF as it is.

ECO stage
=========

.. code-block:: text

   saturation: 107 cells added, 0 resized, 0 moved, 0 removed, 107 nets added, 178 nets routed again, 11 chain inserts
   [INFO DRT-0199]   Number of violations = 0.
   eco before setup ss  WNS    21.06 ps  TNS      0.00 ps
   eco before hold  ff  WNS     7.25 ps  TNS      0.00 ps
   eco: repairs none

The estimate of run R10 held exactly: 107 cells added and none removed,
resized or moved. The repair stage's own slacks (+21.1 ps setup, +7.3 ps
hold) are those of its extraction, and sign-off reads +25.5 and +7.0 ps.

Sign-off
========

.. code-block:: text

   signoff 1.6d: matelasse-eco (block, asap7)
   PASS  frozen       4 of 4 items passed, 140 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 390 s
   PASS  bench        16 of 16 items passed, 955 s
   PASS  power        4 of 4 items passed, 1080 s
   PASS  gatesim      24 of 24 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1179 s
   PASS  mutants      2 of 2 items passed, 1268 s
   PASS  rtl          7 of 7 items passed, 1652 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS matelasse-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The next table sets the figures of the ECO layout beside those of release
1.0 (run R08). The frozen figures are measured against the routed 1.0
database before fill, and their targets are the ECO configuration's goals.

========================================  ====================  ====================  ==========
Figure                                    Release 1.0 (R08)     Release 1.1 (R11)     Target
========================================  ====================  ====================  ==========
Cells added                                                     107                   <= 300
Cells removed                                                   0                     <= 50
Cells resized                                                   0                     <= 300
Cells moved                                                     0                     <= 300
Nets rerouted                                                   188                   <= 1,500
Setup, func, SS / TT / FF (ps)            +25.5 / +218.2 /      +25.5 / +218.3 /      >= 0
                                          +261.7                +261.8
Hold, func, SS / TT / FF (ps)             +26.7 / +15.4 / +7.0  +26.7 / +15.4 / +7.0  >= 0
Setup, shift, SS (ps)                     +4,512.1              +4,512.1              >= 0
Port skew (ps)                            10.0                  8.4
Static IR drop, worst rail                1.29%                 1.29%                 <= 2%
Synthesized cells                         24,225                24,604
Wire length (um)                          144,081               145,226
Coverage, lines / branches                99.8% / 99.2%         99.8% / 99.2%         >= 90%
Mutants, all / control                    90% / 85%             90% / 85%             >= 85% / 70%
Power, full load at TT (mW)               61.95                 61.98
========================================  ====================  ====================  ==========

Own scripts
===========

Every own script ran on the ECO layout and its netlist with the ECO
configuration (the targets of ``make eco-check-own`` and ``make
eco-check-own-faults``, run one by one), and each passed:

.. code-block:: text

   PASS: clock tree, func mode at SS    (247.1 to 286.2 ps, skew 39.1 ps)
   PASS: clock tree, func mode at FF    (143.7 to 170.2 ps, skew 26.5 ps)
   PASS: clock tree, shift mode at SS
   PASS: clock tree, shift mode at FF
   FIGURE slvt_share_pct 7.74
   FIGURE gated_flop_share_pct 98.92
   CHAIN 4 length 813 compared 128 errors 0
   CHAIN 6 length 816 compared 128 errors 0
   PASS: 128 bits through each of 8 chains
   PASS: dac_valid, reg_ack and reg_error known after a 40 ns reset
   FIGURE power_idle_to_full_pct 4.01
   FIGURE power_partial_to_full_pct 37.62
   PASS: power ratios
   PASS: all 26 planted faults fired their assertions
   PASS: the 1.1 abstract equals 1.0, 226 pins

The planted assertion faults ran on the patched copy with its own case
table, which adds a case for the new ``saturation_pulse`` assertion. The
check of the 1.1 abstract failed, as it must, on a copy with one pin of
``adc_valid`` moved by 0.096 um.

Not run here
============

This run did not rebuild from a clean checkout, and ``--release`` was not
run on it; the release run of 1.1 does both.
