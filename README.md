# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout of release 1.2" width="480">

**Release 1.2 is the base of the tape-out, and it is signed off.** It is a
new layout built from RTL with the outline, pins, pin order and supply
pins of release 1.0, and its LEF equals the 1.0 LEF. Its RTL holds the
SATURATED bits of release 1.1, drops the first lanes' path-1 delay-match
register (specification, section 6.1), and the layout holds 40 clusters
of spare cells for changes on the metal layers alone after the base-layer
freeze. **Release 1.2 is commit 1f78e19.** From a clean checkout of that
commit, `make signoff` gave SIGNOFF PASS in both modes at SS, TT and FF,
every own script passed and every bad-input case failed as it must, and
`signoff run signoff/matelasse.toml --release` passed (run R15, which
rebuilt the final DEF of the recorded sign-off run R14). signoff/pending
is empty. Later commits change documents and run records only.

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12 and R15 did so from clean checkouts; releases 1.0 and 1.1
were not rebuilt again for release 1.2.

| Release | Commit | What it is | Sign-off run | Rebuild |
| --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09 | checkout 370db6d, `make signoff` |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12 | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15 | checkout 1f78e19, `make signoff` |

## Targets and results

The 1.2 figures come from run R14 on the layout of commit 6ba2edc (final
DEF md5 e358fec8), which the release run R15 rebuilt from a clean
checkout of commit 1f78e19 to the same DEF and the same figures. The 1.1
figures come from run R11 and the 1.0 figures from
run R08. runs/ holds the run records and runs/signoff.csv the recorded
sign-off figures. Power is at TT over each bench run's window, with the
macros' power an estimate (typical-only, abstract macro views). Spare and
tie cells are counted apart from the function's cells in every row.

| Target | Requirement | Release 1.2 (R14) | Release 1.1 (R11) | Release 1.0 (R08) |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (ECO) | SIGNOFF PASS |
| Setup, func, SS / TT / FF | slack >= 0 | +27.2 / +236.4 / +271.0 ps | +25.5 / +218.3 / +261.8 ps | +25.5 / +218.2 / +261.7 ps |
| Hold, func, SS / TT / FF | slack >= 0 | +23.0 / +14.2 / +6.5 ps | +26.7 / +15.4 / +7.0 ps | +26.7 / +15.4 / +7.0 ps |
| Setup, shift, SS / TT / FF | slack >= 0 | +4,491.7 / +4,653.0 / +4,739.7 ps | +4,512.1 / +4,669.8 / +4,754.2 ps | +4,512.1 / +4,669.9 / +4,754.2 ps |
| Hold, shift, SS / TT / FF | slack >= 0 | +23.0 / +14.2 / +6.5 ps | +26.7 / +15.4 / +7.0 ps | +26.7 / +15.4 / +7.0 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 5.6 ps | met; port skew 8.4 ps | met; port skew 10.0 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 246.5 to 282.4 / 144.3 to 168.8 ps | 247.1 to 286.2 / 143.7 to 170.2 ps | 247.2 to 285.9 / 143.8 to 170.2 ps |
| Skew, clk_core, SS / FF | <= 80 ps | 35.9 / 24.5 ps (70.0 ps with derates at SS) | 39.1 / 26.5 ps (75.4 ps) | 38.7 / 26.4 ps (75.1 ps) |
| SLVT cells | <= 25% | 9.04% (8.79% with spares) | 7.74% | 7.74% |
| Flip-flops behind clock gates | >= 85% | 98.91% (5,647 of 5,709; 97.46% with the 85 spare flip-flops) | 98.92% | 98.99% |
| Static IR drop | <= 2% per rail | 1.47% worst rail | 1.29% | 1.29% |
| Idle power | <= 15% of full | 4.18% | 4.01% | 3.97% |
| Partial-load power | <= 45% of full | 38.34% | 37.62% | 37.54% |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | same | same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 | 20 |
| Bank swap | <= 16 cycles | 10 | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | 99.8% / 99.2% | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% | 90% / 85% |
| Die area (outline goal) | <= 12,084 um2 | 11,804 um2 (132.084 x 89.370 um), kept | kept | 11,804 um2 |
| LEF abstract | equal to 1.0 | equal (226 pins) | equal | |
| Synthesized cells | <= 96,000 (ceiling) | 24,434 | 24,604 | 24,225 |
| Placed cells of the function | about 48,000 (estimate) | 28,101; see below | 28,379 | 28,272 |
| Utilization | 52% at start | 52.1% at start, 60.9% routed with spares | 60.5% routed | 60.4% routed |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

## Spare cells

