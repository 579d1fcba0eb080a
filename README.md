# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband and returns four antenna streams, each the sum of eight delayed,
rotated and scaled paths. The block is one flat level, `matelasse`, on
ASAP7 with eight SRAM macros, and is handed to chip integration as a hard
macro. It runs one sample per 8 cycles in one of two speed grades:
1.125 GHz (140.625 MS/s per antenna) or 1.25 GHz (156.25 MS/s).

<img src="doc/images/routed.png" alt="Routed layout of release 1.7" width="480">

**Release 1.7 adds the carrier table of 156.25 MS/s, so that one host
program sets the right phase on every channel at both speed grades.** The
TABLE bit of a new register, CARRIER at 0x010, selects the carrier words
of 140.625 MS/s (its reset value, as in every earlier release) or of
156.25 MS/s, and each bank fill takes it with its entry (specification,
sections 5.1, 7.2 and 21; interface, sections 4 and 9). At either grade the
host writes every antenna's delay words in samples of the grade's rate, so
one geometry snapshot serves the hops of every channel. The ports, the
cycle counts (latency 20, swap 10, 8 cycles and 32 taps per sample) and
every other register are those of release 1.6. The 1.7 netlist starts at
53.1% in the 1.5 core, outside the band in which the outline is kept, so
the core is sized at 52% again: the die is 129.222 x 87.480 um (11,304
um2), with a new pin table and a new LEF abstract. Release 1.7 is a new
base from RTL, closed at 800 ps and signed off by both configurations on
one build. In the recorded sign-off run R31 (commit 3341286, final DEF md5
c7b4eef1), `signoff run` gave SIGNOFF PASS for `matelasse` and for
`matelasse_1g25` (28 checks each, lock included), every own script passed
and every bad-input case failed as it must. At 1.25 GHz setup at SS keeps
+19.2 ps and standard-cell power at full load is 12.62 mW; at 1.125 GHz
setup keeps +108.1 ps and standard-cell power is 11.38 mW. Hold at FF is
+7.0 ps at both.
**Release 1.7 is commit a92faba.** From a clean checkout of that commit
beside the lock, `make signoff` gave SIGNOFF PASS for both configurations
(29 checks each) with every own script, the test change and every bad-input
case, and `signoff run signoff/matelasse.toml --release` and `signoff run
signoff/matelasse_1g25.toml --release` passed (run R32, which rebuilt the
final DEF c7b4eef1 of run R31). After a92faba the landing adds only the
release run's record and these lines. The open items stand in tb/pending.

The longest path delay at the faster grade stays 1.63 us against the 1.8
us of the requirements, since the history holds 256 samples (design
review, DR-70), and the review draw of mutants stays at 25 of 30, since
none of its survivors changes an output (specification, section 18).

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15, R18, R22, R25, R29 and R32 did so from clean checkouts beside
the lock of their time, and each gave SIGNOFF PASS for every sign-off
configuration of its commit. Releases 1.0 to 1.6 were not rebuilt again
for release 1.7. Releases 1.0 to 1.4 share the outline and the abstract of
release 1.0, releases 1.5 and 1.6 share theirs, and release 1.7 has its own.

Today's lock holds the limits of both grades only. The testbench and the
reference model left it with release 1.7, whose function they now
describe, and so did the locked list of open items. The limits of the 1.25
GHz grade joined the lock with release 1.6, so every earlier commit lacks
that file. The last column of the next table gives `signoff lock` on a
clean checkout of each commit beside today's lock, as run for this
release.

