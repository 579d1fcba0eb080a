# Matelasse-CE

Matelasse-CE is the narrowband carrier-phase angle emulator of a Bluetooth
channel-sounding test instrument. It plays the reflector in a
channel-sounding exchange: it takes the device's tone as 12-bit complex
baseband at 140.625 MS/s and returns four antenna streams, each the sum of
eight delayed, rotated and scaled paths. The block is one flat level,
`matelasse`, on ASAP7 at 1.125 GHz, with eight SRAM macros.

![Placed layout](doc/images/placed.png)

**Status: not signed off.** The design is placed (run R02), with the clock tree, routing, GDS and the full sign-off run still to come; signoff/pending lists what is open. The placed count is about 26,000 cells against the requirements' 48,000, and the design keeps four lanes and eight macros (specification, section 19).

## Targets and results

The figures below come from the runs named in the table; runs/ holds their
records.

| Target | Requirement | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 888.9 ps | slack >= 0 | WNS +1.1 ps, TNS 0, placed, ideal clocks | R02 | 6e258b4 |
| Hold at SS / FF | slack >= 0 | +28.2 ps placed at SS, ideal clocks; FF not run | R02 | 6e258b4 |
| Cycles per sample | <= 8 | 8 | bench, workload | 82182fd |
| Taps per sample | >= 32 | 32 | bench, workload | 82182fd |
| Latency at zero delay | <= 24 cycles, one figure | 20 on every output | bench, all runs | 82182fd |
| Bank swap | <= 16 cycles | 10 | bench, workload | 82182fd |
| Port budgets (311, 356, 489 ps, 5 ns) | as written | constrained; early sign-off sdc passes; slack not yet routed | R02 | 6e258b4 |
| Insertion delay / skew | <= 350 / 80 ps | not yet built | | |
| SLVT cells | <= 25% | 11.2% placed | R02 | 6e258b4 |
| Flip-flops behind clock gates | >= 85% | 95.7% behind inferred gates alone (5,378 of 5,622) | R02 synthesis | 6e258b4 |
| Static IR drop | <= 2% per rail | not yet analysed | | |
| Idle / partial power | <= 15% / <= 45% of full | not yet measured | | |
| Synthesized cells | <= 96,000 (ceiling) | 24,989 | R02 | 6e258b4 |
| Placed cells | about 48,000 | 26,236 (plus 2,290 taps), not met | R02 | 6e258b4 |
| Tap lanes | 3 to 5, 4 planned | 4 | | 59189d6 |
| Die and utilization | 3:2 core at 52% start | core 129.3 x 86.1 um, die 133.6 x 90.5 um; 57.4% placed | R02 | 6e258b4 |

## Use

The test command, which CI runs, is:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the flow through placement with its checks, the
equivalence of the stitched netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check on a database with planted faults, and
ends with a count of passed and failed steps. `make place` builds through
detailed placement; `make signoff` is the full sign-off run (see
doc/specification.rst, section 19, for what is still open).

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
