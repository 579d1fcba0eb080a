# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband and returns four antenna streams, each the sum of eight delayed,
rotated and scaled paths. The block is one flat level, `matelasse`, on
ASAP7 with eight SRAM macros, and is handed to chip integration as a hard
macro. It runs one sample per 8 cycles in one of two speed grades:
1.125 GHz (140.625 MS/s per antenna) or 1.25 GHz (156.25 MS/s). A
derivative, `matelasse_h512`, holds 512 samples of history in ten macros
for path delays up to 3.27 us at the faster grade.

<img src="doc/images/routed.png" alt="Routed layout of the base, release 1.7 and 1.8" width="480">

**Release 1.8 adds the deep-history derivative `matelasse_h512` and keeps the
base as released in 1.7.** The base's 256-sample history reaches 1.63 us at
156.25 MS/s, short of the 1.8 us of the requirements. The derivative holds
512 samples in each history copy, two fakeram7_256x32 a copy, and reaches
511 samples, 3.27 us at that rate (specification, section 22; interface,
section 10). Its delay words are 9.23 samples, and it keeps the base's
ports, register map, CARRIER and both carrier tables, latency 20, swap 10
and 8 cycles and 32 taps per sample. The history depth is a parameter of
the shared RTL, and the derivative's top sets 512 and gates the clocks of
its history and schedule macros. It has its own outline at 52% of its
netlist (die 138.186 x 93.690 um, 12,946.6 um2), its own pin table, LEF and
macro plan, and is signed off at 1.25 GHz. The base synthesizes to the
netlist of release 1.7 (md5 e971ab5d) and its final DEF is that of release
1.7 (md5 c7b4eef1), so its layout, abstract and sign-off are those of run
R31.

In the recorded sign-off run R34 (commit c402d61, final DEF md5 6d8cac74)
`signoff run signoff/matelasse_h512.toml` gave SIGNOFF PASS, and every own
script of the derivative passed. It keeps +22.3 ps of setup at SS and
+7.0 ps of hold at FF, draws 13.14 mW of standard-cell power and 67.67 mW
in all at full load, and its testbench drives and checks paths of 511
samples (bench_max_path_delay_ns 3270.4 ns).
**Release 1.8 is commit dad7d51.** From a clean checkout of that commit
beside the lock, `make signoff` gave SIGNOFF PASS for `matelasse`,
`matelasse_1g25` and `matelasse_h512` (29 checks each) with every own
script of both levels, the test change and every bad-input case (4,380 s),
and `signoff run ... --release` passed for all three configurations (run
R35, which rebuilt the final DEFs c7b4eef1 and 6d8cac74 and the base's
netlist e971ab5d). The release's landing, 243eea5, added to dad7d51 only
the release run's record and these lines. The open items stand in
tb/pending.

The RTL and layouts of release 1.8 stand. The documents give the edges of
STATUS at a swap, of SAMPLE_ERROR and LATE_STROBE, and of the fall of
`reg_ack` (interface, sections 3 and 4), a request dropped in the register
reset and START or STOP just after a strobe (sections 7 and 8),
SCHEDULE_LAST written near a swap and a step of length 0 (specification,
sections 7.1 and 6.2), and when a clock may stop (integration notes,
section 6). The clock-tree check judges the skew with the derates against
80 ps beside the skew at one derate, with a bad-input case of its own. Run
R36 (commit ca8e73a) rebuilt both levels with it: `make signoff` passed in
3,090 s with the final DEFs and the base's netlist unchanged, and the skew
with the derates at SS is 69.0 ps in the base and 78.2 ps in the
derivative.

## Releases

Each release is rebuilt from a checkout of its commit with `make signoff`,
which also runs the sign-off command and every own script. The release
runs R09, R12, R15, R18, R22, R25, R29, R32 and R35 did so from clean
checkouts beside the lock of their time, and each gave SIGNOFF PASS for
every sign-off configuration of its commit. Releases 1.0 to 1.7 were not
rebuilt again for release 1.8. Releases 1.0 to 1.4 share the outline and
the abstract of release 1.0, releases 1.5 and 1.6 share theirs, release
1.7 has its own, and release 1.8 keeps the 1.7 base and adds the
derivative with an outline and abstract of its own.

