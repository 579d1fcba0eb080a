#!/usr/bin/env python3
# ============================================================================
# splice.py  Routed changed nets put into the connected DEF
# ============================================================================
"""Replaces the changed nets of the connected DEF by their routed copies."""

import argparse
import re
import sys
from pathlib import Path


def statements(text):
    """The NETS section as (head, statements by net name, tail)."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    body_start = text.index("\n", start + 1) + 1
    body = text[body_start:end + 1]
    parts = re.split(r"(?m)^(?=\s*- )", body)
    nets = {}
    order = []
    for part in parts:
        if not part.strip():
            continue
        name = part.split()[1]
        nets[name] = part
        order.append(name)
    return text[:body_start], nets, order, text[end + 1:]


def pins(statement):
    head = statement.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def order_pins(text, names):
    """The PINS section with its statements in the order of names."""
    start = text.index("\nPINS ")
    body_start = text.index("\n", start + 1) + 1
    end = text.index("\nEND PINS")
    parts = [part for part in re.split(r"(?m)^(?=\s*- )", text[body_start:end + 1]) if part.strip()]
    pins = {part.split()[1].replace("\\", ""): part for part in parts}
    if sorted(pins) != sorted(names):
        sys.exit("splice: the pin order does not name the pins of the DEF")
    return text[:body_start] + "".join(pins[name] for name in names) + text[end + 1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("connected", help="DEF with the changed nets unrouted")
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("nets", help="list of the changed nets")
    parser.add_argument("--pin-order", help="pin names in the order that the PINS section must take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    head, nets, order, tail = statements(Path(args.connected).read_text())
    _, routed, _, _ = statements(Path(args.routed).read_text())
    changed = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]

    errors = []
    unrouted = []
    for name in changed:
        key = name if name in nets else name.replace("[", "\\[").replace("]", "\\]")
        if key not in nets or key not in routed:
            errors.append(f"changed net {name} is missing from a DEF")
            continue
        if pins(nets[key]) != pins(routed[key]):
            errors.append(f"net {name} has other pins in the routed DEF")
            continue
        if "ROUTED" not in routed[key]:
            unrouted.append(name)
        nets[key] = routed[key]
    if errors:
        for error in errors:
            print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)

    text = head + "".join(nets[name] for name in order) + tail
    if args.pin_order:
        text = order_pins(text, Path(args.pin_order).read_text().split())
    Path(args.out).write_text(text)
    print(f"splice: {len(changed)} nets replaced, {len(unrouted)} of them without wires "
          f"({', '.join(unrouted) if unrouted else 'none'})")


if __name__ == "__main__":
    main()