| Release | Commit | What it is | Sign-off with the lock of its time | Rebuild | Against today's lock |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09: SIGNOFF PASS, lock passed (2 of 2 items) | checkout 370db6d, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12: SIGNOFF PASS for both configurations, lock of `matelasse-eco` passed (1 of 1) | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL for both configurations |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15: SIGNOFF PASS, lock passed | checkout 1f78e19, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.3 | 25a3799 | ACCESS_ERROR and ERROR_ADDRESS in metal alone on the 1.2 base, with its spare cells | R17, release run R18: SIGNOFF PASS for both configurations, lock passed | checkout 25a3799, `make signoff` (builds 1.2 and the change) | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL for both configurations |
| 1.4 | 42449ae | new base from RTL with the 1.3 function, power recovered, the spare mix of the control registers, abstract of 1.0 | R21, release run R22: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout 42449ae, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.5 | e5dee5f | the 1.4 design in the outline of its netlist at 52%, new macro plan, pins, mesh and abstract | R24, release run R25: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout e5dee5f, `make signoff` | LOCK FAIL (no 1.25 GHz limits), so SIGNOFF FAIL |
| 1.6 | 4c72a5d | the 1.5 design closed at 800 ps, signed off at 1.125 and 1.25 GHz, LEF of 1.5 | R28, release run R29: SIGNOFF PASS for both configurations, lock passed (limits of both grades, testbench, model) | checkout 4c72a5d, `make signoff` | LOCK PASS (the two limits files); not rebuilt for 1.7 |
| 1.7 | a92faba | carrier table of 156.25 MS/s selected by CARRIER, new base from RTL in the 52% outline of its netlist, new LEF | R31, release run R32: SIGNOFF PASS for both configurations, lock passed (limits of both grades) | checkout a92faba, `make signoff` | its own lock |

On the commits of releases 1.0 to 1.5 `signoff lock` gives the following
lines.

    fail files: 1 of 2 locked files are missing or changed: signoff/matelasse_1g25.limits.toml
    LOCK FAIL

The lock is part of every full sign-off run, so `make signoff` on those
commits now ends in SIGNOFF FAIL. Each was signed off against the lock of
its time, as its release run records, and is signed off again against that
lock, not today's.

## Targets and results

The 1.7 figures come from the recorded sign-off run R31 (commit 3341286,
final DEF md5 c7b4eef1), the 1.6 figures from run R28, and those of
earlier releases stand in the README of their commits and in runs/.
runs/signoff.csv holds the recorded sign-off figures of both grades. Power
is at TT over each bench run's window, with the bench clocked at the
grade's period and the macros' power an estimate (typical-only, abstract
macro views). Spare and tie cells are counted apart from the function's
cells.