Today's lock holds the limits of the base's two grades and of the
derivative. The limits of the 1.25 GHz grade joined the lock with release
1.6 and those of the derivative with release 1.8, so every earlier commit
lacks one or both files. The last column of the next table gives `signoff
lock` on a clean checkout of each commit beside today's lock, as run for
this release.

| Release | Commit | What it is | Sign-off with the lock of its time | Rebuild | Against today's lock |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 370db6d | first layout, from RTL | R08, release run R09: SIGNOFF PASS, lock passed (2 of 2 items) | checkout 370db6d, `make signoff` | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL |
| 1.1 | 92b0e13 | SATURATED bits as an all-layer ECO on the routed 1.0 layout, abstract of 1.0 | R11, release run R12: SIGNOFF PASS for both configurations, lock of `matelasse-eco` passed (1 of 1) | checkout 92b0e13, `make signoff` (builds 1.0 and the ECO) | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL for both configurations |
| 1.2 | 1f78e19 | tape-out base from RTL with the 1.1 function and spare cells, abstract of 1.0 | R14, release run R15: SIGNOFF PASS, lock passed | checkout 1f78e19, `make signoff` | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL |
| 1.3 | 25a3799 | ACCESS_ERROR and ERROR_ADDRESS in metal alone on the 1.2 base, with its spare cells | R17, release run R18: SIGNOFF PASS for both configurations, lock passed | checkout 25a3799, `make signoff` (builds 1.2 and the change) | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL for both configurations |
| 1.4 | 42449ae | new base from RTL with the 1.3 function, power recovered, the spare mix of the control registers, abstract of 1.0 | R21, release run R22: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout 42449ae, `make signoff` | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL |
| 1.5 | e5dee5f | the 1.4 design in the outline of its netlist at 52%, new macro plan, pins, mesh and abstract | R24, release run R25: SIGNOFF PASS, lock passed (limits, testbench, model) | checkout e5dee5f, `make signoff` | LOCK FAIL (no 1.25 GHz or derivative limits), so SIGNOFF FAIL |
| 1.6 | 4c72a5d | the 1.5 design closed at 800 ps, signed off at 1.125 and 1.25 GHz, LEF of 1.5 | R28, release run R29: SIGNOFF PASS for both configurations, lock passed (limits of both grades, testbench, model) | checkout 4c72a5d, `make signoff` | LOCK FAIL (no derivative limits), so SIGNOFF FAIL for both configurations |
| 1.7 | a92faba | carrier table of 156.25 MS/s selected by CARRIER, new base from RTL in the 52% outline of its netlist, new LEF | R31, release run R32: SIGNOFF PASS for both configurations, lock passed (limits of both grades) | checkout a92faba, `make signoff` | LOCK FAIL (no derivative limits), so SIGNOFF FAIL for both configurations |
| 1.8 | dad7d51 | the 1.7 base unchanged, and the deep-history derivative `matelasse_h512` with its own outline, LEF and macro plan | R31 (base), R34 (derivative), release run R35: SIGNOFF PASS for all three configurations, lock passed (limits of all three) | checkout dad7d51, `make signoff` (builds both levels) | its own lock |

On the commits of releases 1.0 to 1.5 `signoff lock` gives the first pair of
lines below, and on those of releases 1.6 and 1.7 the second.

    fail files: 2 of 3 locked files are missing or changed: signoff/matelasse_1g25.limits.toml, signoff/matelasse_h512.limits.toml
    LOCK FAIL
    fail files: 1 of 3 locked files are missing or changed: signoff/matelasse_h512.limits.toml
    LOCK FAIL

The lock is part of every full sign-off run, so `make signoff` on those
commits now ends in SIGNOFF FAIL, although each still builds. Each was
signed off against the lock of its time, as its release run records, and
is signed off again against that lock, not today's.

## Targets and results

The derivative's figures come from the recorded sign-off run R34 (commit
c402d61, final DEF md5 6d8cac74) and the base's from run R31 (commit
3341286, final DEF md5 c7b4eef1), whose layout release 1.8 keeps; those
of earlier releases stand in the README of their commits and in runs/.
runs/signoff.csv holds the recorded sign-off figures of all three
configurations. Power is at TT over each bench run's window, with the
bench clocked at the grade's period and the macros' power an estimate
(typical-only, abstract macro views, plus the IR powers of the limits).
Spare and tie cells are counted apart from the function's cells.

