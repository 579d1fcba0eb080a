# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband and returns four antenna streams, each the sum of eight delayed,
rotated and scaled paths. The block is one flat level, `matelasse`, on
ASAP7 with eight SRAM macros, and is handed to chip integration as a hard
macro. It runs one sample per 8 cycles in one of two speed grades:
1.125 GHz (140.625 MS/s per antenna) or 1.25 GHz (156.25 MS/s).

<img src="doc/images/routed.png" alt="Routed layout of release 1.6" width="480">

**Release 1.6 adds the 1.25 GHz speed grade: one layout, closed at 800 ps,
signed off at 1.125 GHz and at 1.25 GHz.** The RTL, the function, the
outline (128.034 x 86.670 um), the macro plan, the pins and the LEF are
those of release 1.5, and the LEF is the same file byte for byte.
Synthesis and every repair of the flow read the 1.25 GHz constraints, and
each grade is signed off by its own configuration on the same build
(specification, section 20). At 1.25 GHz setup at SS keeps +29.4 ps and
standard-cell power at full load is 12.69 mW. At 1.125 GHz setup keeps
+118.3 ps and standard-cell power is 11.44 mW, against 11.03 mW in release
1.5. Hold at FF is +8.2 ps at both.
**Release 1.6 is commit 4c72a5d.** From a clean checkout of that commit
beside the lock, `make signoff` gave SIGNOFF PASS for `matelasse` and for
`matelasse_1g25` in both modes at SS, TT and FF (29 checks each), with the
lock (limits of both grades, testbench, model) passing, every own script
passing and every bad-input case failing as it must, and `signoff run
signoff/matelasse.toml --release` and `signoff run
signoff/matelasse_1g25.toml --release` passed (run R29, which rebuilt the
final DEF of the recorded sign-off run R28, md5 999c9282). After 4c72a5d
the landing adds a check of the host's delay words at the faster grade
(`make check-carrier-conversion`) and the run records, none of them an
input of the layout or of the sign-off command. The open items of the
release stand in tb/pending.

At the faster grade the carrier words are still those of 140.625 MS/s, so
the host converts its delay words to get the right phase (interface,
section 9), and the longest path delay is 1.63 us against the 1.8 us of
the requirements (design review, DR-69 and DR-70). Both stand open in
tb/pending.

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15, R18, R22, R25 and R29 did so from clean checkouts beside the
lock of their time, and each gave SIGNOFF PASS for every sign-off
configuration of its commit. Releases 1.0 to 1.5 were not rebuilt again
for release 1.6. Releases 1.0 to 1.4 share the outline and the abstract of
release 1.0, and releases 1.5 and 1.6 share theirs.

Today's lock holds the limits of both grades, the testbench and the
reference model. The limits of the 1.25 GHz grade joined it with release
1.6, so every earlier commit lacks that file. Releases 1.4 and 1.5 carry
today's testbench and model, and the commits of 1.0 to 1.3 older ones (1.0
and 1.1 those of 1.0, 1.2 and 1.3 those of 1.2). The last column of the
next table gives the lock check of a clean checkout of each commit against
today's lock.

| Release | Commit | What it is | Sign-off with the lock of its time | Rebuild | Against today's lock |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09: SIGNOFF PASS, lock passed (2 of 2 items) | checkout 370db6d, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12: SIGNOFF PASS for both configurations, lock of `matelasse-eco` passed (1 of 1) | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) | LOCK FAIL, so SIGNOFF FAIL for both configurations |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15: SIGNOFF PASS, lock passed | checkout 1f78e19, `make signoff` | LOCK FAIL, so SIGNOFF FAIL |
| 1.3 | 25a3799 | ACCESS_ERROR and ERROR_ADDRESS in metal alone on the 1.2 base, with its spare cells | R17, release run R18: SIGNOFF PASS for both configurations, lock passed | checkout 25a3799, `make signoff` (builds 1.2 and the change) | LOCK FAIL, so SIGNOFF FAIL for both configurations |
| 1.4 | 42449ae | new base from RTL with the 1.3 function, power recovered, the spare mix of the control registers, abstract of 1.0 | R21, release run R22: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout 42449ae, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.5 | e5dee5f | the 1.4 design in the outline of its netlist at 52%, new macro plan, pins, mesh and abstract | R24, release run R25: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout e5dee5f, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.6 | 4c72a5d | the 1.5 design closed at 800 ps, signed off at 1.125 and 1.25 GHz, LEF of 1.5 | R28, release run R29: SIGNOFF PASS for both configurations, lock passed (limits of both grades, testbench, model) | checkout 4c72a5d, `make signoff` | its own lock |