| Target | Requirement | 1.7 at 1.25 GHz (R31) | 1.7 at 1.125 GHz (R31) | 1.6 at 1.25 GHz (R28) |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) |
| Die area | <= 11,650 um2 (goal), <= 12,084 um2 (locked) | 11,304 um2 (129.222 x 87.480 um) | the same layout | 11,097 um2 (128.034 x 86.670 um) |
| Start utilization | 52%, within 1% | 52.1% in the new core | the same layout | 52.9% in the kept 1.5 core |
| Standard-cell power at full load | <= 13.0 mW / <= 11.6 mW | 12.62 mW | 11.38 mW | 12.69 mW |
| Power of the command, `power_mw` | <= 66.5 / <= 59.7 mW (goals) | 62.80 mW | 59.46 mW | 62.86 mW |
| Partial-load power | <= 45% of full | 5.19 mW, 41.11% | 4.68 mW, 41.15% | 5.08 mW, 40.00% |
| Idle power | <= 15% of full | 0.73 mW, 5.79% | 0.67 mW, 5.87% | 0.69 mW, 5.47% |
| Setup, func, SS / TT / FF | >= 0, +10 ps at SS | +19.2 / +147.6 / +184.5 ps | +108.1 / +236.5 / +273.4 ps | +29.4 / +152.7 / +184.4 ps |
| Hold, func, SS / TT / FF | >= 0, +5 ps at FF | +25.4 / +15.1 / +7.0 ps | +25.4 / +15.1 / +7.0 ps | +25.8 / +16.2 / +8.2 ps |
| Setup, shift, SS | >= 0 | +4,481.5 ps | +4,481.5 ps | +4,463.8 ps |
| Hold, shift, FF | >= 0, +5 ps | +7.0 ps | +7.0 ps | +8.2 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 10.8 ps (at most 40.0) | met; port skew 10.8 ps (at most 44.4) | met; port skew 11.9 ps |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 247.5 to 281.0 / 142.6 to 164.6 ps | the same tree | 250.5 to 285.9 / 144.9 to 168.8 ps |
| Skew, clk_core, SS / FF | <= 80 ps, derated too | 33.5 / 22.0 ps (69.0 ps with derates at SS) | the same tree | 35.4 / 23.9 ps (71.1 ps) |
| Clock-tree slew, worst at SS | reported | 64.1 ps | the same tree | 63.5 ps |
| SLVT cells | <= 25% | 17.27% (16.79% with spares) | the same layout | 14.07% |
| Flip-flops behind clock gates | >= 85% | 98.59% (4,893 of 4,963; 96.66% with spares) | the same layout | 98.61% |
| Static IR drop | <= 2% per rail | 1.44% (VSS 1.437%, VDD 1.436%) | 1.29% (VSS 1.295%, VDD 1.294%) | 1.45% (VSS; VDD 1.18%) |
| Operands of disabled lanes and taps held still | held | RTL assertions pass in every bench run, 34 planted faults fire | the same | the same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 | 20 |
| Bank swap | <= 16 cycles | 10 | 10 | 10 |
| Carrier phase at 1.25 GHz, 48 channels on one snapshot | phase of each tap's delay | worst 0.00010 turn (case limit 0.0005) | table 0 as in 1.6 | off by up to 0.4998 turn (run R30) |
| Coverage, lines / branches | >= 90% | 99.78% / 99.21%, both values of TABLE | the same RTL | 99.8% / 99.2% |
| Mutants, all / control | >= 85% / >= 70% | 90% / 85% | 90% / 85% | 90% / 85% |
| LEF abstract | equal to the pin table of its release | equal to the 1.7 pin table | the same LEF | equal to the 1.5 pin table |
| Synthesized cells | <= 96,000 (ceiling) | 23,379, of them 4,963 registers | the same netlist | 23,262 |
| Placed cells of the function | about 48,000 (estimate) | 26,587; see below | the same layout | 26,458 |
| Utilization, routed | | 60.0% with spares | the same layout | 61.0% |
| Wire length | | 135,384 um | the same layout | 132,861 um |
| Boundary arcs, model against flat | within 0.5 ps | within 0.3 ps | the same models | within 0.3 ps |

The placed count lies far below the requirements' estimate of about
48,000. Four lanes and eight macros are kept, since five lanes would need
eleven macros and still fall about 16,500 cells short (specification,
section 19). The count never includes the spare and tie cells.

The tightest setup paths at 1.25 GHz are the partial products of lanes 1
and 0, from their coefficient and sample operands, at +19.2 to +25.3 ps, and every
class of path but the lanes and the CORDIC keeps more than +50 ps (run R31
gives the table by class). The carrier lookup into the engine keeps +87.2
ps (run R30). The worst drop lies on VSS at a leaf buffer east of the
store column and on VDD at a cell beside coefficient store 1 (integration
notes, section 3).

## Spare cells

<img src="doc/images/spares.png" alt="Release 1.7 layout with its spare clusters boxed" width="480">

The picture shows the 1.7 layout with its macros and its 40 spare
clusters boxed (`make spare-picture`). The clusters stand on a grid of 8
by 5 tiles of the core, 15.613 by 16.632 um, each within 5.33 um of its
grid point (specification, section 13.3). The seven clusters within 20 um
of a control register (x2y1 to x2y3, x3y1 to x3y3, x4y2) hold four
flip-flops and a second AO21, AO22, OA21, NAND2 and NOR2, with a
free-running leaf of `clk_core` within 1.57 um of each. The next table
gives the figures that scripts/spare_check.py measures on each final DEF.

