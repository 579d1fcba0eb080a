#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan chains traced from the netlist and shifted
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import (PROJECT, MACRO_MODELS, CheckError, Netlist, cell_models, main_guard,
                      passes_through, port_directions, simulate)

HARNESS = PROJECT / "scripts" / "scan_shift_tb.sv"
SHIFT_SDC = PROJECT / "constraints" / "matelasse_shift.sdc"
SETTINGS = PROJECT / "flow" / "settings.tcl"
CLOCK_PORTS = ("clk_core", "clk_reg")


def is_scan_flop(master):
    return master.startswith("SDF")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def next_stages(netlist, net, inversion=0, seen=None):
    """Scan-in pins and output ports that a net reaches through buffers and
    inverters, each with the inversion on the way."""
    seen = set() if seen is None else seen
    if net in seen:
        return []
    seen.add(net)
    found = []
    for cell, pin in netlist.loads.get(net, []):
        if cell == "port":
            found.append(("port", pin, inversion))
            continue
        master = netlist.master(cell)
        if is_scan_flop(master) and pin == "SI":
            found.append(("flop", cell, inversion))
            continue
        step = passes_through(master)
        if step is not None:
            output = netlist.pin_net(cell, "Y")
            if output:
                found += next_stages(netlist, output, inversion ^ step, seen)
    return found


def trace_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, and the chain's inversion."""
    net = f"scan_in[{chain}]"
    inversion = 0
    flops = []
    visited = set()
    while True:
        stages = next_stages(netlist, net)
        flop_stages = [stage for stage in stages if stage[0] == "flop"]
        port_stages = [stage for stage in stages if stage[0] == "port" and stage[1].startswith("scan_out")]
        if len(flop_stages) + len(port_stages) != 1:
            where = flops[-1] if flops else net
            names = ", ".join(stage[1] for stage in flop_stages + port_stages) or "nothing"
            raise CheckError(f"chain {chain} forks or stops after {where}: reaches {names}")
        kind, target, step = (flop_stages + port_stages)[0]
        inversion ^= step
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise CheckError(f"chain {chain} ends at {target}")
            return flops, inversion
        if target in visited:
            raise CheckError(f"chain {chain} loops at {target}")
        visited.add(target)
        flops.append(target)
        inversion ^= 1
        net = netlist.pin_net(target, "QN")
        if net is None:
            raise CheckError(f"scan flop {target} has no QN net")


def clock_root(netlist, cell, pin="CLK"):
    """Clock port behind a pin, through buffers, inverters and clock gates."""
    net = netlist.pin_net(cell, pin)
    for _ in range(64):
        if net is None:
            return None
        driver, driver_pin = netlist.drivers.get(net, (None, None))
        if driver == "port":
            return driver_pin
        if driver is None:
            return None
        master = netlist.master(driver)
        if master.startswith("ICG"):
            net = netlist.pin_net(driver, "CLK")
        elif passes_through(master) is not None:
            net = netlist.pin_net(driver, "A")
        else:
            return None
    return None


def spare_prefix():
    match = re.search(r"^\s*set\s+spare_prefix\s+(\S+)", SETTINGS.read_text(), re.M)
    if not match:
        raise CheckError(f"{SETTINGS} sets no spare_prefix")
    return match.group(1)


def tied(netlist, cell, pin):
    """Whether a pin hangs on a tie cell."""
    net = netlist.pin_net(cell, pin)
    driver = netlist.drivers.get(net, (None, None))[0] if net else None
    return driver not in (None, "port") and netlist.master(driver).startswith("TIE")


def harness_for(top, run_dir):
    """The harness, instantiating the netlist's own top module."""
    text = HARNESS.read_text()
    if not re.search(r"^\s*matelasse dut \(", text, re.M):
        raise CheckError(f"{HARNESS} has no instance 'matelasse dut'")
    harness = Path(run_dir) / HARNESS.name
    harness.write_text(re.sub(r"^(\s*)matelasse dut \(", rf"\g<1>{top} dut (", text, count=1, flags=re.M))
    return harness


