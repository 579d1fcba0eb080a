#!/usr/bin/env python3
# ============================================================================
# abstract_table.py  Table of a LEF abstract and its pin check
# ============================================================================

import argparse
import sys
from pathlib import Path


def table_of(lef_path):
    rows = []
    macro = None
    pin = None
    direction = use = layer = None
    in_obs = False
    for number, line in enumerate(Path(lef_path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # Header and macro
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            rows.append(" ".join(words).lower())
        elif keyword in ("UNITS", "LIBRARY") or (keyword == "END" and words[1:] in (["UNITS"], ["LIBRARY"])):
            continue
        elif keyword == "DATABASE":
            rows.append("units " + " ".join(words[1:]))
        elif keyword == "MACRO":
            macro = words[1]
            rows.append(f"macro {macro}")
        elif keyword in ("FOREIGN", "CLASS", "SIZE") and pin is None and not in_obs:
            rows.append(f"{keyword.lower()} {' '.join(words[1:])}")

        # Pins
        elif keyword == "PIN":
            pin = words[1]
            direction = use = layer = None
        elif keyword == "DIRECTION" and pin:
            direction = words[1]
        elif keyword == "USE" and pin:
            use = words[1]
        elif keyword == "PORT" or (keyword == "END" and len(words) == 1):
            if keyword == "END" and in_obs:
                in_obs = False
            continue
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            shape = " ".join(f"{float(value):.3f}" for value in words[1:5])
            if in_obs:
                rows.append(f"obs {layer} {shape}")
            elif pin:
                rows.append(f"pin {pin} {direction} {use} {layer} {shape}")
            else:
                sys.exit(f"{lef_path}:{number}: shape outside a pin or obstruction")
        elif keyword == "END" and words[1] == pin:
            pin = None
        elif keyword == "END" and words[1] == macro:
            macro = None
        else:
            sys.exit(f"{lef_path}:{number}: line not understood: {line.strip()}")
    if not any(row.startswith("pin ") for row in rows):
        sys.exit(f"{lef_path}: no pin shapes")
    return rows


EDGES = ("west", "south", "east", "north")
ALONG = {"west": "south to north", "east": "south to north", "south": "west to east", "north": "west to east"}


def rows_of(path):
    return [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]


def signal_pins(rows, source):
    size = None
    pins = {}
    for row in rows:
        words = row.split()
        if words[0] == "size":
            if len(words) != 4 or words[2] != "BY":
                sys.exit(f"{source}: size row not understood: {row}")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "pin":
            if len(words) != 9:
                sys.exit(f"{source}: pin row not understood: {row}")
            if words[3] == "SIGNAL":
                box = tuple(round(float(value), 3) for value in words[5:9])
                pins.setdefault(words[1], []).append((words[2], words[4], box))
    if size is None or not pins:
        sys.exit(f"{source}: no size or no signal pins")
    return size, pins


def edge_of(box, width, height):
    x_low, y_low, x_high, y_high = box
    if x_low <= 0.0005:
        return "west", (y_low + y_high) / 2
    if x_high >= width - 0.0005:
        return "east", (y_low + y_high) / 2
    if y_low <= 0.0005:
        return "south", (x_low + x_high) / 2
    if y_high >= height - 0.0005:
        return "north", (x_low + x_high) / 2
    return None, None


def shapes_text(shapes):
    return ", ".join(f"{direction} {layer} ({' '.join(f'{value:.3f}' for value in box)})"
                     for direction, layer, box in sorted(shapes))


def check_pins(lef, rows, table_path, plan_path):
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAULT: {text}")

    (width, height), pins = signal_pins(rows, lef)
    (table_width, table_height), table = signal_pins(rows_of(table_path), table_path)
    (plan_width, plan_height), plan = signal_pins(rows_of(plan_path), plan_path)

    # Die and shapes of the pin table
    if abs(width - table_width) > 0.0005 or abs(height - table_height) > 0.0005:
        fault(f"die is {width:.3f} x {height:.3f} um, the pin table gives {table_width:.3f} x {table_height:.3f} um")
    for name in sorted(table.keys() - pins.keys()):
        fault(f"pin {name} of the pin table is not in the LEF")
    for name in sorted(pins.keys() - table.keys()):
        fault(f"pin {name} is not in the pin table")
    for name in sorted(pins.keys() & table.keys()):
        if sorted(pins[name]) != sorted(table[name]):
            fault(f"pin {name} is {shapes_text(pins[name])} in the LEF, "
                  f"{shapes_text(table[name])} in the pin table")

    # Edges and layers of the plan
    planned = {}
    for name, shapes in plan.items():
        edge, position = edge_of(shapes[0][2], plan_width, plan_height)
        if edge is None:
            sys.exit(f"{plan_path}: pin {name} stands on no edge")
        planned[name] = (edge, shapes[0][1], position)
    for name in sorted(plan.keys() - pins.keys()):
        fault(f"pin {name} of the plan is not in the LEF")
    placed = {}
    for name in sorted(pins):
        if name not in planned:
            fault(f"pin {name} is not in the plan")
            continue
        plan_edge, plan_layer, _position = planned[name]
        for _direction, layer, box in pins[name]:
            edge, position = edge_of(box, width, height)
            if edge is None:
                fault(f"pin {name} at ({' '.join(f'{value:.3f}' for value in box)}) stands on no edge")
            elif edge != plan_edge:
                fault(f"pin {name} is on the {edge} edge, the plan puts it on the {plan_edge} edge")
            else:
                placed.setdefault(name, position)
            if layer != plan_layer:
                fault(f"pin {name} is on {layer}, the plan puts it on {plan_layer}")

    # Order along each edge
    for edge in EDGES:
        plan_order = sorted((position, name) for name, (plan_edge, _layer, position) in planned.items()
                            if plan_edge == edge and name in placed)
        rank = {name: index for index, (_position, name) in enumerate(plan_order)}
        order = sorted((placed[name], name) for name in rank)
        for (_position, first), (_next, second) in zip(order, order[1:]):
            if rank[first] > rank[second]:
                fault(f"pins out of order on the {edge} edge, {ALONG[edge]}: {first} stands before {second}")

    if faults:
        count = f"{len(faults)} fault" + ("s" if len(faults) > 1 else "")
        print(f"FAIL: {lef} differs from the pin table {table_path} or the plan {plan_path}, {count}")
        sys.exit(1)
    print(f"PASS: {lef} has the {len(pins)} signal pins of {table_path} on a die of {width:.3f} x {height:.3f} um, "
          f"on the edges and layers and in the order of {plan_path}")


def main():
    parser = argparse.ArgumentParser(description="Write the table of a LEF abstract, or check its pins against a pin table")
    parser.add_argument("lef")
    parser.add_argument("--write", help="table to write")
    parser.add_argument("--source", default="", help="where the LEF came from, for the table's header")
    parser.add_argument("--pins", help="pin table whose die and signal pin shapes the LEF must have")
    parser.add_argument("--plan", help="pin plan whose edges, layers and order the LEF must keep")
    args = parser.parse_args()
    if bool(args.pins) != bool(args.plan):
        parser.error("--pins and --plan go together")

    rows = table_of(args.lef)
    if args.write:
        header = ["# Abstract of matelasse, one row for each shape, written by",
                  "# scripts/abstract_table.py from " + (args.source or args.lef)]
        Path(args.write).write_text("\n".join(header + rows) + "\n")
        print(f"abstract_table: {len(rows)} rows written to {args.write}")
    if args.pins:
        check_pins(args.lef, rows, args.pins, args.plan)


if __name__ == "__main__":
    main()