| Figure | Bar | Release 1.7 (R31) | Release 1.6 (R28) |
| --- | --- | --- | --- |
| Spare cells | | 628 (99 flip-flops, 529 gates) in 40 clusters | 628 (99 flip-flops, 529 gates) in 40 clusters |
| Tie cells | own to each cluster | 134, up to 16 inputs each | 134, up to 16 inputs each |
| Share of the function's placed cells | 1.5% to 3% | 2.36%, 2.87% with the tie cells | 2.37%, 2.88% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 16.60 um | 16.25 um |
| Control-register clusters with their mix and a free-running leaf within 10 um | every cluster within 20 um | 7, leaves at 0.22 to 1.57 um | 7, leaves at 0.73 to 7.67 um |
| Spares changed, floating inputs | none | none, none | none, none |

The spare flip-flops keep their clock, D, scan-in and scan-enable tied low
and stand on no chain and no clock tree. The flow of a metal-only change
(eco/, specification, section 13.4) maps a change onto these spares and
carries it onto the routed base. Its test change of three control-register
bits (SCRATCH[13:11] at 0x007) takes 23 spares of x3y1 and x3y2, and `make
eco-test-change` wires it, routes its 48 nets on M5 and below with no
violation, and times the changed layout with the sign-off command's slack
check at 800 ps: the block keeps +19.2 ps of setup at SS and +6.9 ps of
hold at FF, and the change's own endpoints +146.2 ps and +17.6 ps (run
R31). With the change in place 39 clusters stay complete and no cell lies
beyond 20 um of one (17.28 um). The logic names the base only by pins of
registers that synthesis keeps, and `make check-eco-names` finds every
name in two new syntheses of the same RTL.

## Power

The next table gives the three sign-off power runs at TT on the 1.7 layout
at each grade (run R31). They load the same tables and schedule; the full
and partial runs also see the same 2,176 input samples and differ only in
the enables. Standard-cell power is the total less the macro power.

| Run | Enables | Grade | Total | Standard cells | Macros (estimate) | Ratio to full | Limit |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Full | all antennas, all paths | 1.25 GHz | 62.80 mW | 12.62 mW | 50.18 mW | | at most 13.0 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 1.25 GHz | 46.99 mW | 5.19 mW | 41.80 mW | 41.1% | 45% |
| Idle | no step active | 1.25 GHz | 33.13 mW | 0.73 mW | 32.39 mW | 5.8% | 15% |
| Full | all antennas, all paths | 1.125 GHz | 59.46 mW | 11.38 mW | 48.08 mW | | at most 11.6 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | 1.125 GHz | 45.21 mW | 4.68 mW | 40.53 mW | 41.1% | 45% |
| Idle | no step active | 1.125 GHz | 32.73 mW | 0.67 mW | 32.06 mW | 5.9% | 15% |

Against release 1.6 standard-cell power at full load fell by 0.06 to 0.07
mW at each grade, while partial load rose by 0.10 to 0.11 mW and idle by
0.04 mW. The trace by unit and
tree level is in runs/R31-release-1.7-signoff.rst.

## What is closed and what is open

Closed in release 1.7: the carrier table of 156.25 MS/s in the RTL,
selected by TABLE of CARRIER with its reset value that of every earlier
release, its timing against fills and swaps, and the host's programming at
both grades (specification, sections 5.1, 7.2 and 21; interface, sections
4, 8 and 9); the plan with its review (design review, DR-78 to DR-84) and
DR-69, whose case of 48 channels on one snapshot at 800 ps passes on the
1.7 RTL and was recorded failing on the 1.6 RTL (run R30); bench cases of
the field during fills, at the swap edges and back to its reset value,
and of the failed access that a register reset drops; the ports and cycle
counts of release 1.6, shown by the port comparison (run R30) and the
bench goals; coverage at least that of release 1.6 with both values of
TABLE; the new base from RTL in the 52% outline of its netlist, with its
pin table and abstract; setup at SS to +10 ps and hold at FF to +5 ps at
both grades, the power targets and both ratios at each grade's activity,
insertion, skew, SLVT and gated shares, the static drop and the port
budgets; and the metal-only flow at the 1.7 base, whose test change is
wired, routed and timed at 800 ps and takes its nets by names that hold
through a new synthesis.

