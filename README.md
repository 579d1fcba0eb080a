# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout of release 1.4" width="480">

**Release 1.4 is signed off, as a new base layout from RTL with the
function of release 1.3 and 18.8% less standard-cell power at full load.**
Its RTL holds ERRORS bit 6, ACCESS_ERROR, and the read-only ERROR_ADDRESS
register at 0x006 (interface, section 4), which release 1.3 had added in
metal alone. Standard-cell power at full load is 11.16 mW at TT against
13.74 mW in release 1.3 and a target of at most 12.37 mW, with partial
load at 40.61% and idle at 4.93% of it. Every port keeps its cycle
behaviour (latency 20 cycles, 8 cycles and 32 taps a sample, swap in 10
cycles), and the outline, the pins and the LEF of release 1.0 are kept.
**Release 1.4 is commit 42449ae.** From a clean checkout of that commit,
`make signoff` gave SIGNOFF PASS for `matelasse` in both modes at SS, TT
and FF, with the lock (limits, testbench, model) passing, every own script
passing and every bad-input case failing as it must, and `signoff run
signoff/matelasse.toml --release` passed (run R22, which rebuilt the final
DEF of the recorded sign-off run R21, md5 98f6a5cc). tb/pending is empty.

The power was traced on the 1.3 layout by unit, clock-tree level and cell
class before any change (run R19), and recovered by four changes, each
measured in a run of its own (run R20): the lanes lost their real-product
stage and register four complex partial sums in place of eight partial
products, the sample operand loads once a path, the output data has a
gate of its own, and every clock gate is an ICGx5 that drives its
flip-flops without a buffer behind it (specification, sections 5.3, 6 and
12). The activity comes from simulation without cell delays, so the
figures hold no glitch power, which the shorter pipeline may raise.

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15, R18 and R22 did so from clean checkouts beside the
lock of their time, and each gave SIGNOFF PASS for every sign-off
configuration of its commit. Releases 1.0 to 1.3 were not rebuilt again
for release 1.4; 1.3 rebuilds from its own commit, which builds the 1.2
base from RTL, holds its final DEF to the md5 of release 1.2 and then
builds the change.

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
| 1.4 | 42449ae | new base from RTL with the 1.3 function, power recovered, the spare mix of the control registers, abstract of 1.0 | R21, release run R22: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout 42449ae, `make signoff` | its own lock |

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

The 1.4 figures come from the recorded sign-off run R21 (commit bf80050),
which the release run R22 rebuilt from a clean checkout of commit 42449ae
to the same final DEF (md5 98f6a5cc) and figures. The 1.3 figures come
from run R17 on the changed 1.2 layout, and those of earlier releases
stand in the README of their commits and in runs/. runs/signoff.csv holds
the recorded sign-off figures. Power is at TT over each bench run's
window, with the macros' power an estimate (typical-only, abstract macro
views). Spare and tie cells are counted apart from the function's cells.

