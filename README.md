# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout of release 1.2, the base of release 1.3" width="480">

**Release 1.3 is signed off, as a change on the metal layers alone of the
taped-out release 1.2.** It adds ERRORS bit 6, ACCESS_ERROR, and the
read-only ERROR_ADDRESS register at 0x006, which hold the address and
direction of the first access that ended with `reg_error` (interface,
section 4). The change wires 91 spare cells of release 1.2 in place and
reroutes 168 nets on M1 to M5, with V5 to M9, the base layers, the
outline, the pins and the LEF of release 1.0 unchanged (specification,
section 13.4). **Release 1.3 is commit 25a3799.** From a clean checkout of that
commit, `make signoff` gave SIGNOFF PASS for `matelasse` (the 1.2 base,
final DEF md5 e358fec8) and for `matelasse-eco` (release 1.3, final DEF md5
3cae5007) in both modes at SS, TT and FF, every own script passed on both
layouts and every bad-input case failed as it must, and `signoff run
signoff/matelasse_eco.toml --release` passed (run R18, which rebuilt the
final DEFs of the recorded sign-off run R17). tb/pending is empty.

The source tree now holds the 1.3 function in its RTL, beside the locked
testbench and reference model, and is the source of release 1.4, a new
base from RTL. At commit 25a3799 the source held release 1.2, and the 1.3
RTL, model and testbench were patches in eco/ that make applied to a copy.
The change itself was the spare map (eco/spare_map.tsv, written and
checked by eco/spare_map.py) and three stages on the routed base
(eco/connect.tcl, eco/route.tcl with eco/splice.py, eco/finish.tcl),
which serve the next change on the 1.4 base (specification, section
13.4).

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15 and R18 did so from clean checkouts beside the locked
limits of their time, and each gave SIGNOFF PASS for every sign-off
configuration of its commit. Releases 1.0 to 1.2 were not rebuilt again
for release 1.3, but `make signoff` of 1.3 rebuilds the 1.2 layout from
RTL and checks its final DEF against the md5 of release 1.2.

The lock of release 1.4 holds the testbench and the reference model
beside the limits. Every earlier commit carries an older testbench and
model (1.0 and 1.1 those of 1.0, 1.2 and 1.3 those of 1.2), and its limits
equal the locked ones. The last column of the next table gives the lock
check of a clean checkout of each commit against the 1.4 lock.

| Release | Commit | What it is | Sign-off with the lock of its time | Rebuild | Against the 1.4 lock |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09: SIGNOFF PASS, lock passed (2 of 2 items) | checkout 370db6d, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12: SIGNOFF PASS for both configurations, lock of `matelasse-eco` passed (1 of 1) | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) | LOCK FAIL, so SIGNOFF FAIL for both configurations |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15: SIGNOFF PASS, lock passed | checkout 1f78e19, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.3 | 25a3799 | ACCESS_ERROR and ERROR_ADDRESS in metal alone on the 1.2 base, with its spare cells | R17, release run R18: SIGNOFF PASS for both configurations, lock passed | checkout 25a3799, `make signoff` (builds 1.2 and the change) | LOCK FAIL, so SIGNOFF FAIL for both configurations |

On each of the four commits `signoff lock` gave the first three of the
following lines and `signoff run signoff/matelasse.toml --only lock` the
last two. On 92b0e13 and 25a3799 signoff/matelasse_eco.toml gave `FAIL
lock 1 of 2 items passed`, with the same files line, and `SIGNOFF FAIL
matelasse-eco (not signed off)`.

    fail files: 2 of 3 locked files are missing or changed: model/matelasse_model.sv, tb/matelasse_tb.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL
    FAIL  lock         2 of 3 items passed, 0 s
    SIGNOFF FAIL matelasse (not signed off): 0 passed; failed: lock; not run: design, bench, ...

The lock is part of every full sign-off run, so `make signoff` on any of
these commits would now end in SIGNOFF FAIL and exit non-zero. The full
runs were not repeated against the 1.4 lock. With the locked limits alone
as the lock, as in the release runs, `signoff lock` passes on all four
commits (`pass files: 0 of 1 locked files are missing or changed`), so an
earlier release is signed off again against that lock, not the 1.4 one.

## Targets and results

The 1.3 figures come from the recorded sign-off run R17 (commit 3d5a406) on
the changed layout, which the release run R18 rebuilt from a clean
checkout of commit 25a3799 to the same DEF and figures. The 1.2 figures come from
run R14 on the base layout (final DEF md5 e358fec8), and the figures of
releases 1.0 and 1.1 stand in the README of commit 1f78e19 and in runs/.
runs/signoff.csv holds the recorded sign-off figures of both
configurations. Power is at TT over each bench run's window, with the
macros' power an estimate (typical-only, abstract macro views). Spare and
tie cells are counted apart from the function's cells, and in release 1.3
a used spare counts as a cell of the function.

