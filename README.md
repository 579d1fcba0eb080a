# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

**Release 1.1 is commit 92b0e13, and it is signed off.** It adds the
SATURATED bits 5:2 of ERRORS, one per antenna (Matelasse-CE interface,
section 4), as an ECO on the routed layout of release 1.0, with the
outline, ports, pin shapes and pin order of 1.0 and a LEF abstract equal to
the 1.0 LEF. From a clean checkout of that commit, `make signoff` gave
SIGNOFF PASS for release 1.0 (signoff/matelasse.toml) and for the ECO
(signoff/matelasse_eco.toml), every own script passed on both layouts and
every bad-input case failed as it must, and `signoff run
signoff/matelasse_eco.toml --release` passed (run R12). signoff/pending is
empty. Later commits change documents, run records and the CI entry
point's package list only.

**Release 1.0 is commit 370db6d, and it is signed off.** From a clean
checkout of that commit, `make signoff` gave SIGNOFF PASS in both modes at
SS, TT and FF, every own script and every bad-input case passed, and
`signoff run signoff/matelasse.toml --release` passed (run R09). Its RTL,
testbench, model and scripts are unchanged in release 1.1, and `make`
still rebuilds its layout to the same DEF. The integration notes
(doc/integration.rst) give the outline, pins, supplies, clocks, budgets,
views and power for the chip team, and section 12 there what release 1.1
changes for the top.

## Targets and results

The 1.1 figures come from run R11 on the ECO layout of commit 8e55363, which
the release run R12 rebuilt to the same DEF and the same figures, and
the 1.0 figures from run R08 on the layout of commit 715dc6e, which the
release run R09 rebuilt to the same DEF. runs/ holds the run records and
runs/signoff.csv the recorded sign-off figures of both configurations.
Power is at TT over each bench run's window, with the macros' power an
estimate (typical-only, abstract macro views).

| Target | Requirement | Release 1.1 (R11) | Release 1.0 (R08) |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (matelasse-eco) | SIGNOFF PASS (matelasse) |
| Setup, func, SS / TT / FF | slack >= 0 | +25.5 / +218.3 / +261.8 ps | +25.5 / +218.2 / +261.7 ps |
| Hold, func, SS / TT / FF | slack >= 0 | +26.7 / +15.4 / +7.0 ps | +26.7 / +15.4 / +7.0 ps |
| Setup, shift, SS / TT / FF | slack >= 0 | +4,512.1 / +4,669.8 / +4,754.2 ps | +4,512.1 / +4,669.9 / +4,754.2 ps |
| Hold, shift, SS / TT / FF | slack >= 0 | +26.7 / +15.4 / +7.0 ps | +26.7 / +15.4 / +7.0 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 8.4 ps | met; port skew 10.0 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 247.1 to 286.2 / 143.7 to 170.2 ps | 247.2 to 285.9 / 143.8 to 170.2 ps |
| Skew, clk_core, SS / FF | <= 80 ps | 39.1 / 26.5 ps (75.4 ps early against late at SS) | 38.7 / 26.4 ps (75.1 ps) |
| SLVT cells | <= 25% | 7.74% | 7.74% |
| Flip-flops behind clock gates | >= 85% | 98.92% (5,699 of 5,761) | 98.99% (5,692 of 5,750) |
| Static IR drop | <= 2% per rail | 1.29% worst rail | 1.29% worst rail |
| Idle power | <= 15% of full | 4.01% | 3.97% |
| Partial-load power | <= 45% of full | 37.62% | 37.54% |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on every output | 20 |
| Bank swap | <= 16 cycles | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% |
| Die area (outline goal) | <= 12,084 um2 | 11,804 um2 (132.084 x 89.370 um), kept | 11,804 um2 |
| Synthesized cells | <= 96,000 (ceiling) | 24,604 | 24,225 |
| Placed cells | about 48,000 (estimate) | 28,379; see below | 28,272 |
| Utilization | 52% at start | 60.5% routed | 60.4% routed |

The ECO's own targets are goals of its sign-off configuration on the
frozen figures, measured against the routed 1.0 database before fill.

| ECO figure | Target | Release 1.1 (R11) |
| --- | --- | --- |
| Cells added | <= 300 | 107 (11 scan flip-flops, 96 gates) |
| Cells removed | <= 50 | 0 |
| Cells resized | <= 300 | 0 |
| Cells moved | <= 300 | 0 |
| Nets rerouted | <= 1,500 | 188 |
| Ports, pin shapes, pin order, outline | kept | kept (frozen check); 1.1 LEF equals 1.0 LEF |