| Target | Requirement | Release 1.4 (R21) | Release 1.3 (R17) |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (`matelasse-eco`) |
| Standard-cell power at full load | <= 12.37 mW (1.4) | 11.16 mW | 13.74 mW |
| Power of the command, `power_mw` | <= 60.47 mW (1.4 goal) | 59.27 mW | 61.84 mW |
| Partial-load power | <= 45% of full | 4.53 mW, 40.61% | 5.29 mW, 38.49% |
| Idle power | <= 15% of full | 0.55 mW, 4.93% | 0.61 mW, 4.41% |
| Setup, func, SS / TT / FF | >= 0, +10 ps at SS (1.4) | +23.4 / +227.6 / +265.7 ps | +27.2 / +236.8 / +271.6 ps |
| Hold, func, SS / TT / FF | >= 0, +5 ps at FF (1.4) | +30.5 / +18.7 / +10.7 ps | +23.1 / +14.2 / +6.5 ps |
| Setup, shift, SS / TT / FF | >= 0 | +4,466.2 / +4,641.4 / +4,735.2 ps | +4,491.7 / +4,653.0 / +4,739.7 ps |
| Hold, shift, SS / TT / FF | >= 0, +5 ps at FF (1.4) | +30.5 / +18.7 / +10.7 ps | +23.1 / +14.2 / +6.5 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 13.1 ps | met; port skew 9.7 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 263.4 to 292.2 / 151.5 to 177.7 ps | 246.5 to 290.9 / 144.3 to 172.7 ps |
| Skew, clk_core, SS / FF | <= 80 ps, derated too | 28.8 / 26.2 ps (68.5 ps with derates at SS) | 44.4 / 28.4 ps (78.4 ps with derates at SS) |
| Clock-tree slew, worst at SS | reported | 88.3 ps | |
| SLVT cells | <= 25% | 10.47% (10.18% with spares) | 9.01% (8.79% with spares) |
| Flip-flops behind clock gates | >= 85% | 98.61% (4,891 of 4,960; 96.72% with the 97 spare flip-flops) | 98.67% (5,647 of 5,723) |
| Static IR drop | <= 2% per rail | 1.48% worst rail (VDD) | 1.47% worst rail |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 |
| Bank swap | <= 16 cycles | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% |
| Die area (outline goal) | <= 12,084 um2 | 11,804 um2 (132.084 x 89.370 um) | 11,804 um2 |
| LEF abstract | equal to 1.0 | equal (226 pins) | equal (226 pins) |
| Synthesized cells | <= 96,000 (ceiling) | 22,254, of them 4,960 registers | 24,101 |
| Placed cells of the function | about 48,000 (estimate) | 26,402; see below | 28,192 |
| Utilization | 52% at start | 48.8% at start in the kept 1.0 core, 57.0% routed with spares | kept, no cell moved |
| Boundary arcs, model against flat | within 0.5 ps | within 0.3 ps | within 0.3 ps |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

## Spare cells

<img src="doc/images/spares.png" alt="Release 1.4 layout with its spare clusters boxed" width="480">

The picture shows the 1.4 layout with its 40 spare clusters boxed (`make
spare-picture`). The clusters stand on a grid of 8 by 5 tiles, 15.971 by
17.010 um (specification, section 13.3). The six clusters within 20 um of
a control register (x4y1, x5y0 to x5y2, x6y1, x6y2) hold four flip-flops
and a second AO21, AO22, OA21, NAND2 and NOR2, with a free-running leaf of
`clk_core` within 4.45 um of each; two of those leaves were added by the
clock-tree stage beside the clusters that had none. The plain clusters gave
up one inverter and one OR2 of release 1.2, which took the share with the
tie cells from 3.18% (run R21a) under its bar. The next table gives the
figures that scripts/spare_check.py measures on each final DEF.

| Figure | Bar | Release 1.4 (R21) | Release 1.2 (R14) |
| --- | --- | --- | --- |
| Spare cells | | 619 (97 flip-flops, 522 gates) in 40 clusters | 645 (85 flip-flops, 560 gates) in 40 clusters |
| Tie cells | own to each cluster | 132, up to 16 inputs each | 160, up to 12 inputs each |
| Share of the function's placed cells | 1.5% to 3% | 2.34%, 2.84% with the tie cells | 2.30%, 2.86% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 17.52 um | 17.47 um |
| Control-register clusters with their mix and a free-running leaf within 10 um | every cluster within 20 um | 6, leaves at 1.00 to 4.45 um | |
| Spares changed, floating inputs | none | none, none | none, none |

The spare flip-flops keep their clock, D, scan-in and scan-enable tied low
and stand on no chain and no clock tree. The flow of a metal-only change
(eco/, specification, section 13.4) maps a change onto these spares; its
test change of three control-register bits takes 26 spares of x5y1, x5y2
and x6y2 (`make check-eco-map`).

