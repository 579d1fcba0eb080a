# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros, and is handed
to chip integration as a hard macro.

<img src="doc/images/routed.png" alt="Routed layout of release 1.5" width="480">

**Release 1.5 is the 1.4 design in the outline that 52% starting
utilization gives its netlist: 128.034 x 86.670 um, 11,097 um2, 6.0%
below the 11,804 um2 of releases 1.0 to 1.4.** The RTL and the function
are those of release 1.4. The macros stand in a new plan of four columns
(specification, section 13.2): History A flush north-west, the path table
above History B in the second column, the four coefficient stores in the
third, and the hop schedule flush south against the east edge, so that no
macro stands between the stores and their lanes. The pins keep the names,
edges, layers and order of release 1.4, at positions scaled with the
edges, and the LEF is held to the committed 1.5 pin table. Standard-cell
power at full load is 11.03 mW against 11.16 mW in release 1.4, with
setup at SS +30.9 ps and hold at FF +8.1 ps.
**Release 1.5 is commit e5dee5f.** From a clean checkout of that commit beside
the lock, `make signoff` gave SIGNOFF PASS for `matelasse` in both modes at
SS, TT and FF (29 checks), with the lock (limits, testbench, model)
passing, every own script passing and every bad-input case failing as it
must, and `signoff run signoff/matelasse.toml --release` passed (run R25,
which rebuilt the final DEF of the recorded sign-off run R24, md5
da3e2b63).
tb/pending is empty.

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15, R18, R22 and R25 did so from clean checkouts beside the
lock of their time, and each gave SIGNOFF PASS for every sign-off
configuration of its commit. Releases 1.0 to 1.4 were not rebuilt again
for release 1.5. Releases 1.0 to 1.4 share the outline and the abstract of
release 1.0; release 1.5 has an outline and an abstract of its own.

The lock of releases 1.4 and 1.5 holds the testbench and the reference
model beside the limits, and is the same for both. Every earlier commit
carries an older testbench and model (1.0 and 1.1 those of 1.0, 1.2 and
1.3 those of 1.2), and its limits equal the locked ones. The last column
of the next table gives the lock check of a clean checkout of each commit
against today's lock.

| Release | Commit | What it is | Sign-off with the lock of its time | Rebuild | Against today's lock |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09: SIGNOFF PASS, lock passed (2 of 2 items) | checkout 370db6d, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12: SIGNOFF PASS for both configurations, lock of `matelasse-eco` passed (1 of 1) | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) | LOCK FAIL, so SIGNOFF FAIL for both configurations |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15: SIGNOFF PASS, lock passed | checkout 1f78e19, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.3 | 25a3799 | ACCESS_ERROR and ERROR_ADDRESS in metal alone on the 1.2 base, with its spare cells | R17, release run R18: SIGNOFF PASS for both configurations, lock passed | checkout 25a3799, `make signoff` (builds 1.2 and the change) | LOCK FAIL, so SIGNOFF FAIL for both configurations |
| 1.4 | 42449ae | new base from RTL with the 1.3 function, power recovered, the spare mix of the control registers, abstract of 1.0 | R21, release run R22: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout 42449ae, `make signoff` | LOCK PASS (the lock has not changed since release 1.4) |
| 1.5 | e5dee5f | the 1.4 design in the outline of its netlist at 52%, new macro plan, pins, mesh and abstract | R24, release run R25: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout e5dee5f, `make signoff` | its own lock |

On 370db6d, 92b0e13, 1f78e19 and 25a3799 `signoff lock` gave the first
three of the following lines and `signoff run signoff/matelasse.toml
--only lock` the last two (run on release 1.4, with the same lock). On
92b0e13 and 25a3799 signoff/matelasse_eco.toml gave `FAIL lock 1 of 2
items passed`, with the same files line, and `SIGNOFF FAIL matelasse-eco
(not signed off)`.

    fail files: 2 of 3 locked files are missing or changed: model/matelasse_model.sv, tb/matelasse_tb.sv
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL
    FAIL  lock         2 of 3 items passed, 0 s
    SIGNOFF FAIL matelasse (not signed off): 0 passed; failed: lock; not run: design, bench, ...