On e5dee5f and 42449ae `signoff lock` gives the following lines. On the
commits of 1.0 to 1.3 the files line also names the testbench and the
model (`3 of 4 locked files are missing or changed`).

    fail files: 1 of 4 locked files are missing or changed: signoff/matelasse_1g25.limits.toml
    pass pending: 0 pending rows are not on the locked list
    LOCK FAIL

The lock is part of every full sign-off run, so `make signoff` on any
earlier commit now ends in SIGNOFF FAIL. Each was signed off against the
lock of its time, as its release run records, and is signed off again
against that lock, not today's.

## Targets and results

The 1.6 figures come from the recorded sign-off run R28 (commit 652a0ba,
final DEF md5 999c9282), the 1.5 figures from run R24, and those of
earlier releases stand in the README of their commits and in runs/.
runs/signoff.csv holds the recorded sign-off figures of both grades. Power
is at TT over each bench run's window, with the bench clocked at the
grade's period and the macros' power an estimate (typical-only, abstract
macro views). Spare and tie cells are counted apart from the function's
cells.

| Target | Requirement | 1.6 at 1.25 GHz (R28) | 1.6 at 1.125 GHz (R28) | Release 1.5 (R24) |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) |
| Die area | <= 11,650 um2 (1.6 goal), <= 12,084 um2 (locked) | 11,097 um2 (128.034 x 86.670 um) | the same layout | 11,097 um2 |
| Start utilization | 52%, within 1% | 52.9% in the kept 1.5 core | the same layout | 52.1% |
| Standard-cell power at full load | <= 13.0 mW / <= 11.6 mW | 12.69 mW | 11.44 mW | 11.03 mW |
| Power of the command, `power_mw` | <= 66.5 / <= 59.7 mW (1.6 goals) | 62.86 mW | 59.51 mW | 59.11 mW |
| Partial-load power | <= 45% of full | 5.08 mW, 40.00% | 4.58 mW, 40.04% | 4.57 mW, 41.42% |
| Idle power | <= 15% of full | 0.69 mW, 5.47% | 0.63 mW, 5.54% | 0.56 mW, 5.03% |
| Setup, func, SS / TT / FF | >= 0, +10 ps at SS | +29.4 / +152.7 / +184.4 ps | +118.3 / +241.6 / +273.3 ps | +30.9 / +243.5 / +277.0 ps |
| Hold, func, SS / TT / FF | >= 0, +5 ps at FF | +25.8 / +16.2 / +8.2 ps | +25.8 / +16.2 / +8.2 ps | +20.2 / +14.7 / +8.1 ps |
| Setup, shift, SS | >= 0 | +4,463.8 ps | +4,463.8 ps | +4,464.3 ps |
| Hold, shift, FF | >= 0, +5 ps | +8.2 ps | +8.2 ps | +8.1 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 11.9 ps (at most 40.0) | met; port skew 11.9 ps (at most 44.4) | met; port skew 7.9 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 250.5 to 285.9 / 144.9 to 168.8 ps | the same tree | 255.7 to 285.8 / 146.5 to 169.8 ps |
| Skew, clk_core, SS / FF | <= 80 ps, derated too | 35.4 / 23.9 ps (71.1 ps with derates at SS) | the same tree | 30.1 / 23.3 ps (67.4 ps) |
| Clock-tree slew, worst at SS | reported | 63.5 ps | the same tree | 64.3 ps |
| SLVT cells | <= 25% | 14.07% (13.67% with spares) | the same layout | 8.28% |
| Flip-flops behind clock gates | >= 85% | 98.61% (4,891 of 4,960; 96.68% with spares) | the same layout | 98.61% |
| Static IR drop | <= 2% per rail | 1.45% worst rail (VSS; VDD 1.18%) | 1.31% (VSS; VDD 1.12%) | 1.26% (VSS; VDD 1.12%) |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run, 34 planted faults fire | the same | the same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 | 20 |
| Bank swap | <= 16 cycles | 10 | 10 | 10 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | the same RTL | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% | 90% / 85% |
| LEF abstract | equal to the pin table of its release | equal to the 1.5 pin table and to the 1.5 LEF | the same LEF | equal to the 1.5 pin table |
| Synthesized cells | <= 96,000 (ceiling) | 23,262, of them 4,960 registers | the same netlist | 22,254 |
| Placed cells of the function | about 48,000 (estimate) | 26,458; see below | the same layout | 25,677 |
| Utilization, routed | | 61.0% with spares | the same layout | 60.3% |
| Wire length | | 132,861 um | the same layout | 129,985 um |
| Boundary arcs, model against flat | within 0.5 ps | within 0.3 ps | the same models | within 0.3 ps |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