<img src="doc/images/eco.png" alt="ECO layout with the added cells marked" width="480">

The picture above shows the 1.1 layout with its 107 added cells in red, in
the combiner column in the east and beside the control registers in the
south (`make eco-picture` draws it from the ECO's DEF and change logs).

## Power

The next table gives the three sign-off power runs at TT of run R11 on the
1.1 layout, with release 1.0 (run R08) in brackets. They load the same
tables and schedule; the full and partial runs also see the same 2,176
input samples and differ only in the enables. Standard-cell power is the
total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 61.98 mW (61.95) | 13.85 mW (13.82) | 48.12 mW |  |  |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.74 mW (45.72) | 5.21 mW (5.19) | 40.53 mW | 37.6% (37.5%) | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.62 mW (32.61) | 0.56 mW (0.55) | 32.06 mW | 4.0% (4.0%) | 15% |

## What is closed and what is open

Closed in both releases: function (bench, coverage, mutants, equivalence),
timing in both modes at SS, TT and FF with the port budgets, clock tree, IR
drop, DRC and LVS as the sign-off command checks them, the outline goal,
both power ratios, the hand-off views (`make views` and `make eco-views`:
GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC) and the
integration notes. Closed in release 1.1: the SATURATED bits with their
tests, the ECO's frozen targets, and the 1.1 abstract held equal to 1.0.

Open or limited, as the records state:

- The placed count (28,379 cells in 1.1) lies far below the requirements'
  estimate of about 48,000. Four lanes and eight macros are kept, since
  five lanes would need eleven macros and still fall about 16,500 cells
  short (specification, section 19).
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 126
  windows; the standard draw and three more (run R09) passed on 1.0, and
  their overlap was not counted. The static drop was analysed with the
  supplies fed at their M9 pins, not at bump positions.
- Two mutants of the sign-off command's draw survive that no port or
  stated rule can tell apart, and four more are caught only by RTL
  assertions, which that check leaves out (specification, section 18).
  A third draw with another seed, run outside sign-off on the 1.1 RTL,
  caught only 24 of 30, all its survivors in logic of release 1.0.
- The 1.0 layout holds no spare cells, so the 1.1 ECO changed the base
  layers where its cells stand (an all-layer ECO); a change after a
  base-layer freeze would need spares.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence of the stitched netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check on a database with planted faults, and
ends with a count of passed and failed steps. Beside these it runs the lock,
design, bench and mutant checks of the release 1.1 ECO on its patched copy.
In a fresh clone with an empty HOME it took 15 min 50 s beside the
release run's sign-off checks (run R12).
`make finish` builds from RTL to GDS (about 90 s on four threads), `make
views` the hand-off views, and `make signoff` rebuilds everything, release
1.0 and its ECO, runs both sign-off configurations side by side, every own
check on both layouts and every bad-input case (59 minutes in run R12, at
six jobs for each configuration). `make power-trace` splits the power runs
by unit and clock-tree level, and `make boundary-arcs` sets the Liberty
models beside flat timing.

Release 1.1 is an ECO on the routed database of release 1.0, whose RTL,
testbench and scripts stay as they are. Its RTL, model, testbench and
assertion-case changes are patches in eco/, which make applies to a copy in
build/eco/source. After synthesis of the patched RTL, eco/patch_cells.py
takes the cells of every register that the patched netlist adds, with its
fan-in cone, and the ECO stage eco/saturation.tcl builds them in the 1.0
database, routes the nets that it touched and hands the result to the 1.0
repair and finishing stages. `make eco-finish` builds the 1.1 layout and
GDS in build/eco, `make eco-views` its hand-off views, whose LEF must equal
the 1.0 LEF, `make eco-boundary-arcs` its arc table and `make eco-picture`
the picture above. signoff/matelasse_eco.toml signs it off with the same
limits, the outline, ports and pins of 1.0 frozen, and bounds on the cells
and nets that the ECO changes.

## Tools

The project needs the installed sign-off command `signoff`, which alone
decides sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools that tools/README.rst lists with
their versions and the step each one runs. Verilator, KLayout and
OpenROAD serve the sign-off command, pictures and the GDS merge.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, with its assertions |
| macros/ | simulation models of the SRAM and register-file macros |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| eco/ | patches and ECO stage of release 1.1 |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the ECO stage and the views |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configurations of 1.0 and its ECO, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| tests/ | cases for the project's own checks |
