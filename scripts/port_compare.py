#!/usr/bin/env python3
# ============================================================================
# port_compare.py  Ports of two netlists compared
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", re.M)


def ports_of(path):
    """Top module's name, port order and each port's direction and width."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\(([^;]*)\);", text, re.M)
    if not header:
        raise ValueError(f"{path}: no module header")
    name = header.group(1)
    body = text[header.end():text.find("endmodule", header.end())]
    order = [port.strip() for port in header.group(2).split(",") if port.strip()]
    kinds = {}
    for direction, _, high, low, names in DECLARATION.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        for port in names.split(","):
            kinds[port.strip()] = (direction, width)
    missing = [port for port in order if port not in kinds]
    if missing:
        raise ValueError(f"{path}: no declaration of {', '.join(missing)}")
    return name, order, kinds


def main():
    parser = argparse.ArgumentParser(description="ports of two levels")
    parser.add_argument("base", help="netlist of the base")
    parser.add_argument("other", help="netlist to compare")
    args = parser.parse_args()
    try:
        base_name, base_order, base_kinds = ports_of(args.base)
        other_name, other_order, other_kinds = ports_of(args.other)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    faults = []
    for port in base_order:
        if port not in other_kinds:
            faults.append(f"{other_name} has no port {port}")
        elif other_kinds[port] != base_kinds[port]:
            faults.append(f"port {port} is {' '.join(map(str, other_kinds[port]))} in {other_name}, "
                          f"{' '.join(map(str, base_kinds[port]))} in {base_name}")
    for port in other_order:
        if port not in base_kinds:
            faults.append(f"{other_name} has a port {port} that {base_name} lacks")
    if not faults and other_order != base_order:
        faults.append(f"the ports of {other_name} stand in another order than those of {base_name}")
    for fault in faults:
        print(f"FAULT: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} port differences between {base_name} and {other_name}")
        return 1
    bits = sum(width for _, width in base_kinds.values())
    print(f"PASS: {other_name} has the {len(base_order)} ports ({bits} bits) of {base_name}, "
          f"in the same order, directions and widths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
