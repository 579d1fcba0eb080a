#!/usr/bin/env python3
# ============================================================================
# check_names.py  Base names of a change found in a netlist
# ============================================================================
"""Checks that every base name of a change's logic is in a synthesized netlist.

A logic file that holds through a new synthesis of the same RTL names only
pins of kept registers and ports, and finds every other net from them. Each
net, gate, old and leaf reference of the file must resolve in the netlist:
the cell must be a register that the register record of the synthesis
lists as kept, the pin must exist, an inverted pin must have an inverter on
its net, and a gate line must find exactly one cell of its kind on its
input nets. A gate named by its instance fails even where that name exists,
since synthesis numbers its gates afresh, and so does a name that only the
layout gives, such as a clock leaf.
"""

import argparse
import re
import sys
from pathlib import Path

from patch_cells import OUTPUT_PINS, is_register, read_netlist, register_name
from spare_map import read_logic


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="synthesized netlist of the base RTL")
    parser.add_argument("--logic", required=True, help="logic of the change")
    parser.add_argument("--registers", help="register record of the synthesis, by default registers.tsv beside the netlist")
    args = parser.parse_args()

    instances, _, _ = read_netlist(args.netlist)
    text = Path(args.netlist).read_text()
    ports = set(re.findall(r"^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    registers = {register_name(name) for name, (master, _) in instances.items() if is_register(master)}
    nets, gates, same, leaves, cells = read_logic(args.logic)

    record = Path(args.registers) if args.registers else Path(args.netlist).with_name("registers.tsv")
    if not record.exists():
        sys.exit(f"check_names: no register record {record}")
    kept = set()
    for line in record.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 3 and not fields[0].startswith("#") and fields[1] == "kept":
            kept.add(fields[2])

    loads = {}
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, master, pin))

    faults = []
    found = []

    def resolve(reference, context):
        """The net of INST/PIN, or of the inverter behind it with :inverted."""
        inverted = reference.endswith(":inverted")
        inst, pin = reference.split(":")[0].rsplit("/", 1)
        if inst == "PIN":
            if pin not in ports:
                faults.append(f"no port {pin} ({context})")
                return None
            found.append(reference)
            return pin
        if inst not in instances:
            faults.append(f"no cell {inst} ({context})")
            return None
        if inst not in kept:
            faults.append(f"{inst} ({instances[inst][0]}) is not a register that synthesis keeps ({context})")
            return None
        net = instances[inst][1].get(pin)
        if net is None:
            faults.append(f"{inst} has no pin {pin} ({context})")
            return None
        if inverted:
            inverters = [load for load, master, load_pin in loads.get(net, [])
                         if master.startswith("INV") and load_pin == "A"]
            if not inverters:
                faults.append(f"no inverter on {inst}/{pin} ({context})")
                return None
            net = instances[inverters[0]][1]["Y"]
        found.append(reference)
        return net

    # Nets and gates
    for name, reference in nets.items():
        resolve(reference, f"net {name}")
    for name, (kind, references) in gates.items():
        inputs = [resolve(reference, f"gate {name}") for reference in references]
        if None in inputs:
            continue
        matches = [inst for inst, (master, connections) in instances.items()
                   if master.startswith(kind + "x")
                   and sorted(net for pin, net in connections.items() if pin not in OUTPUT_PINS) == sorted(inputs)]
        if len(matches) != 1:
            faults.append(f"{len(matches)} cells of kind {kind} load exactly the nets of gate {name}")

    # Moved pins, clock leaves and registers of the same support
    for function, _, _, _, inputs in cells:
        for source in inputs.values():
            if source.startswith("old:"):
                resolve(source[4:], function)
    for cluster, leaf in leaves.items():
        if "/" in leaf:
            resolve(leaf, f"leaf of {cluster}")
        else:
            faults.append(f"leaf {leaf} of {cluster} is a net of the layout, not a pin of the netlist")
    for register in same:
        if register not in registers:
            faults.append(f"no register {register} (same)")
        else:
            found.append(register)

    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} names of {args.logic} are not in {args.netlist}")
        sys.exit(1)
    print(f"PASS: all {len(found)} base names of {args.logic} are in {args.netlist}")


if __name__ == "__main__":
    main()