| Target | Requirement | Release 1.3 (R17) | Release 1.2 (R14) |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (`matelasse-eco`, and `matelasse` for the base) | SIGNOFF PASS |
| Metal only: cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | |
| Nets routed again | <= 200 (estimate 165) | 168 | |
| Layers held | V5 to M9, base layers | unchanged (frozen check) | |
| Setup, func, SS / TT / FF | slack >= 0 | +27.2 / +236.8 / +271.6 ps | +27.2 / +236.4 / +271.0 ps |
| Hold, func, SS / TT / FF | slack >= 0 | +23.1 / +14.2 / +6.5 ps | +23.0 / +14.2 / +6.5 ps |
| Setup, shift, SS / TT / FF | slack >= 0 | +4,491.7 / +4,653.0 / +4,739.7 ps | +4,491.7 / +4,653.0 / +4,739.7 ps |
| Hold, shift, SS / TT / FF | slack >= 0 | +23.1 / +14.2 / +6.5 ps | +23.0 / +14.2 / +6.5 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 9.7 ps | met; port skew 5.6 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 246.5 to 290.9 / 144.3 to 172.7 ps | 246.5 to 282.4 / 144.3 to 168.8 ps |
| Skew, clk_core, SS / FF | <= 80 ps | 44.4 / 28.4 ps (78.4 ps with derates at SS) | 35.9 / 24.5 ps (70.0 ps with derates at SS) |
| SLVT cells | <= 25% | 9.01% (8.79% with spares) | 9.04% (8.79% with spares) |
| Flip-flops behind clock gates | >= 85% | 98.67% (5,647 of 5,723, the 14 used spare flip-flops counted as ungated; 97.46% with the 71 unused ones) | 98.91% (5,647 of 5,709; 97.46% with the 85 spare flip-flops) |
| Static IR drop | <= 2% per rail | 1.47% worst rail | 1.47% worst rail |
| Idle power | <= 15% of full | 4.41% | 4.18% |
| Partial-load power | <= 45% of full | 38.49% | 38.34% |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 |
| Bank swap | <= 16 cycles | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% |
| Die area (outline goal) | <= 12,084 um2 | 11,804 um2, kept | 11,804 um2 (132.084 x 89.370 um) |
| LEF abstract | equal to 1.0 | equal (226 pins) | equal (226 pins) |
| Synthesized cells | <= 96,000 (ceiling) | 24,101 (patched RTL) | 24,434 |
| Placed cells of the function | about 48,000 (estimate) | 28,192, the 91 used spares included; see below | 28,101 |
| Utilization | 52% at start | kept, no cell moved | 52.1% at start, 60.9% routed with spares |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

## Spare cells

<img src="doc/images/eco_spares.png" alt="Release 1.3 layout with the used spares and spent clusters marked" width="480">

The picture shows the 1.3 layout with its 40 spare clusters boxed
(`make eco-picture` of commit 25a3799): the 91 spares that release 1.3 uses are green and
the seven clusters that it spends are boxed in magenta, around the control
registers between the path table and the hop schedule. The clusters stand
on a grid of 8 by 5 tiles, 15.971 by 17.010 um (specification, section
13.3; `make spare-picture` draws the 1.2 layout). The next table gives the
spare figures that scripts/spare_check.py measures on each final DEF, on
the 1.3 DEF with the used spares listed.

| Figure | Bar | Release 1.3 (R17) | Release 1.2 (R14) |
| --- | --- | --- | --- |
| Spare cells | | 554 left (71 flip-flops, 483 gates); 91 used in 7 clusters | 645 (85 scan flip-flops, 560 gates) in 40 clusters |
| Tie cells and tie nets | own to each cluster | 160 and 160, 8 tie nets left with no load | 160 and 160 |
| Share of the function's placed cells | 1.5% to 3% (1.2 base) | 1.97%, 2.53% with the tie cells | 2.30%, 2.86% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um (1.2 base) | 33.45 um, 1,697 cells beyond 20 um (reported) | 17.47 um |
| Spares changed other than the used ones, floating inputs | none | none, none | none, none |

A used spare counts as a cell of the function. Its flip-flops stand on
free-running leaves of `clk_core`, on chains 4 and 5, and count as
ungated. The unused spare flip-flops keep their clock, D, scan-in and
scan-enable tied low and stand on no chain and no clock tree.

## Power

The next table gives the three sign-off power runs at TT of run R17 on
the 1.3 layout, with release 1.2 (run R14) in brackets. They load the same
tables and schedule; the full and partial runs also see the same 2,176
input samples and differ only in the enables. Standard-cell power is the
total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 61.84 mW (61.81) | 13.74 mW (13.70) | 48.11 mW |  |  |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.83 mW (45.80) | 5.29 mW (5.25) | 40.54 mW | 38.5% (38.3%) | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.67 mW (32.63) | 0.61 mW (0.57) | 32.06 mW | 4.4% (4.2%) | 15% |