| Target | Requirement | Derivative at 1.25 GHz (R34) | Base at 1.25 GHz (R31) | Base at 1.125 GHz (R31) |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) | SIGNOFF PASS (28 checks) |
| Die area | derivative: <= 12,947 um2 (goal of its outline); base: <= 11,650 um2 (goal), <= 12,084 um2 (locked) | 12,946.6 um2 (138.186 x 93.690 um) | 11,304 um2 (129.222 x 87.480 um) | the same layout |
| Start utilization | 52%, within 1% | 51.9% in its own core | 52.1% | the same layout |
| Standard-cell power at full load | <= 13.3 / 13.0 / 11.6 mW | 13.14 mW | 12.62 mW | 11.38 mW |
| Power of the command, `power_mw` | <= 70.0 / 66.5 / 59.7 mW (goals) | 67.67 mW | 62.80 mW | 59.46 mW |
| Partial-load power | <= 45% of full | 5.43 mW, 41.37% | 5.19 mW, 41.11% | 4.68 mW, 41.15% |
| Idle power | <= 15% of full | 0.68 mW, 5.15% | 0.73 mW, 5.79% | 0.67 mW, 5.87% |
| Setup, func, SS / TT / FF | >= 0, +10 ps at SS | +22.3 / +125.6 / +168.9 ps | +19.2 / +147.6 / +184.5 ps | +108.1 / +236.5 / +273.4 ps |
| Hold, func, SS / TT / FF | >= 0, +5 ps at FF | +24.8 / +15.5 / +7.0 ps | +25.4 / +15.1 / +7.0 ps | +25.4 / +15.1 / +7.0 ps |
| Setup, shift, SS | >= 0 | +4,495.6 ps | +4,481.5 ps | +4,481.5 ps |
| Hold, shift, FF | >= 0, +5 ps | +7.0 ps | +7.0 ps | +7.0 ps |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met; port skew 13.1 ps (at most 40.0) | met; port skew 10.8 ps (at most 40.0) | met; port skew 10.8 ps (at most 44.4) |
| Insertion delay, clk_core, SS / FF | <= 350 ps | 268.1 to 305.7 / 152.2 to 182.0 ps | 247.5 to 281.0 / 142.6 to 164.6 ps | the same tree |
| Skew, clk_core, SS / FF | <= 80 ps, at one derate and with the derates | 37.6 / 29.8 ps (78.2 ps with derates at SS) | 33.5 / 22.0 ps (69.0 ps with derates at SS) | the same tree |
| Clock-tree slew, worst at SS | reported | 69.5 ps | 64.1 ps | the same tree |
| SLVT cells | <= 25% | 11.35% (11.05% with spares) | 17.27% (16.79% with spares) | the same layout |
| Flip-flops behind clock gates | >= 85% | 98.63% (5,038 of 5,108; 96.77% with spares) | 98.59% (4,893 of 4,963; 96.66% with spares) | the same layout |
| Static IR drop | <= 2% per rail | 1.46% (VSS 1.460%, VDD 1.379%) | 1.44% (VSS 1.437%, VDD 1.436%) | 1.29% (VSS 1.295%, VDD 1.294%) |
| Operands of disabled lanes and taps, and of the disabled macro of a copy, held still | held | RTL assertions pass in every bench run; 39 planted faults fire, among them one of each macro assertion | RTL assertions pass in every bench run, 34 planted faults fire | the same |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | 8 / 32 | 8 / 32 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on each of the 32 taps | 20 on each of the 32 taps | 20 |
| Bank swap | <= 16 cycles | 10 | 10 | 10 |
| Longest path delay driven and checked | >= 1,800 ns (derivative, locked goal) | 3,270.4 ns (511 samples) | 255 samples, 1.63 us (open, see below) | 255 samples, 1.81 us |
| Carrier phase at 1.25 GHz, one snapshot | phase of each tap's delay | 8 hops at 282 to 511 samples: worst 0.00008 turn; 48 hops: 0.00010 turn | 48 hops: worst 0.00010 turn (case limit 0.0005) | table 0 |
| Coverage, lines / branches | >= 90% | 99.78% / 99.24% | 99.78% / 99.21% | the same RTL |
| Mutants, all / control | >= 85% / >= 70% | 90% / 90% | 90% / 85% | 90% / 85% |
| LEF abstract | equal to the pin table of its release | equal to flow/pins_h512.txt | equal to the 1.7 pin table | the same LEF |
| Synthesized cells | derivative <= 56,000, base <= 96,000 (ceilings) | 24,127, of them 5,108 registers | 23,379, of them 4,963 registers | the same netlist |
| Placed cells of the function | about 48,000 (estimate) | 27,968 | 26,587; see below | the same layout |
| Utilization, routed | | 59.3% with spares | 60.0% with spares | the same layout |
| Wire length | | 145,719 um | 135,384 um | the same layout |
| Boundary arcs, model against flat | within 0.5 ps | not run | within 0.3 ps | the same models |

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
notes, section 3). In the derivative the lanes' partial products are also
the tightest, at +22.3 ps, the history's read multiplexer makes no tight
path, and the skew with the derates keeps 1.8 ps to its limit (run R34).

