#!/usr/bin/env python3
# ============================================================================
# power_trace.py  Instance power by unit and clock-tree level
# ============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = [
    (r"^lanes\[(\d)\]\.", lambda m: f"lane {m.group(1)}"),
    (r"^histories\[(\d)\]\.", lambda m: f"history {m.group(1)}"),
    (r"^u_coefficient_engine\.", lambda m: "engine"),
    (r"^u_combiner\.", lambda m: "combiner"),
    (r"^u_input_port\.", lambda m: "input port"),
    (r"^u_hop_sequencer\.", lambda m: "hop sequencer"),
    (r"^u_table_access\.", lambda m: "table access"),
    (r"^u_control_registers\.", lambda m: "control registers"),
    (r"^u_register_port\.", lambda m: "register port"),
    (r"^u_(core|register)_reset\.", lambda m: "resets"),
]
UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", "history 0", "history 1", "input port",
              "engine", "combiner", "hop sequencer", "table access", "control registers",
              "register port", "resets", "clock root", "ports", "other"]

GROUPS = ["root tree", "coarse gate", "below coarse", "fine gates", "below fine",
          "flip-flops", "logic", "macros"]
COARSE_GATE = re.compile(r"(lane_clock_gate|combiner_clock_gate|u_engine_clock_gate|"
                         r"history_clock_gate|sample_clock_gate)\.u_cell$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(name):
    # The derivative's top holds the base's top as u_core.
    name = name[len("u_core."):] if name.startswith("u_core.") else name
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label(match)
    return None


def kind_of(master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"^(SDF|DFF|DHL|DLL)", master):
        return "flop"
    if re.match(r"^(BUF|INV|HB)", master):
        return "buffer"
    return "logic"


def load_pins(path):
    """Instance masters, net drivers and net loads of the layout."""
    masters = {}
    drivers = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise ValueError(f"{path}:{line_number}: unparsed line")
            inst, master, pin, io, net = fields
            inst = inst.replace("\\", "")
            masters[inst] = master
            driving = (io == "OUTPUT") != (inst == "PORT")
            if driving:
                drivers[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                loads[net].append((inst, pin))
                inputs[inst].append((pin, net))
    return masters, drivers, loads, outputs, inputs


def trace_clock(masters, loads, outputs):
    """Level and unit of every cell of the clk_core tree."""
    levels = {}
    units = {}
    stack = [("clk_core", "root tree", "clock root")]
    seen = set()
    while stack:
        net, level, unit = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            if inst == "PORT":
                continue
            kind = kind_of(masters[inst])
            if kind == "buffer":
                levels[inst], units[inst] = level, unit
                for out in outputs[inst]:
                    stack.append((out, level, unit))
            elif kind == "gate" and pin == "CLK":
                if COARSE_GATE.search(inst):
                    levels[inst], units[inst] = "coarse gate", unit_of(inst) or "other"
                    below = ("below coarse", units[inst])
                else:
                    levels[inst] = "fine gates"
                    units[inst] = unit
                    below = ("below fine", unit)
                for out in outputs[inst]:
                    stack.append((out, *below))
    return levels, units


def assign_logic(masters, drivers, loads, outputs, levels, units):
    """Unit of each logic cell by the units of the cells it drives."""
    owner = {}
    for inst, master in masters.items():
        if inst == "PORT" or inst in levels:
            continue
        unit = unit_of(inst)
        if unit and kind_of(master) in ("flop", "macro"):
            owner[inst] = unit
    # Fine gates hang below the clock root where no coarse gate leads: they
    # take the unit of their flops.
    for inst, level in levels.items():
        if level == "fine gates" and units[inst] == "clock root":
            votes = defaultdict(int)
            for net in outputs[inst]:
                for load, _ in loads.get(net, []):
                    if load in owner:
                        votes[owner[load]] += 1
            if votes:
                units[inst] = max(votes, key=votes.get)
    for _ in range(200):
        changed = False
        for inst, master in masters.items():
            if inst == "PORT" or inst in owner or inst in levels:
                continue
            votes = defaultdict(int)
            for net in outputs[inst]:
                for load, _ in loads.get(net, []):
                    if load == "PORT":
                        votes["ports"] += 1
                    elif load in owner:
                        votes[owner[load]] += 1
            if votes:
                owner[inst] = max(sorted(votes), key=votes.get)
                changed = True
        if not changed:
            break
    return owner


COMPONENTS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    """Internal, switching, leakage and total power of every instance."""
    power = {}
    with open(path) as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell"] + COMPONENTS:
            raise ValueError(f"{path}: unexpected header {header}")
        for row in reader:
            power[row[0].replace("\\", "")] = [float(value) for value in row[2:]]
    return power


def cell_class(master, level):
    """Class, drive strength and threshold voltage of a standard cell."""
    match = re.match(r"^(.*?)_ASAP7_75t_(L|R|SL)$", master)
    if not match:
        return None
    name, flavor = match.groups()
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[flavor]
    drive = re.search(r"x(\d*p?\d+)(f|DC)?$", name)
    drive = (drive.group(1).replace("p", ".") + (drive.group(2) or "")) if drive else "-"
    if drive.startswith("."):
        drive = "0" + drive
    if level in ("coarse gate",):
        kind = "coarse gates"
    elif level == "fine gates":
        kind = "fine gates"
    elif level is not None:
        kind = "clock buffers"
    elif re.match(r"^(SDF|DFF|DHL|DLL)", name):
        kind = "flip-flops"
    elif re.match(r"^(TIE|ICG)", name):
        kind = "ties" if name.startswith("TIE") else "fine gates"
    elif re.match(r"^(BUF|HB)", name):
        kind = "data buffers"
    elif name.startswith("INV"):
        kind = "inverters"
    else:
        kind = "logic"
    return kind, drive, vt, re.sub(r"x(\d*p?\d+)(f|DC)?$", "", name)


def main():
    parser = argparse.ArgumentParser(description="instance power by unit and clock-tree level")
    parser.add_argument("--pins", required=True, help="pin table of scripts/power_netlist.tcl")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=INSTANCES_TSV",
                        help="a power run's instances.tsv, the full-load run first")
    parser.add_argument("--out", required=True, help="table of every unit and level (TSV)")
    parser.add_argument("--classes", help="table of cell classes, drives and threshold voltages (TSV)")
    args = parser.parse_args()

    masters, drivers, loads, outputs, _ = load_pins(args.pins)
    levels, clock_units = trace_clock(masters, loads, outputs)
    owner = assign_logic(masters, drivers, loads, outputs, levels, clock_units)
    if not any(level == "coarse gate" for level in levels.values()):
        print("FAIL: no coarse clock gate found below clk_core")
        return 1

    runs = []
    for item in args.run:
        name, _, path = item.partition("=")
        runs.append((name, read_power(path)))

    table = defaultdict(lambda: [0.0] * len(runs))
    counts = defaultdict(int)
    missing = 0
    for inst, master in masters.items():
        if inst == "PORT" or PHYSICAL.match(master):
            continue
        if inst in levels:
            unit, group = clock_units[inst], levels[inst]
        else:
            unit = owner.get(inst, "other")
            kind = kind_of(master)
            group = {"flop": "flip-flops", "macro": "macros", "gate": "fine gates"}.get(kind, "logic")
        counts[(unit, group)] += 1
        for index, (_, power) in enumerate(runs):
            if inst not in power:
                missing += 1
                continue
            table[(unit, group)][index] += power[inst][3]
    if missing:
        print(f"FAIL: {missing} instance powers missing from the runs")
        return 1

    names = [name for name, _ in runs]
    with open(args.out, "w") as out:
        out.write("unit\tgroup\tcells\t" + "\t".join(f"{name}_mw" for name in names) + "\n")
        for unit in UNIT_ORDER:
            for group in GROUPS:
                if (unit, group) not in table:
                    continue
                values = table[(unit, group)]
                out.write(f"{unit}\t{group}\t{counts[(unit, group)]}\t" +
                          "\t".join(f"{1e3 * value:.4f}" for value in values) + "\n")

    # Summary by unit and by group, standard cells only
    def show(title, key):
        sums = defaultdict(lambda: [0.0] * len(runs))
        for (unit, group), values in table.items():
            if group == "macros":
                continue
            for index, value in enumerate(values):
                sums[key(unit, group)][index] += value
        print(f"{title:22s}" + "".join(f"{name:>12s}" for name in names) + "   ratios to " + names[0])
        order = UNIT_ORDER if title == "unit" else GROUPS
        total = [0.0] * len(runs)
        for label in order:
            if label not in sums:
                continue
            values = sums[label]
            total = [a + b for a, b in zip(total, values)]
            ratios = "".join(f"{100 * v / values[0]:8.1f}%" if values[0] > 0 else "       -"
                             for v in values[1:])
            print(f"{label:22s}" + "".join(f"{1e3 * v:12.4f}" for v in values) + "   " + ratios)
        print(f"{'standard cells':22s}" + "".join(f"{1e3 * v:12.4f}" for v in total) + "   " +
              "".join(f"{100 * v / total[0]:8.1f}%" for v in total[1:]))
        print()

    show("unit", lambda unit, group: unit)
    show("group", lambda unit, group: group)
    if args.classes:
        write_classes(args.classes, masters, levels, runs)
    return 0


def write_classes(path, masters, levels, runs):
    """Power components of the first run, and the total of every run, by
    cell class, base cell, drive strength and threshold voltage."""
    rows = defaultdict(lambda: [0, [0.0] * 4, [0.0] * len(runs)])
    for inst, master in masters.items():
        if inst == "PORT" or PHYSICAL.match(master) or master.startswith("fake"):
            continue
        key = cell_class(master, levels.get(inst))
        if key is None:
            raise ValueError(f"{inst}: master {master} is no kit cell")
        row = rows[key]
        row[0] += 1
        row[1] = [a + b for a, b in zip(row[1], runs[0][1][inst])]
        row[2] = [a + power[inst][3] for a, (_, power) in zip(row[2], runs)]
    names = [name for name, _ in runs]
    with open(path, "w") as out:
        out.write("class\tcell\tdrive\tvt\tcells\t" + "\t".join(
            f"{names[0]}_{component.replace('_w', '_mw')}" for component in COMPONENTS) + "\t" +
            "\t".join(f"{name}_mw" for name in names[1:]) + "\n")
        for key in sorted(rows, key=lambda key: -rows[key][1][3]):
            kind, drive, vt, cell = key
            count, components, totals = rows[key]
            out.write(f"{kind}\t{cell}\t{drive}\t{vt}\t{count}\t" +
                      "\t".join(f"{1e3 * value:.4f}" for value in components) + "\t" +
                      "\t".join(f"{1e3 * value:.4f}" for value in totals[1:]) + "\n")

    def show(title, index):
        sums = defaultdict(lambda: [0, [0.0] * 4, [0.0] * len(runs)])
        for key, (count, components, totals) in rows.items():
            label = index(key)
            sums[label][0] += count
            sums[label][1] = [a + b for a, b in zip(sums[label][1], components)]
            sums[label][2] = [a + b for a, b in zip(sums[label][2], totals)]
        print(f"{title:22s}{'cells':>8s}{'internal':>10s}{'switching':>10s}{'leakage':>10s}"
              + "".join(f"{name:>11s}" for name in names))
        for label in sorted(sums, key=lambda label: -sums[label][1][3]):
            count, components, totals = sums[label]
            print(f"{label:22s}{count:8d}" + "".join(f"{1e3 * v:10.4f}" for v in components[:3])
                  + "".join(f"{1e3 * v:11.4f}" for v in totals))
        print()

    show("class", lambda key: key[0])
    show("class and vt", lambda key: f"{key[0]} {key[2]}")
    show("flip-flop cell", lambda key: f"{key[3]}x{key[1]} {key[2]}" if key[0] == "flip-flops" else "other")
    show("clock cell", lambda key: f"{key[0]} {key[3]}x{key[1]}" if key[0] in (
        "clock buffers", "fine gates", "coarse gates") else "other")


if __name__ == "__main__":
    sys.exit(main())
