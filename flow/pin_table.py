#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Signal pins of the pin plan at a new outline
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "south", "east", "north")


def read_plan(path):
    size = None
    pins = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "size":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "pin" and words[3] == "SIGNAL":
            name, direction, use, layer = words[1:5]
            x_low, y_low, x_high, y_high = map(float, words[5:9])
            pins.append(dict(name=name, direction=direction, layer=layer,
                             box=(x_low, y_low, x_high, y_high)))
    if size is None or not pins:
        sys.exit(f"{path}: no size or no signal pins")
    width, height = size
    for pin in pins:
        x_low, y_low, x_high, y_high = pin["box"]
        if x_low <= 0.0005:
            pin["edge"], pin["position"] = "west", (y_low + y_high) / 2
        elif x_high >= width - 0.0005:
            pin["edge"], pin["position"] = "east", (y_low + y_high) / 2
        elif y_low <= 0.0005:
            pin["edge"], pin["position"] = "south", (x_low + x_high) / 2
        elif y_high >= height - 0.0005:
            pin["edge"], pin["position"] = "north", (x_low + x_high) / 2
        else:
            sys.exit(f"{path}: pin {pin['name']} is on no edge")
    return size, pins


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        tracks.setdefault((layer, axis), (float(start) / units, int(count), float(step) / units))

    rows = re.findall(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text)
    if not rows:
        sys.exit(f"{path}: no rows")
    core = [1e18, 1e18, -1e18, -1e18]
    for x, y, _orient, count_x, count_y, step_x, step_y in rows:
        x, y = float(x) / units, float(y) / units
        core[0] = min(core[0], x)
        core[1] = min(core[1], y)
        core[2] = max(core[2], x + int(count_x) * float(step_x) / units)
        core[3] = max(core[3], y + max(int(count_y) * float(step_y) / units, 0.27))

    macros = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(x) / units, float(y) / units
        macros.append((name, (x, y, x + width, y + height)))
    if not macros:
        sys.exit(f"{path}: no macro of the given LEFs is placed")
    return die, core, tracks, macros


def blocked_spans(edge, core, macros, halo):
    spans = []
    for name, (x_low, y_low, x_high, y_high) in macros:
        flush = {"west": x_low - core[0], "east": core[2] - x_high,
                 "south": y_low - core[1], "north": core[3] - y_high}[edge]
        if flush > 0.05:
            continue
        if edge in ("west", "east"):
            spans.append((y_low - halo, y_high + halo, name))
        else:
            spans.append((x_low - halo, x_high + halo, name))
    return spans


# Tracks for the pins of one edge in their order: at least `gap` tracks
# apart, on no blocked track, each as near its scaled position as the others
# allow (least total displacement).
def assign(targets, free, gap):
    count = len(free)
    infinite = float("inf")
    cost = [[infinite] * count for _ in targets]
    back = [[-1] * count for _ in targets]
    for index, target in enumerate(targets):
        best, best_at = infinite, -1
        for track in range(count):
            if index > 0 and track - gap >= 0:
                previous = track - gap
                if cost[index - 1][previous] < best:
                    best, best_at = cost[index - 1][previous], previous
            if not free[track]:
                continue
            if index == 0:
                cost[0][track] = abs(track - target)
            elif best < infinite:
                cost[index][track] = best + abs(track - target)
                back[index][track] = best_at
    last = min(range(count), key=lambda track: cost[-1][track])
    if cost[-1][last] == infinite:
        return None
    chosen = [last]
    for index in range(len(targets) - 1, 0, -1):
        chosen.append(back[index][chosen[-1]])
    return chosen[::-1]


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of the pin plan at the outline of a DEF")
    parser.add_argument("--plan", required=True, help="pin plan: the abstract table of release 1.0")
    parser.add_argument("--def", dest="def_path", required=True, help="floorplan with its macros placed")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF")
    parser.add_argument("--halo", type=float, default=1.0, help="keep-out beyond a macro at the edge, um")
    parser.add_argument("--gap", type=int, default=2, help="least pitch between pins, in tracks")
    parser.add_argument("--top", default="matelasse", help="level whose pins the table holds")
    parser.add_argument("--release", default="1.7")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (plan_width, plan_height), pins = read_plan(args.plan)
    die, core, tracks, macros = read_def(args.def_path, read_sizes(args.lef))
    width, height = die[2] - die[0], die[3] - die[1]

    rows = []
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["position"])
        if not on_edge:
            continue
        layers = {pin["layer"] for pin in on_edge}
        if len(layers) != 1:
            sys.exit(f"pins of the {edge} edge are on several layers: {sorted(layers)}")
        layer = layers.pop()
        axis = "Y" if edge in ("west", "east") else "X"
        if (layer, axis) not in tracks:
            sys.exit(f"no {axis} tracks of {layer} in {args.def_path}")
        start, count, step = tracks[(layer, axis)]
        scale = height / plan_height if axis == "Y" else width / plan_width
        low, high = (core[1], core[3]) if axis == "Y" else (core[0], core[2])

        spans = blocked_spans(edge, core, macros, args.halo)
        positions = [start + track * step for track in range(count)]
        free = [low <= position <= high and not any(span[0] <= position <= span[1] for span in spans)
                for position in positions]
        targets = [(pin["position"] * scale - start) / step for pin in on_edge]
        chosen = assign(targets, free, args.gap)
        if chosen is None:
            sys.exit(f"the {edge} edge has no room for its {len(on_edge)} pins")

        moved = 0.0
        for pin, track, target in zip(on_edge, chosen, targets):
            centre = positions[track]
            moved = max(moved, abs(track - target) * step)
            x_low, y_low, x_high, y_high = pin["box"]
            along = (y_high - y_low) if axis == "Y" else (x_high - x_low)
            depth = (x_high - x_low) if axis == "Y" else (y_high - y_low)
            if edge == "west":
                box = (die[0], centre - along / 2, die[0] + depth, centre + along / 2)
            elif edge == "east":
                box = (die[2] - depth, centre - along / 2, die[2], centre + along / 2)
            elif edge == "south":
                box = (centre - along / 2, die[1], centre + along / 2, die[1] + depth)
            else:
                box = (centre - along / 2, die[3] - depth, centre + along / 2, die[3])
            rows.append((pin["name"], f"pin {pin['name']} {pin['direction']} SIGNAL {layer} "
                         + " ".join(f"{value:.3f}" for value in box)))
        names = ", ".join(span[2] for span in spans) or "none"
        print(f"{edge}: {len(on_edge)} pins, scale {scale:.5f}, largest move from the scaled place "
              f"{moved:.3f} um, macros at the edge: {names}")

    with open(args.out, "w") as table:
        table.write(f"# Signal pins of {args.top}, release {args.release}, one row for each shape, written by\n"
                    f"# flow/pin_table.py from the pin plan {Path(args.plan).name} at the outline of\n"
                    f"# {Path(args.def_path).name}: names, edges, order and layers of the plan, each\n"
                    f"# position scaled with its edge and kept clear of the macros at that edge\n")
        table.write(f"size {width:.3f} BY {height:.3f}\n")
        for _name, row in sorted(rows):
            table.write(row + "\n")
    print(f"wrote {len(rows)} pins to {args.out}")


if __name__ == "__main__":
    main()