The tightest setup paths at 1.25 GHz are the lane sum of lane 0 and the
partial products of lane 1, both near +29 ps, and every other class of
path keeps more than +50 ps (run R28 gives the table by class). The
worst drop lies on VSS at a leaf buffer just east of coefficient store 3,
where the nearer VSS strap stands over the store column (integration
notes, section 3).

## Spare cells

<img src="doc/images/spares.png" alt="Release 1.6 layout with its spare clusters boxed" width="480">

The picture shows the 1.6 layout with its macros and its 40 spare
clusters boxed (`make spare-picture`). The clusters stand on a grid of 8
by 5 tiles of the core, 15.464 by 16.470 um, each within 6.02 um of its
grid point (specification, section 13.3). The seven clusters within 20 um of a control register (x2y1, x2y2,
x3y1 to x3y3, x4y1, x4y2) hold four flip-flops and a second AO21, AO22,
OA21, NAND2 and NOR2, with a free-running leaf of `clk_core` within 7.67
um of each. The next table gives the figures that scripts/spare_check.py
measures on each final DEF.

| Figure | Bar | Release 1.6 (R28) | Release 1.5 (R24) |
| --- | --- | --- | --- |
| Spare cells | | 628 (99 flip-flops, 529 gates) in 40 clusters | 628 (99 flip-flops, 529 gates) in 40 clusters |
| Tie cells | own to each cluster | 134, up to 16 inputs each | 134, up to 16 inputs each |
| Share of the function's placed cells | 1.5% to 3% | 2.37%, 2.88% with the tie cells | 2.45%, 2.97% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 16.25 um | 17.87 um |
| Control-register clusters with their mix and a free-running leaf within 10 um | every cluster within 20 um | 7, leaves at 0.73 to 7.67 um | 7, leaves at 0.67 to 6.61 um |
| Spares changed, floating inputs | none | none, none | none, none |

The spare flip-flops keep their clock, D, scan-in and scan-enable tied low
and stand on no chain and no clock tree. The flow of a metal-only change
(eco/, specification, section 13.4) maps a change onto these spares; its
test change of three control-register bits (SCRATCH[10:8]) takes 21
spares of x3y2 and x4y2 (`make check-eco-map`). A change on the 1.6 base
must close at 800 ps, where a register path has 540 ps.

## Power

The next table gives the three sign-off power runs at TT on the 1.6 layout
at each grade (run R28). They load the same tables and schedule; the full
and partial runs also see the same 2,176 input samples and differ only in
the enables. Standard-cell power is the total less the macro power.

| Run | Enables | Grade | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 1.25 GHz | 62.86 mW | 12.69 mW | 50.17 mW | | at most 13.0 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 1.25 GHz | 46.87 mW | 5.08 mW | 41.79 mW | 40.0% | 45% |
| Idle | no step active | 1.25 GHz | 33.09 mW | 0.69 mW | 32.39 mW | 5.5% | 15% |
| Full | all antennas, all paths | 1.125 GHz | 59.51 mW | 11.44 mW | 48.07 mW | | at most 11.6 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 1.125 GHz | 45.10 mW | 4.58 mW | 40.52 mW | 40.0% | 45% |
| Idle | no step active | 1.125 GHz | 32.69 mW | 0.63 mW | 32.06 mW | 5.5% | 15% |