## Power

The next table gives the three sign-off power runs at TT of run R21 on the
1.4 layout, with release 1.3 (run R17) in brackets. They load the same
tables and schedule; the full and partial runs also see the same 2,176
input samples and differ only in the enables. Standard-cell power is the
total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 59.27 mW (61.84) | 11.16 mW (13.74) | 48.10 mW | | at most 12.37 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.06 mW (45.83) | 4.53 mW (5.29) | 40.53 mW | 40.6% (38.5%) | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.61 mW (32.67) | 0.55 mW (0.61) | 32.06 mW | 4.9% (4.4%) | 15% |

By unit, the four lanes fell from 11.71 to 9.14 mW; by level of the tree,
the fine gates fell from 1.06 to 0.60 mW and the flip-flops from 5.44 to
3.70 mW (runs/R21-release-1.4-signoff.rst gives both tables). Macro power
did not move, since the bench makes the same accesses.

## What is closed and what is open

Closed in release 1.4: the function with the 1.3 registers in the RTL
(locked bench, coverage, both mutant draws, equivalence of the layout with
the RTL), the power target with both ratios, timing in both modes at SS,
TT and FF with the port budgets and the 1.4 margins (+10 ps setup at SS,
+5 ps hold at FF), insertion, skew and derated skew, SLVT and gated
shares, IR drop, DRC and LVS as the sign-off command checks them, scan
shift through every chain, the four-state check, the 34 planted assertion
faults, the boundary arcs, the LEF held equal to the 1.0 abstract, the
spare mix of the control registers with the spare check at its 20 um bar,
the metal-only flow pointed at the 1.4 base with its bad-input cases, the
hand-off views and the integration notes (section 12.4).

Open or limited, as the records state:

- The power figures come from activity without cell delays, so glitch
  power is left out, and the merged adds of the lanes may add some in
  silicon (design review, DR-61); no run with delay-annotated activity was
  made.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of 30
  over all modules on the 1.4 RTL, below the bar of 26, as on release 1.2.
  Every survivor of both draws changes no port or is equivalent, and each
  has an RTL assertion with a planted fault or a proof (specification,
  section 18; `make proof-lane-sum`); the mutant check leaves assertions
  out, so they still count as survivors there.
- The start utilization is 48.8% in the core of release 1.0, which the
  abstract keeps, against the 52% at which that core was sized.
- A failed access whose transfer a register reset drops may or may not be
  captured (interface, section 8); the bench does not place a register
  reset inside a failed access.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 126
  windows; the standard draw passed on 1.4, and the three more draws of
  run R09 ran on 1.0 only. The static drop was analysed with the supplies
  fed at their M9 pins, not at bump positions.
- Releases 1.0 to 1.3 fail today's lock, whose testbench and model are
  newer than theirs (see Releases).

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the source, the flow through placement with its
checks, the equivalence of the stitched netlist with the RTL, the early
sign-off on the placed DEF and the floorplan check on a database with
planted faults, and ends with a count of passed and failed steps. In a
fresh clone with an empty HOME it gave 5 passed, 0 failed in 12 min 54 s
on commit 42449ae beside the release run R22, and in 14 min 5 s alone on
commit deec886.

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
for that change. Release 1.3 is rebuilt with `make signoff` from its own
commit, 25a3799. `make signoff` rebuilds everything, runs the sign-off command,
every own script and every bad-input case. `make picture` and `make
spare-picture` draw the pictures, `make power-trace` splits the power runs
by unit, clock-tree level and cell class, and `make boundary-arcs` sets the Liberty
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
| model/ | bit-exact reference model (locked) |
| tb/ | self-checking testbench (locked), open items (tb/pending) |
| constraints/ | SDC for the functional and scan-shift modes |
| eco/ | cone extraction, spare map and its generator, the stages of the metal-only change |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the views and the 1.0 abstract table |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configuration with the goals of release 1.4, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