## What is closed and what is open

Closed in release 1.3: the function (bench with the new cases, coverage,
mutants, equivalence of the changed layout with the synthesized 1.3 RTL),
the change in metal alone (no cell added, removed, moved or resized, the
base layers and V5 to M9 unchanged, the base DEF checked against the 1.2
md5), timing in both modes at SS, TT and FF with the port budgets, clock
tree, IR drop, DRC and LVS as the sign-off command checks them, both power
ratios, scan shift with the used flip-flops on their chains, the four-state
check, the LEF held equal to the 1.0 abstract, the hand-off views of the
change (`make eco-views` of commit 25a3799) and the integration notes. Release 1.2 stays
closed as its base, and releases 1.0 and 1.1 as their runs recorded them.

Open or limited, as the records state:

- The seven clusters that release 1.3 spends leave the control registers
  without a complete spare cluster within 20 um: 1,697 cells lie beyond
  the bar, the farthest 33.45 um away. The spare check reports this, as
  the spare plan allows after a change, and the specification (section
  13.4) gives the mix that the next base needs there.
- The first estimate of the change allowed about a third of the gate delay
  that the weak spare gates take at SS, and a trial lost 10.6 ps on the
  read select before the decode was shortened (run R16).
- A failed access whose transfer a register reset drops may or may not be
  captured (interface, section 8); the bench does not place a register
  reset inside a failed access.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 126
  windows; the standard draw passed on 1.3, and the three more draws of
  run R09 ran on 1.0 only. The static drop was analysed with the supplies
  fed at their M9 pins, not at bump positions.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of 30
  on the 1.2 RTL, below the bar of 26, and was not run on the 1.3 RTL.
  Every survivor of both draws changes no port, and each has an RTL
  assertion with a planted fault or a proof (specification, section 18;
  `make proof-lane-sum`); the mutant check leaves assertions out, so they
  still count as survivors there. The proof of the lane-sum survivor
  compares lane 1's sums where the combiner takes them; a comparison at
  the ports was left undecided after 20 minutes and is not claimed.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the source, the flow through placement with its
checks, the equivalence of the stitched netlist with the RTL, the early
sign-off on the placed DEF and the floorplan check on a database with
planted faults, and ends with a count of passed and failed steps. In a
fresh clone with an empty HOME it gave 6 passed, 0 failed in 12 min 46 s
on commit 79a0849 beside a release attempt, and in 10 min 52 s alone on
commit c06156b (run R18), when a sixth step also ran the function checks
on the patched 1.3 copy.

`make finish` builds the layout from RTL to GDS (under three minutes on
four threads), `make views` its hand-off views and checks the LEF against
the table of the 1.0 abstract (flow/abstract_1.0.txt, from which the
floorplan also places the pins), and `make check-base` holds its final DEF
to the md5 in the Makefile's BASE_DEF_MD5, the base of the next metal-only
change. For such a change, `make eco-cones ECO_NETLIST=NETLIST` extracts
the new and changed registers of its synthesized RTL (eco/patch_cells.py
--report), and `make eco-map` maps its logic onto the spares of the final
DEF (eco/spare_map.py, with the logic and cone report named by ECO_LOGIC
and ECO_MAP_CONES). By default it maps the test change of three
control-register bits in tests/cases, which `make check-eco-map` requires
to map cleanly. The stages that wire the map on the routed base
(eco/connect.tcl, eco/route.tcl with eco/splice.py, eco/finish.tcl) stay
for that change. Release 1.3 is rebuilt with `make eco-finish` from its
own commit. `make signoff` rebuilds everything, runs the sign-off command,
every own script and every bad-input case. `make picture` and `make
spare-picture` draw the pictures, `make power-trace` splits the power runs
by unit and clock-tree level, and `make boundary-arcs` sets the Liberty
models beside flat timing.

The spare stage (flow/spares.tcl) runs after detailed placement and
before the clock tree of the base. It finds free sites by query, places
each cluster near its grid point with tie cells of its own, fixes every
spare and tie cell and sets them and the tie nets dont_touch, and writes
the table of spares that the spare check holds each later stage to.
eco/change_log.tcl, the change log of cells and nets, also serves the
repair stage after routing.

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
| tb/ | self-checking testbench, open items (tb/pending) |
| constraints/ | SDC for the functional and scan-shift modes |
| eco/ | cone extraction, spare map and its generator, the stages of the metal-only change |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the views and the 1.0 abstract table |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configurations of the base and of release 1.3, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