<img src="doc/images/spares.png" alt="Release 1.2 layout with the spare clusters marked" width="480">

The picture shows the 1.2 layout with its 40 spare clusters boxed in
yellow (`make spare-picture`). The clusters stand on a grid of 8 by 5
tiles, 15.971 by 17.010 um, and those whose grid point falls on a macro
stand at the macro's edge (specification, section 13.3). The next table
gives the spare figures of run R14, which scripts/spare_check.py measures
on the final DEF and holds against the spare stage's table in every later
stage.

| Figure | Bar | Release 1.2 (R14) |
| --- | --- | --- |
| Spare cells | | 645 (85 scan flip-flops, 560 gates) in 40 clusters |
| Tie cells and tie nets | own to each cluster | 160 and 160 |
| Share of the function's placed cells | 1.5% to 3% | 2.30%, 2.86% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 17.47 um |
| Spares changed after the spare stage, floating inputs | none | none, none |

Spare flip-flops have their clock, D, scan-in and scan-enable tied low,
stand on no chain and no clock tree, and are left out of the gated share,
the SLVT share and the scan figures; the table above gives those shares
with the spares counted as well.

## Power

The next table gives the three sign-off power runs at TT of run R14, with
release 1.0 (run R08) in brackets. They load the same tables and schedule;
the full and partial runs also see the same 2,176 input samples and differ
only in the enables. Standard-cell power is the total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 61.81 mW (61.95) | 13.70 mW (13.82) | 48.11 mW |  |  |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.80 mW (45.72) | 5.25 mW (5.19) | 40.54 mW | 38.3% (37.5%) | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.63 mW (32.61) | 0.57 mW (0.55) | 32.06 mW | 4.2% (4.0%) | 15% |

## What is closed and what is open

Closed in release 1.2: function (bench, coverage, mutants, equivalence),
timing in both modes at SS, TT and FF with the port budgets, clock tree, IR
drop, DRC and LVS as the sign-off command checks them, the outline goal,
both power ratios, the spare cells with their check, the LEF held equal to
the 1.0 abstract, the hand-off views (`make views`: GDS, LEF, Liberty at
SS, TT and FF, netlists, SPEF, SDC) and the integration notes. Releases
1.0 and 1.1 stay closed as their runs recorded them.

Open or limited, as the records state:

- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 126
  windows; the standard draw passed on 1.2, and the three more draws of
  run R09 ran on 1.0 only. The static drop was analysed with the supplies
  fed at their M9 pins, not at bump positions.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of
  30, below the bar of 26, and 18 of 20 in control logic. Every
  survivor of both draws changes no port, and each has an RTL assertion
  with a planted fault or a proof (specification, section 18; `make
  proof-lane-sum`); the mutant check leaves assertions out, so they still
  count as survivors there. The proof of the lane-sum survivor compares
  lane 1's sums where the combiner takes them; a comparison at the ports
  was left undecided after 20 minutes and is not claimed.
- The spare clusters meet the distance bar on the release 1.2 base. A
  later metal-only change that uses the only cell of a kind in one of the
  18 clusters near the core's edges leaves cells beyond 20 um of a
  complete cluster; the spare check then reports, not fails, on them
  (specification, section 13.3).

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence of the stitched netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check on a database with planted faults, and
ends with a count of passed and failed steps. In a fresh clone of commit
1f78e19 with an empty HOME it took 10 min 58 s beside the release run
(run R15).

`make finish` builds from RTL to GDS (under three minutes on four threads),
`make views` the hand-off views and checks the LEF against the table of
the 1.0 abstract (flow/abstract_1.0.txt, from which the floorplan also
places the pins), and `make signoff` rebuilds everything, runs the sign-off
command, every own script and every bad-input case (32 min 21 s in run
R15, at eight jobs). `make check-spares` runs the spare check alone, `make picture` and
`make spare-picture` draw the two pictures above, `make power-trace`
splits the power runs by unit and clock-tree level, and `make
boundary-arcs` sets the Liberty models beside flat timing.

The spare stage (flow/spares.tcl) runs after detailed placement and
before the clock tree. It finds free sites by query, places each cluster
near its grid point with tie cells of its own, fixes every spare and tie
cell and sets them and the tie nets dont_touch, and writes the table of
spares that the spare check holds each later stage to. eco/ keeps what a
later ECO on a routed database reuses: the cone extraction of a patched
netlist (eco/patch_cells.py) and the change log of cells and nets
(eco/change_log.tcl), which the repair stage after routing also uses.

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
| eco/ | cone extraction and change log for later ECOs |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the views and the 1.0 abstract table |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