## Spare cells

<img src="doc/images/spares.png" alt="The base's layout with its spare clusters boxed" width="480">
<img src="doc/images/spares_h512.png" alt="The derivative's layout with its ten macros and spare clusters boxed" width="480">

The first picture shows the base's layout (release 1.7, kept in 1.8) with
its macros and its 40 spare clusters boxed (`make spare-picture`), and the
second the derivative's, with its ten macros (`make h512-spare-picture`). The clusters stand on a grid of 8
by 5 tiles of the core, 15.613 by 16.632 um, each within 5.33 um of its
grid point (specification, section 13.3). The seven clusters within 20 um
of a control register (x2y1 to x2y3, x3y1 to x3y3, x4y2) hold four
flip-flops and a second AO21, AO22, OA21, NAND2 and NOR2, with a
free-running leaf of `clk_core` within 1.57 um of each. The next table
gives the figures that scripts/spare_check.py measures on each final DEF.

| Figure | Bar | Base, release 1.7 (R31) | Derivative (R34) |
| --- | --- | --- | --- |
| Spare cells | | 628 (99 flip-flops, 529 gates) in 40 clusters | 627 (98 flip-flops, 529 gates) in 40 clusters |
| Tie cells | own to each cluster | 134, up to 16 inputs each | 134, up to 16 inputs each |
| Share of the function's placed cells | 1.5% to 3% | 2.36%, 2.87% with the tie cells | 2.24%, 2.72% with the tie cells |
| Worst distance of a placed cell to a complete cluster | <= 20 um | 16.60 um | 17.71 um |
| Control-register clusters with their mix and a free-running leaf within 10 um | every cluster within 20 um | 7, leaves at 0.22 to 1.57 um | 5, nearest leaf within 6.40 um |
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

The next table gives the three sign-off power runs at TT on the base's
layout at each grade (run R31) and on the derivative's (run R34). They load the same tables and schedule; the full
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
| Full | all antennas, all paths | derivative, 1.25 GHz | 67.67 mW | 13.14 mW | 54.54 mW | | at most 13.3 mW |
| Partial | antennas 0 and 1, paths 0 to 3 | derivative, 1.25 GHz | 51.70 mW | 5.43 mW | 46.27 mW | 41.4% | 45% |
| Idle | no step active | derivative, 1.25 GHz | 37.97 mW | 0.68 mW | 37.29 mW | 5.2% | 15% |

