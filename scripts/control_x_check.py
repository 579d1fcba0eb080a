#!/usr/bin/env python3
# ============================================================================
# control_x_check.py  Four-state reset run of the netlist's control outputs
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import PROJECT, MACRO_MODELS, CheckError, cell_models, main_guard, simulate

HARNESS = PROJECT / "scripts" / "control_x_tb.sv"


def sdc_periods(sdc):
    """core_period and reg_period of a mode's constraints, in ps."""
    text = Path(sdc).read_text()
    periods = {}
    for name in ("core_period", "reg_period"):
        match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", text, re.M)
        if not match:
            raise CheckError(f"{sdc} sets no {name}")
        periods[name] = float(match.group(1))
    return periods


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final or stitched netlist")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--reset-ns", type=float, default=40.0)
    parser.add_argument("--idle-cycles", type=int, default=400, help="clk_reg cycles after reset")
    parser.add_argument("--top", default="matelasse", help="module of the netlist's level")
    parser.add_argument("--sdc", default="constraints/matelasse_func.sdc", help="functional constraints of the level")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    if not netlist.is_file():
        raise CheckError(f"no netlist {netlist}")
    run_dir = Path(args.out)
    run_dir.mkdir(parents=True, exist_ok=True)
    periods = sdc_periods(PROJECT / args.sdc)

    text = HARNESS.read_text()
    if not re.search(r"^\s*matelasse dut \(", text, re.M):
        raise CheckError(f"{HARNESS} has no instance 'matelasse dut'")
    harness = run_dir / HARNESS.name
    harness.write_text(re.sub(r"^(\s*)matelasse dut \(", rf"\g<1>{args.top} dut (", text, count=1, flags=re.M))
    files = [cell_models(run_dir), *MACRO_MODELS, netlist, harness]
    plusargs = [
        f"+core_period_ns={periods['core_period'] / 1000.0}",
        f"+reg_period_ns={periods['reg_period'] / 1000.0}",
        f"+reset_ns={args.reset_ns}",
        f"+idle_cycles={args.idle_cycles}",
    ]
    status, output = simulate(run_dir, files, "control_x_tb", plusargs, run_dir / "control_x.log")

    for line in output.splitlines():
        if line.startswith(("FIGURE", "UNKNOWN")):
            print(line)
    if status != 0 or "CONTROL X PASS" not in output:
        print(f"FAIL: control outputs of {netlist} after reset (exit {status}, log {run_dir / 'control_x.log'})")
        return 1
    print(f"PASS: dac_valid, reg_ack and reg_error known after a {args.reset_ns:g} ns reset")
    return 0


if __name__ == "__main__":
    main_guard(main)
