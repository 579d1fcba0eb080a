# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout" width="480">

**Release 1.0 is commit 370db6d, and it is signed off.** From a clean
checkout of that commit, `make signoff` gave SIGNOFF PASS from the sign-off
command in both modes at SS, TT and FF, every own script and every
bad-input case passed, and `signoff run signoff/matelasse.toml --release`
passed (run R09). signoff/pending is empty. Later commits change documents
and run records only. The integration notes (doc/integration.rst) give
the outline, pins, supplies, clocks, budgets, views and power for the chip
team.

## Targets and results

The figures come from run R08 on the layout of commit 715dc6e, which the
release run R09 rebuilt to the same DEF and the same figures; runs/ holds
the run records and runs/signoff.csv the recorded sign-off figures.
Power is at TT over each bench run's window, with the macros' power an
estimate (typical-only, abstract macro views).

| Target | Requirement | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | R08 | 715dc6e |
| Setup, func, SS / TT / FF | slack >= 0 | +25.5 / +218.2 / +261.7 ps | R08 | 715dc6e |
| Hold, func, SS / TT / FF | slack >= 0 | +26.7 / +15.4 / +7.0 ps | R08 | 715dc6e |
| Setup, shift, SS / TT / FF | slack >= 0 | +4,512.1 / +4,669.9 / +4,754.2 ps | R08 | 715dc6e |
| Hold, shift, SS / TT / FF | slack >= 0 | +26.7 / +15.4 / +7.0 ps | R08 | 715dc6e |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met (sign-off sdc and slack); port skew 10.0 ps | R08 | 715dc6e |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 247.2 to 285.9 / 143.8 to 170.2 ps | R08, own check | 715dc6e |
| Skew, clk_core, SS / FF | <= 80 ps | 38.7 / 26.4 ps (75.1 ps early against late at SS) | R08, own check | 715dc6e |
| SLVT cells | <= 25% | 7.74% | R08, own check | 715dc6e |
| Flip-flops behind clock gates | >= 85% | 98.99% (5,692 of 5,750) | R08, own check | 715dc6e |
| Static IR drop | <= 2% per rail | 1.29% worst rail | R08 | 715dc6e |
| Idle power | <= 15% of full | 3.97% | R08, own check | 715dc6e |
| Partial-load power | <= 45% of full | 37.54% | R08, own check | 715dc6e |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | R08, bench | 715dc6e |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | R08, bench | 715dc6e |
| Latency at zero delay | <= 24 cycles, one figure | 20 on every output | R08, bench | 715dc6e |
| Bank swap | <= 16 cycles | 10 | R08, bench | 715dc6e |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | R08 | 715dc6e |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | R08 | 715dc6e |
| Die area (outline goal) | <= 12,084 um2 | 11,804 um2 (132.084 x 89.370 um) | R08 | 715dc6e |
| Synthesized cells | <= 96,000 (ceiling) | 24,225 | R08 | 715dc6e |
| Placed cells | about 48,000 (estimate) | 28,272 with the tree and repair; see below | R08 | 715dc6e |
| Utilization | 52% at start | 60.4% routed | R08 | 715dc6e |

## Power

The next table gives the three sign-off power runs at TT of run R08
(commit 715dc6e). They load the same tables and schedule; the full and
partial runs also see the same 2,176 input samples and differ only in the
enables. Standard-cell power is the total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 61.95 mW | 13.82 mW | 48.12 mW |  |  |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.72 mW | 5.19 mW | 40.53 mW | 37.5% | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.61 mW | 0.55 mW | 32.06 mW | 4.0% | 15% |

## What is closed and what is open

Closed: function (bench, coverage, mutants, equivalence), timing in both
modes at SS, TT and FF with the port budgets, clock tree, IR drop, DRC and
LVS as the sign-off command checks them, the outline goal, both power
ratios, the hand-off views (`make views`: GDS, LEF, Liberty at SS, TT and
FF, netlists, SPEF, SDC) and the integration notes.

Open or limited, as the records state:

- The placed count (28,272 cells) lies far below the requirements'
  estimate of about 48,000. Four lanes and eight macros are kept, since
  five lanes would need eleven macros and still fall about 16,500 cells
  short (specification, section 19).
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 126
  windows; the standard draw and three more (run R09) passed, and their
  overlap was not counted. The static drop was analysed with the supplies
  fed at their M9 pins, not at bump positions.
- Two mutants of the sign-off command's draw survive that no port or
  stated rule can tell apart, and four more are caught only by RTL
  assertions, which that check leaves out (specification, section 18).

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence of the stitched netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check on a database with planted faults, and
ends with a count of passed and failed steps. Beside these it runs the lock,
design, bench and mutant checks of the release 1.1 ECO on its patched copy.
In a fresh clone with an empty HOME it took about 13 minutes.
`make finish` builds from RTL to GDS (about 90 s on four threads), `make
views` the hand-off views, and `make signoff` rebuilds everything, release
1.0 and its ECO, runs both sign-off configurations side by side, every own
check on both layouts and every bad-input case (about 41 minutes at six jobs
for each configuration). `make power-trace` splits the power runs
by unit and clock-tree level, and `make boundary-arcs` sets the Liberty
models beside flat timing.

Release 1.1 is an ECO on the routed database of release 1.0, whose RTL,
testbench and scripts stay as they are. Its RTL and testbench changes are
patches in eco/, which make applies to a copy in build/eco/source, and the
ECO stage eco/saturation.tcl edits the 1.0 database after synthesis of the
patched RTL. `make eco-finish` builds the 1.1 layout and GDS in build/eco,
and `make eco-views` its hand-off views, whose LEF must equal the 1.0 LEF.
signoff/matelasse_eco.toml signs it off with the same limits, the outline,
ports and pins of 1.0 frozen, and bounds on the cells and nets that the ECO
changes.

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