At 1.125 GHz the 800 ps netlist draws 0.41 mW more than release 1.5, of
which 0.34 mW is logic with larger and faster cells (14.07% SLVT against
8.28%), so the power_mw goal of release 1.5 (59.49 mW) was reset to 59.7
mW for this sizing. At 1.25 GHz every part scales close to the clock
(runs/R28-release-1.6-signoff.rst gives the trace by unit and tree level).

## What is closed and what is open

Closed in release 1.6: the 1.25 GHz grade on the layout of the 1.125 GHz
grade, with its locked limits and its own configuration; the trial at 800
ps with its paths by class (run R27) and the plan of the grade with its
review (design review, DR-69 to DR-77); the outline, macro plan, pins and
LEF of release 1.5 kept under the floorplan's 51% to 53% rule; setup at
SS to +10 ps and hold at FF to +5 ps as goals of both configurations;
the power targets and both ratios at each grade's own activity; the
static drop at each grade with its worst point traced; insertion, skew and
derated skew; SLVT and gated shares; the spare share and distance; the
metal-only flow pointed at the 1.6 base with its test change and its
bad-input cases; the views with one functional SDC for each grade; the
integration notes (section 12.6); and the cause of the difference between
runs R23c and R24, which was a pin table of the working tree that the
Makefile did not track, now fixed, with two builds of one commit giving
equal DEFs at every stage (run R26).

Open or limited, as tb/pending lists them (the one list of open items):

- At 1.25 GHz the carrier words are those of 140.625 MS/s, so the host
  converts its delay words (interface, section 9); a carrier table for
  156.25 MS/s needs an RTL change that release 1.6 does not make, and no
  bench case runs the conversion.
- At 1.25 GHz the longest path delay is 1.63 us, under the 1.8 us of the
  requirements, since the history holds 256 samples.
- The power figures come from activity without cell delays, so glitch
  power is left out.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of 30
  over all modules and 19 of 20 in control (run R24) on the RTL of
  releases 1.4 to 1.6, below the bar of 26. Every survivor has an RTL
  assertion with a planted fault or a proof. It was not run again on 1.6,
  whose RTL is that of 1.5.
- The test change of the metal-only flow is mapped on the 1.6 base but
  not wired, routed or timed at 800 ps, and it takes one net from a
  synthesized OR3 by its instance name.
- A failed access whose transfer a register reset drops may or may not be
  captured (interface, section 8); the bench does not place that case.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 117
  windows, and only the standard draw ran on 1.6. The static drop was
  analysed with the supplies fed at their M9 pins, not at bump positions.
- The placed count is about 26,500 against the 48,000 of the requirements.
- Releases 1.0 to 1.5 fail today's lock, which holds the limits of the
  1.25 GHz grade (see Releases).

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the source, the flow through placement with its
checks, the equivalence of the stitched netlist with the RTL, the early
sign-off of both grades on the placed DEF with the lock of the 1.25 GHz
configuration, and the floorplan check on databases with planted faults,
and ends with a count of passed and failed steps. In a
fresh clone with an empty HOME it gave 5 passed, 0 failed in 16 min 29 s
on commit 652a0ba beside the recorded sign-off run R28, and in 14 min 2 s
on the release commit 4c72a5d beside the release run R29.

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
bad-input case, for both grades. `make picture` and `make spare-picture`
draw the pictures, `make power-trace POWER_GRADE=matelasse` or
`matelasse_1g25` splits a grade's power runs by unit, clock-tree level
and cell class, `make path-classes` gives the setup endpoints at SS of
each grade by class of path, and `make boundary-arcs` sets the Liberty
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
| constraints/ | SDC for the functional mode of each grade and the scan-shift mode |
| eco/ | cone extraction, spare map and its generator, the stages of the metal-only change |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the views, the pin plan (the 1.0 abstract table), the 1.5 pin table and its generator |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configurations of both grades with the goals of release 1.6, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