Open or limited, as tb/pending lists them (the one list of open items):

- At 1.25 GHz the longest path delay is 1.63 us, under the 1.8 us of the
  requirements, since the history holds 256 samples.
- The power figures come from activity without cell delays, so glitch
  power is left out.
- The review draw of mutants (seed 3, outside sign-off) catches 25 of 30
  over all modules and 18 of 20 in control on the 1.7 RTL and bench,
  below the bar of 26. Each of its five survivors over all modules was
  worked through by hand and found to change no output in the cases
  traced (specification, section 18). That is not a proof that no test can
  catch them, and the item stays open. The sign-off draw, at 27 of 30 and
  17 of 20, meets the bar.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's 117
  windows, and only the standard draw ran on 1.7. The static drop was
  analysed with the supplies fed at their M9 pins, not at bump positions.
- The placed count is about 26,600 against the 48,000 of the requirements.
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
and ends with a count of passed and failed steps. In a fresh clone with an
empty HOME it gave 5 passed, 0 failed in 15 min 22 s on the release commit
a92faba after the release run R32, and 19 min 17 s on b2503f6 beside the own
checks of the recorded run R31, before its two early runs were put side by
side.

`make finish` builds the layout from RTL to GDS (about two minutes on four
threads), `make views` its hand-off views, and checks the LEF against the
committed pin table of release 1.7 (flow/pins_1.7.txt) and against the
edges, layers and order of the pin plan (flow/abstract_1.0.txt, the table
of the 1.0 abstract). `make pin-table` writes the pin table again from the
pin plan and the floorplan before its pins (flow/pin_table.py), and the
floorplan stops while the table's die differs from the one it derives.
`make check-base` holds the final DEF to the md5 in the Makefile's
BASE_DEF_MD5, the base of the next metal-only change. For such a change,
`make eco-cones ECO_NETLIST=NETLIST` extracts the new and changed
registers of its synthesized RTL (eco/patch_cells.py --report), and `make
eco-map` maps its logic onto the spares of the final DEF (eco/spare_map.py,
with the logic and cone report named by ECO_LOGIC and ECO_MAP_CONES).
`make eco-connect`, `eco-route` and `eco-finish` carry the map onto the
routed base (eco/connect.tcl, eco/route.tcl with eco/splice.py,
eco/finish.tcl) in build/eco, and `make eco-timing` times the changed
layout at 800 ps. By default these take the test change of three
control-register bits in tests/cases, which `make eco-test-change` runs
from map to timing, with `make check-eco-names` holding its names to two
new syntheses. Release 1.3 is rebuilt with `make signoff` from its own
commit, 25a3799. `make signoff` rebuilds everything, runs the sign-off
command, every own script, the test change and every bad-input case, for
both grades. `make picture` and `make spare-picture` draw the pictures,
`make power-trace POWER_GRADE=matelasse` or `matelasse_1g25` splits a
grade's power runs by unit, clock-tree level and cell class, `make
path-classes` gives the setup endpoints at SS of each grade by class of
path, and `make boundary-arcs` sets the Liberty models beside flat timing.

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
| constraints/ | SDC for the functional mode of each grade and the scan-shift mode |
| eco/ | cone extraction, spare map and its generator, the stages of the metal-only change |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, the views, the pin plan (the 1.0 abstract table), the 1.7 pin table and its generator |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configurations of both grades with the goals of release 1.7, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