def shift_periods():
    text = SHIFT_SDC.read_text()
    periods = {}
    for name in ("core_period", "reg_period"):
        match = re.search(rf"^\s*set\s+{name}\s+([0-9.]+)", text, re.M)
        if not match:
            raise CheckError(f"{SHIFT_SDC} sets no {name}")
        periods[name] = float(match.group(1)) / 1000.0
    return periods


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain")
    parser.add_argument("netlist", help="stitched or final netlist")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--pattern-bits", type=int, default=128)
    parser.add_argument("--top", default="matelasse", help="module of the netlist's level")
    args = parser.parse_args()

    netlist_path = Path(args.netlist)
    if not netlist_path.is_file():
        raise CheckError(f"no netlist {netlist_path}")
    run_dir = Path(args.out)
    run_dir.mkdir(parents=True, exist_ok=True)
    models = cell_models(run_dir)
    netlist = Netlist(netlist_path, port_directions([models, *MACRO_MODELS]))

    # Chains
    chain_count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if chain_count != 8 or sum(1 for port in netlist.ports if port.startswith("scan_out[")) != 8:
        raise CheckError(f"expected 8 scan_in and 8 scan_out ports, found {chain_count} scan_in")
    chains = [trace_chain(netlist, chain) for chain in range(chain_count)]

    # A spare flop has its clock tied, so it is no clock sink and stands on
    # no chain; it is counted apart. Once a change clocks it, it must be
    # stitched like any other flop.
    scan_flops = {cell for cell, (master, _) in netlist.cells.items() if is_scan_flop(master)}
    prefix = spare_prefix()
    spare_flops = {cell for cell in scan_flops if cell.startswith(prefix) and tied(netlist, cell, "CLK")}
    scan_flops -= spare_flops
    plain_flops = sorted(cell for cell, (master, _) in netlist.cells.items() if master.startswith("DFF"))
    chained = {flop for flops, _ in chains for flop in flops}
    unchained = sorted(scan_flops - chained)

    plusargs = []
    faults = []
    for chain, (flops, inversion) in enumerate(chains):
        roots = {clock_root(netlist, flop) for flop in flops}
        if len(roots) != 1 or None in roots or not roots <= set(CLOCK_PORTS):
            faults.append(f"chain {chain} has flops on clocks {sorted(map(str, roots))}")
            roots = {"clk_core"}
        clock = roots.pop()
        print(f"FIGURE scan_chain_{chain}_length {len(flops)}")
        print(f"chain {chain}: {len(flops)} flops on {clock}, "
              f"{'inverting' if inversion else 'not inverting'}, {flops[0]} to {flops[-1]}")
        plusargs += [f"+length{chain}={len(flops)}", f"+inverts{chain}={inversion}",
                     f"+on_reg{chain}={int(clock == 'clk_reg')}"]
    print(f"FIGURE scan_flops {len(scan_flops)}")
    print(f"FIGURE scan_flops_unchained {len(unchained)}")
    print(f"FIGURE spare_flops {len(spare_flops)}")
    print(f"FIGURE plain_flops {len(plain_flops)}")
    used_spares = [flop for flop in unchained if flop.startswith(prefix)]
    for flop in used_spares:
        root = clock_root(netlist, flop) or "no clock port"
        faults.append(f"spare flop {flop} is clocked ({netlist.pin_net(flop, 'CLK')}, from {root}) "
                      f"and lies on no chain")
    if unchained:
        faults.append(f"{len(unchained)} scan flops lie on no chain, {unchained[0]} first")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan input, {plain_flops[0]} first")

    # Shift
    periods = shift_periods()
    plusargs += [f"+core_period_ns={periods['core_period']}", f"+reg_period_ns={periods['reg_period']}",
                 f"+pattern_bits={args.pattern_bits}"]
    files = [models, *MACRO_MODELS, netlist_path, harness_for(args.top, run_dir)]
    log_path = run_dir / "scan_shift.log"
    status, output = simulate(run_dir, files, "scan_shift_tb", plusargs, log_path)

    results = {}
    for line in output.splitlines():
        if line.startswith(("CHAIN", "MISMATCH")):
            print(line)
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(map(int, match.groups()[1:]))
    for chain, (flops, _) in enumerate(chains):
        if results.get(chain) != (len(flops), args.pattern_bits, 0):
            faults.append(f"chain {chain} did not shift {args.pattern_bits} bits cleanly: {results.get(chain)}")
    if status != 0 or "SCAN SHIFT PASS" not in output:
        faults.append(f"the shift run failed (exit {status}, log {log_path})")

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL: scan shift of {netlist_path}")
        return 1
    print(f"PASS: {args.pattern_bits} bits through each of {chain_count} chains")
    return 0


if __name__ == "__main__":
    main_guard(main)