The lock is part of every full sign-off run, so `make signoff` on any of
those four commits would now end in SIGNOFF FAIL and exit non-zero. With
the locked limits alone as the lock, as in their release runs, `signoff
lock` passes on all four, so an earlier release is signed off again
against that lock, not today's.On 42449ae (release 1.4) `signoff lock` gives `pass files: 0 of 3
locked files are missing or changed` and `LOCK PASS`.

## Targets and results

The 1.5 figures come from the recorded sign-off run R24 (commit d87496f),
which the release run R25 rebuilt from a clean checkout of commit
e5dee5f to the same final DEF (md5 da3e2b63) and figures. The 1.4
figures come from run R21, and those of earlier releases stand in the
README of their commits and in runs/. runs/signoff.csv holds the recorded
sign-off figures. Power is at TT over each bench run's window, with the
macros' power an estimate (typical-only, abstract macro views). Spare and
tie cells are counted apart from the function's cells.

| Target | Requirement | Release 1.5 (R24) | Release 1.4 (R21) |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) |
| Die area | <= 11,150 um2 (1.5 goal), <= 12,084 um2 (locked) | 11,097 um2 (128.034 x 86.670 um) | 11,804 um2 (132.084 x 89.370 um) |
| Start utilization | 52%, within 1% | 52.1% | 48.8% in the kept 1.0 core |
| Standard-cell power at full load | <= 11.38 mW (1.5) | 11.03 mW | 11.16 mW |
| Power of the command, `power_mw` | <= 59.49 mW (1.5 goal) | 59.11 mW | 59.27 mW |
| Partial-load power | <= 45% of full | 4.57 mW, 41.42% | 4.53 mW, 40.61% |
| Idle power | <= 15% of full | 0.56 mW, 5.03% | 0.55 mW, 4.93% |
| Setup, func, SS / TT / FF | >= 0, +10 ps at SS | +30.9 / +243.5 / +277.0 ps | +23.4 / +227.6 / +265.7 ps |
| Hold, func, SS / TT / FF | >= 0, +5 ps at FF | +20.2 / +14.7 / +8.1 ps | +30.5 / +18.7 / +10.7 ps |
| Setup, shift, SS / TT / FF | >= 0 | +4,464.3 / +4,639.5 / +4,734.2 ps | +4,466.2 / +4,641.4 / +4,735.2 ps |
| Hold, shift, SS / TT / FF | >= 0, +5 ps at FF | +20.2 / +14.7 / +8.1 ps | +30.5 / +18.7 / +10.7 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 7.9 ps | met; port skew 13.1 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 255.7 to 285.8 / 146.5 to 169.8 ps | 263.4 to 292.2 / 151.5 to 177.7 ps |
| Skew, clk_core, SS / FF | <= 80 ps, derated too | 30.1 / 23.3 ps (67.4 ps with derates at SS) | 28.8 / 26.2 ps (68.5 ps with derates at SS) |
| Clock-tree slew, worst at SS | reported | 64.3 ps | 88.3 ps |
| SLVT cells | <= 25% | 8.28% (8.04% with spares) | 10.47% (10.18% with spares) |
| Flip-flops behind clock gates | >= 85% | 98.61% (4,891 of 4,960; 96.68% with the 99 spare flip-flops) | 98.61% (4,891 of 4,960; 96.72% with the 97 spare flip-flops) |
| Static IR drop | <= 2% per rail | 1.26% worst rail (VSS; VDD 1.12%) | 1.48% worst rail (VDD) |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run | same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 |
| Bank swap | <= 16 cycles | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% |
| LEF abstract | equal to the pin table of its release | equal to the 1.5 pin table (224 signal pins) | equal to the 1.0 abstract |
| Synthesized cells | <= 96,000 (ceiling) | 22,254, of them 4,960 registers | 22,254, of them 4,960 registers |
| Placed cells of the function | about 48,000 (estimate) | 25,677; see below | 26,402 |
| Utilization, routed | | 60.3% with spares | 57.0% with spares |
| Wire length | | 129,985 um | 133,650 um |
| Boundary arcs, model against flat | within 0.5 ps | within 0.3 ps | within 0.3 ps |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

Hold at FF fell by 2.6 ps against release 1.4 and setup at SS rose by 7.5
ps, both within the 10 ps that would call for a diagnosis. The mesh of the
smaller die has denser straps (10.520 um a net on M9 against 10.8), and
the worst drop fell from 1.48% to 1.26%.

## Spare cells

<img src="doc/images/spares.png" alt="Release 1.5 layout with its spare clusters boxed" width="480">

The picture shows the 1.5 layout with its macros and its 40 spare
clusters boxed (`make spare-picture`). The clusters stand on a grid of 8
by 5 tiles of the core, 15.464 by 16.470 um (specification, section 13.3).
The seven clusters within 20 um of a control register (x2y1, x2y2, x3y1 to
x3y3, x4y1, x4y2) hold four flip-flops and a second AO21, AO22, OA21, NAND2
and NOR2, with a free-running leaf of `clk_core` within 6.61 um of each.
The next table gives the figures that scripts/spare_check.py measures on
each final DEF.

| Figure | Bar | Release 1.5 (R24) | Release 1.4 (R21) |
| --- | --- | --- | --- |
| Spare cells | | 628 (99 flip-flops, 529 gates) in 40 clusters | 619 (97 flip-flops, 522 gates) in 40 clusters |
| Tie cells | own to each cluster | 134, up to 16 inputs each | 132, up to 16 inputs each |
| Share of the function's placed cells | 1.5% to 3% | 2.45%, 2.97% with the tie cells | 2.34%, 2.84% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 17.87 um | 17.52 um |
| Control-register clusters with their mix and a free-running leaf within 10 um | every cluster within 20 um | 7, leaves at 0.67 to 6.61 um | 6, leaves at 1.00 to 4.45 um |
| Spares changed, floating inputs | none | none, none | none, none |

The share with the tie cells stands 0.03 points under its ceiling of 3%,
since the smaller outline puts a seventh cluster within reach of the
control registers and the function has 725 fewer placed cells than in
release 1.4. The spare flip-flops keep their clock, D, scan-in and
scan-enable tied low and stand on no chain and no clock tree. The flow of a
metal-only change (eco/, specification, section 13.4) maps a change onto
these spares; its test change of three control-register bits
(SCRATCH[20:18]) takes 22 spares of x3y2 and x4y1 (`make check-eco-map`).

## Power

The next table gives the three sign-off power runs at TT on the 1.5 layout
(run R24), with release 1.4 (run R21) in brackets. They load the same
tables and schedule; the full and partial runs also see the same 2,176
input samples and differ only in the enables. Standard-cell power is the
total less the macro power.

| Run | Enables | Window (ns) | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 25,380.8 to 41,040.8 | 59.11 mW (59.27) | 11.03 mW (11.16) | 48.08 mW | | at most 11.38 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 25,389.0 to 41,049.0 | 45.11 mW (45.06) | 4.57 mW (4.53) | 40.54 mW | 41.4% (40.6%) | 45% |
| Idle | no step active | 8,305.7 to 13,805.7 | 32.62 mW (32.61) | 0.56 mW (0.55) | 32.06 mW | 5.0% (4.9%) | 15% |

By unit, the four lanes fell from 9.14 to 9.01 mW at full load, and by
level of the tree the logic fell from 5.36 to 5.18 mW, as the shorter
wires of the smaller die carry less charge (129,985 um of wire against
133,650). The root of the tree rose from 0.32 to 0.34 mW and the
flip-flops from 3.70 to 3.77 mW (runs/R24-release-1.5-signoff.rst gives
both tables). Macro power did not move, since the bench makes the same
accesses.

## What is closed and what is open

Closed in release 1.5: the outline at 52% starting utilization of the 1.4
netlist with the die-area goal, the macro plan of four columns chosen from
four placed, routed and timed plans (run R23) after its review (design
review, DR-63 to DR-68), the pins at their scaled places with the LEF held
to the committed 1.5 pin table and its bad-input cases (a pin moved, a pin
on the wrong edge, two pins out of order), the floorplan check at 52%
within 1% with planted faults on both sides, the mesh and the spare grid
derived from the outline, the static drop, the power target with both
ratios, timing in both modes at SS, TT and FF with the port budgets and
the margins (+10 ps setup at SS, +5 ps hold at FF), insertion, skew and
derated skew, SLVT and gated shares, DRC and LVS as the sign-off command
checks them, scan shift through every chain, the four-state check, the
planted assertion faults, the boundary arcs, the spare mix and the spare
check at its 20 um bar, the metal-only flow pointed at the 1.5 base with
its bad-input cases, the hand-off views and the integration notes
(section 12.5).

Open or limited, as the records state:

- The power figures come from activity without cell delays, so glitch
  power is left out (design review, DR-61); no run with delay-annotated
  activity was made.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of 30 over all modules and 19 of 20 in control (run R24)
  on the RTL of releases 1.4 and 1.5, below the bar of 26. Every survivor
  of both draws changes no port or is equivalent, and each has an RTL
  assertion with a planted fault or a proof (specification, section 18;
  `make proof-lane-sum`); the mutant check leaves assertions out, so they
  still count as survivors there.
- The share of the spare and tie cells is 2.97%, 0.03 points under its
  ceiling, so a later base with fewer function cells or another
  control-register cluster would need a leaner mix.
- The test change of the metal-only flow takes one net from the output of
  a synthesized OR3 by its instance name, which holds only while the RTL
  and synthesis stay as they are; the spare map fails if it changes.
- A failed access whose transfer a register reset drops may or may not be
  captured (interface, section 8); the bench does not place a register
  reset inside a failed access.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers a part of the die's windows;
  the standard draw passed on 1.5. The static drop was analysed with the
  supplies fed at their M9 pins, not at bump positions.
- Releases 1.0 to 1.3 fail today's lock, whose testbench and model are
  newer than theirs (see Releases).

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the source, the flow through placement with its
checks, the equivalence of the stitched netlist with the RTL, the early
sign-off on the placed DEF and the floorplan check on databases with
planted faults, and ends with a count of passed and failed steps. In a
fresh clone with an empty HOME it gave 5 passed, 0 failed in 13 min 11 s
on commit d87496f beside the recorded sign-off run R24, and in 13 min 31 s
on the release commit e5dee5f beside the release run R25.

`make finish` builds the layout from RTL to GDS (about a minute on four
threads), `make views` its hand-off views, and checks the LEF against the
committed pin table of release 1.5 (flow/pins_1.5.txt) and against the
edges, layers and order of the pin plan (flow/abstract_1.0.txt, the table
of the 1.0 abstract). `make pin-table` writes the pin table again from the
pin plan and the floorplan before its pins (flow/pin_table.py), and the
floorplan stops while the table's die differs from the one it derives.
`make check-base` holds the final DEF to the md5 in the Makefile's
BASE_DEF_MD5, the base of the next metal-only change. For such a change,
`make eco-cones ECO_NETLIST=NETLIST` extracts the new and changed
registers of its synthesized RTL (eco/patch_cells.py --report), and `make
eco-map` maps its logic onto the spares of the final DEF (eco/spare_map.py,
with the logic and cone report named by ECO_LOGIC and ECO_MAP_CONES). By
default it maps the test change of three control-register bits in
tests/cases, which `make check-eco-map` requires to map cleanly. The stages
that wire the map on the routed base (eco/connect.tcl, eco/route.tcl with
eco/splice.py, eco/finish.tcl) stay for that change. Release 1.3 is rebuilt
with `make signoff` from its own commit, 25a3799. `make signoff` rebuilds
everything, runs the sign-off command, every own script and every
bad-input case. `make picture` and `make spare-picture` draw the pictures,
`make power-trace` splits the power runs by unit, clock-tree level and
cell class, and `make boundary-arcs` sets the Liberty models beside flat
timing.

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
| flow/ | layout scripts, one per stage, the views, the pin plan (the 1.0 abstract table), the 1.5 pin table and its generator |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configuration with the goals of release 1.5, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