The macro figures include the IR powers that the limits give each macro
(28 mW in the base, 36 mW with the derivative's ten macros). The
derivative gates the clock of each history macro and of the hop schedule,
so its macros' Liberty power is 18.54 mW against the base's 22.18 mW. The
traces by unit and tree level are in runs/R31-release-1.7-signoff.rst and
runs/R34-release-1.8-h512-signoff.rst.

## What is closed and what is open

Closed in release 1.8: the deep-history derivative `matelasse_h512`, with
the history depth a parameter of the shared RTL, two macros a copy with
registered pins and a registered read source, 9.23 delay words and the
phase shift of 33 (specification, section 22; interface, section 10); its
plan with its review (design review, DR-85 to DR-93); the base's ports,
register map and cycle counts, shown by the port comparison (`make
check-ports`) and the bench goals; the derivative's testbench, the base's
bench under a define, with cases at 255 to 511 samples, across the macro
boundary, through the wrap of both macros, at the saturation of the count
and at each reset and swap in mid-step, driving and checking 3,270.4 ns of
path delay; an assertion that holds the disabled macro of a copy still,
with planted faults; both mutant draws on the derivative at 27 of 30; its
own outline at 52% of its netlist with its own pin table, LEF, macro plan
and spares; every target of the derivative at 1.25 GHz; and the base as
released in 1.7, whose netlist equals that of 1.7 (md5 e971ab5d) and whose
final DEF is c7b4eef1 again. The claim that no test can catch the base's
review-draw survivors is withdrawn, since it rested on a bench that the
project does not hold.

Open or limited, as tb/pending lists them (the one list of open items):

- At 1.25 GHz the base's longest path delay is 1.63 us, under the 1.8 us of
  the requirements, since its history holds 256 samples. The derivative is
  the part that reaches 1.8 us at that rate.
- The power figures come from activity without cell delays, so glitch
  power is left out.
- The review draw of mutants (seed 3, outside sign-off) on the base catches
  25 of 30 over all modules and 18 of 20 in control on the 1.7 RTL and
  bench, below the bar of 26. Its five survivors over all modules were
  worked through by hand (specification, section 18), and no test that
  catches one of them is known. The sign-off draw, at 27 of 30 and 17 of
  20, meets the bar. On the derivative both draws meet it.
- Macro power, the static drop and every figure on a macro path rest on
  typical-only, abstract macro views and are estimates; the macros stay
  empty cells in the GDS.
- Each DRC draw of the sign-off command covers 36 of the die's windows, and
  only the standard draw ran. The static drop was analysed with the
  supplies fed at their M9 pins, not at bump positions.
- The placed count is about 26,600 in the base and 28,000 in the
  derivative, against the 48,000 of the requirements.
- The bench places no clearing write at the edges at which LATE_STROBE and
  SAMPLE_ERROR are set (interface, section 4), so the priority of a new
  error over its clear is not shown for those bits.
- Releases 1.0 to 1.7 fail today's lock, which holds the limits of the
  1.25 GHz grade and of the derivative (see Releases).
- The derivative's skew with the derates keeps 1.8 ps to its limit, and
  its boundary arcs were not compared with flat timing.

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) on the source of the base and of the derivative beside
the other steps, the flow through placement of both levels with its checks,
the equivalence of each stitched netlist with its RTL, the early sign-off
of all three configurations on the placed DEFs with the lock, and the
floorplan check of both levels on databases with planted faults, and ends
with a count of passed and failed steps. In a fresh clone of commit
fd83a25 with an empty HOME it gave 5 passed, 0 failed in 9 min 53 s,
with the function checks of both levels side by side beside the layout
steps.

`make finish` builds the base's layout from RTL to GDS (about two minutes
on four threads), `make views` its hand-off views, and checks the LEF against the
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
commit, 25a3799. `make signoff` rebuilds both levels, runs the sign-off
command on all three configurations side by side, every own script, the
test change, the netlist check of the base (`make check-base-netlist`), the
port comparison and every bad-input case. Any target runs for the
derivative as `make h512-TARGET`, in build/h512 (for example `make
h512-finish h512-views`, `make h512-level-checks`, `make h512-picture`). `make picture` and `make spare-picture` draw the pictures,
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
| rtl/ | SystemVerilog RTL, one module per file, with its assertions; the derivative's top matelasse_h512.sv |
| macros/ | simulation models of the SRAM and register-file macros |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench, open items (tb/pending) |
| constraints/ | SDC for the functional mode of each grade and the scan-shift mode |
| eco/ | cone extraction, spare map and its generator, the stages of the metal-only change |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage, for both levels, the views, the pin plan (the 1.0 abstract table), the 1.7 and derivative pin tables and their generator |
| scripts/ | the project's own checks and the power trace |
| signoff/ | sign-off configurations of the base's two grades and of the derivative, with their goals, locked limits |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and run records |
| formal/ | proof of a surviving mutant's equivalence at the combiner |
| tests/ | cases for the project's own checks |
