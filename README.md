# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros.

![Routed layout](doc/images/routed.png)

**Status: not signed off as a hand-off.** The routed layout of run R03 gives
SIGNOFF PASS from the sign-off command in both modes at SS, TT and FF, and
every own check passes except one: standard-cell power at partial load is
59.5% of full load, against at most 45%. signoff/pending lists it with the
placed count, which stays far below the requirements' 48,000 cells (four
lanes and eight macros are kept, specification section 19). The RTL is
frozen at commit 59189d6; a later RTL change needs a reason from a report,
a review or a failing test. The hand-off views beyond the GDS, final DEF
and netlist (LEF, Liberty for each corner, SPEF, SDC as a view) are not built
yet.

## Targets and results

The figures come from run R03 (the flow of commit b457bd6 on the RTL of
commit 59189d6) or from the bench runs of the sign-off command; runs/ holds
the run records and runs/signoff.csv the recorded sign-off figures. Power is
at TT on the bench's workload, partial and idle runs, with the macros'
power an estimate.

| Target | Requirement | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R03 | b457bd6 |
| Setup, func, SS / TT / FF | slack >= 0 | +27.6 / +235.0 / +270.2 ps | R03 | b457bd6 |
| Hold, func, SS / TT / FF | slack >= 0 | +23.6 / +15.0 / +8.3 ps | R03 | b457bd6 |
| Setup, shift, SS / TT / FF | slack >= 0 | +4,485 / +4,653 / +4,742 ps | R03 | b457bd6 |
| Hold, shift, SS / TT / FF | slack >= 0 | +23.6 / +15.0 / +8.3 ps | R03 | b457bd6 |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | met (sign-off sdc and slack) | R03 | b457bd6 |
| Insertion delay, clk_core, SS | <= 350 ps | 249.1 to 281.8 ps | R03, own check | b457bd6 |
| Skew, clk_core, SS / FF | <= 80 ps | 32.6 / 19.4 ps (69.1 ps early against late at SS) | R03, own check | b457bd6 |
| SLVT cells | <= 25% | 7.47% | R03, own check | b457bd6 |
| Flip-flops behind clock gates | >= 85% | 98.97% | R03, own check | b457bd6 |
| Static IR drop | <= 2% per rail | 0.91% VDD, 1.06% VSS | R03 | b457bd6 |
| Standard-cell power, full load | | 5.89 mW (total 44.37 mW with macros, at TT) | R03 | b457bd6 |
| Idle power | <= 15% of full | 13.4% (0.79 of 5.89 mW) | R03, own check | b457bd6 |
| Partial-load power | <= 45% of full | 59.5% (3.50 of 5.89 mW), not met | R03, own check | b457bd6 |
| Cycles per sample / taps per sample | <= 8 / >= 32 | 8 / 32 | R03, bench workload | b457bd6 |
| Latency at zero delay | <= 24 cycles, one figure | 20 on every output | R03, bench | b457bd6 |
| Bank swap | <= 16 cycles | 10 | R03, bench workload | b457bd6 |
| Coverage, lines / branches | >= 90% | 99.8% / 99.2% | R03 | b457bd6 |
| Synthesized cells | <= 96,000 (ceiling) | 24,981 | R03 | b457bd6 |
| Placed cells | about 48,000 | 28,090 with the tree and repair (26,236 at placement, R02), not met | R03 | b457bd6 |
| Tap lanes | 3 to 5, 4 planned | 4 |  | 59189d6 |
| Die, core, utilization | 3:2 core at 52% start | die 133.6 x 90.5 um, core 129.3 x 86.1 um, 59.2% routed | R03 | b457bd6 |

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence of the stitched netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check on a database with planted faults, and
ends with a count of passed and failed steps; it takes about 15 minutes.
`make finish` builds from RTL to GDS (about 80 s on four threads), and
`make signoff` rebuilds to GDS, runs the sign-off command and every own
check with its bad-input cases (about 35 minutes).

## Tools

The project needs the installed sign-off command `signoff`, which alone
decides sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools that tools/README.rst lists with
their versions and the step each one runs. Verilator, KLayout and
OpenROAD serve the sign-off command, pictures and the GDS merge.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| macros/ | simulation models of the SRAM and register-file macros |
| model/ | bit-exact reference model |
| tb/ | self-checking testbench |
| constraints/ | SDC for the functional and scan-shift modes |
| tools/ | tool commands, synthesis script, equivalence job |
| flow/ | layout scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, design review |
| runs/ | table of runs and run records |
| tests/ | cases for the project's own checks |
