#!/usr/bin/env python3
# ============================================================================
# spare_check.py  Spare share, cluster distance and ties of a layout
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SHARE_LOW_PCT = 1.5
SHARE_HIGH_PCT = 3.0
DISTANCE_LIMIT_UM = 20.0
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(SDF|DFF)")

# Clusters near the control registers hold the larger mix, with a
# free-running leaf of the core clock beside them.
CONTROL_PREFIX = "u_control_registers."
CONTROL_REACH_UM = 20.0
CONTROL_FLOPS = 4
CONTROL_GATES = {"AO21": 2, "AO22": 2, "OA21": 2, "NAND2": 2, "NOR2": 2}
LEAF_CLOCK = "clk_core"
LEAF_REACH_UM = 10.0


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lefs(paths):
    """Size, class and signal pin directions of every LEF macro."""
    masters = {}
    macro = re.compile(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", re.M | re.S)
    pin = re.compile(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", re.M | re.S)
    for path in paths:
        text = Path(path).read_text()
        for name, body in macro.findall(text):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            pins = {}
            for pin_name, pin_body in pin.findall(body):
                use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION (\w+)", pin_body, re.M)
                pins[pin_name] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "class": kind.group(1).strip() if kind else "",
                "pins": pins,
            }
    if not masters:
        raise CheckError("no LEF macros read")
    return masters


def read_table(path):
    """Name prefix and rows of the spare stage's table by cell name."""
    rows = {}
    prefix = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["#", "prefix"] and len(fields) == 3:
            prefix = fields[2]
        if not fields or fields[0].startswith("#") or fields[0] == "name":
            continue
        if len(fields) < 7:
            raise CheckError(f"short line in {path}: {line}")
        name, cluster, kind, master, x, y, orient = fields[:7]
        pins = dict(item.split("=", 1) for item in fields[7:])
        rows[name] = {"cluster": cluster, "kind": kind, "master": master,
                      "x": float(x), "y": float(y), "orient": orient, "pins": pins}
    if not rows or not prefix:
        raise CheckError(f"{path} lists no spares or no name prefix")
    return prefix, rows


def unescape(name):
    return name.replace("\\", "")


def read_def(path, prefix):
    """Units, components, and the nets of every pin of a cell that starts
    with the prefix, with all pins of those nets."""
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        raise CheckError(f"{path} is no complete DEF")
    units = int(units.group(1))

    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "",
        }

    pin_nets = {}
    net_pins = {}
    all_pins = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = unescape(head.split()[0])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        all_pins[name] = pins
        if not any(inst.startswith(prefix) for inst, _ in pins):
            continue
        net_pins[name] = pins
        for inst, pin in pins:
            pin_nets[(inst, pin)] = name
    return units, components, pin_nets, net_pins, all_pins


def free_running_leaves(components, all_pins, masters, prefix):
    """Nets of the core clock's tree, reached from its port through buffers
    alone, that clock flops of the function, with the cells on each. None
    where no tree is built."""
    driven = {}
    for net, pins in all_pins.items():
        for inst, pin in pins:
            driven.setdefault(inst, {})[pin] = net
    root = next((net for net, pins in all_pins.items() if ("PIN", LEAF_CLOCK) in pins), None)
    if root is None:
        raise CheckError(f"no net on the port {LEAF_CLOCK}")
    leaves = {}
    buffers = 0
    pending = [root]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        cells = []
        flops = 0
        for inst, pin in all_pins[net]:
            component = components.get(inst)
            if component is None:
                continue
            master = component["master"]
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                cells.append(inst)
            elif master.startswith(("BUF", "HB", "INV", "CKINV")):
                outputs = [driven[inst][out] for out, kind in masters[master]["pins"].items()
                           if kind == "OUTPUT" and out in driven.get(inst, {})]
                pending.extend(outputs)
                buffers += 1
            elif FLOP.match(master) and pin == "CLK" and not inst.startswith(prefix):
                cells.append(inst)
                flops += 1
        if flops:
            leaves[net] = cells
    return leaves if buffers else None


# ----------------------------------------------------------------------------
# Check of one layout
# ----------------------------------------------------------------------------

def read_used(path, table):
    """Spares that a metal-only change has wired up, one name a line."""
    used = set()
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if not name:
            continue
        if name not in table:
            raise CheckError(f"{path}: {name} is not in the spare table")
        if table[name]["kind"] == "tie":
            raise CheckError(f"{path}: {name} is a tie cell, not a spare")
        used.add(name)
    return used


def check(path, table, masters, prefix, final, used):
    units, components, pin_nets, net_pins, all_pins = read_def(path, prefix)
    faults = []
    reports = []

    def centre(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        return component["x"] / units + width / 2, component["y"] / units + height / 2

    def area(name):
        width, height = masters[components[name]["master"]]["size"]
        return width * height

    # Cells of the function, counted as the cell-share check counts them
    function = []
    unplaced = 0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"{path}: no LEF for {component['master']} of {name}")
        if master["class"].startswith(("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP")):
            continue
        if NO_FUNCTION.match(component["master"]) or (name.startswith(prefix) and name not in used):
            continue
        if component["status"] == "UNPLACED":
            unplaced += 1
            continue
        function.append(name)
    if unplaced:
        faults.append(f"{unplaced} cells of the function are not placed")
    if not function:
        raise CheckError(f"{path} has no placed cells of the function")

    # Each spare and tie cell against the table. A used spare keeps its
    # master and place, since the change is metal-only, and its pins are
    # free.
    inst_pins = {}
    for (inst, pin), net in pin_nets.items():
        inst_pins.setdefault(inst, {})[pin] = net
    changes = 0
    missing = {}
    for name, row in table.items():
        component = components.get(name)
        if component is None:
            missing.setdefault(row["cluster"], []).append(name)
            continue
        place = (round(row["x"] * units), round(row["y"] * units))
        found = []
        if component["master"] != row["master"]:
            found.append(f"master {component['master']}, not {row['master']}")
        if (component["x"], component["y"]) != place:
            found.append(f"at {component['x'] / units:.3f} {component['y'] / units:.3f}, "
                         f"not {row['x']:.3f} {row['y']:.3f}")
        if component["orient"] != row["orient"]:
            found.append(f"orientation {component['orient']}, not {row['orient']}")
        if component["status"] not in ("FIXED", "FIRM"):
            found.append(f"{component['status']}, not FIXED")
        pins = inst_pins.get(name, {})
        for pin in sorted(set(pins) | set(row["pins"])) if name not in used else []:
            if pins.get(pin) != row["pins"].get(pin):
                found.append(f"pin {pin} on {pins.get(pin, 'no net')}, not {row['pins'].get(pin, 'no net')}")
        if found:
            changes += 1
            faults.append(f"{name} changed: {'; '.join(found)}")
    for cluster, names in sorted(missing.items()):
        changes += len(names)
        faults.append(f"{len(names)} cells of {cluster} in the table are missing, {names[0]} first")
    unknown = sorted(name for name in set(components) - set(table) if name.startswith(prefix))
    if unknown:
        changes += len(unknown)
        faults.append(f"{len(unknown)} cells with the prefix are not in the spare table, {unknown[0]} first")

    # Inputs that no tie cell of their own cluster drives
    floating = 0
    for name, row in table.items():
        if row["kind"] == "tie" or name not in components or name in used:
            continue
        for pin, direction in sorted(masters[components[name]["master"]]["pins"].items()):
            if direction != "INPUT":
                continue
            net = pin_nets.get((name, pin))
            if net is None:
                cause = "on no net"
            else:
                drivers = [inst for inst, driver_pin in net_pins[net] if inst in components
                           and masters[components[inst]["master"]]["pins"].get(driver_pin) == "OUTPUT"]
                own = [inst for inst in drivers if table.get(inst, {}).get("kind") == "tie"
                       and table[inst]["cluster"] == row["cluster"]]
                if len(drivers) == 1 and own:
                    continue
                cause = f"net {net} has {', '.join(drivers) or 'no driver'}, no tie cell of {row['cluster']} alone"
            floating += 1
            faults.append(f"floating input {name}/{pin}: {cause}")

    # Complete clusters hold an unused flop and every gate master of the
    # mix unused, each in its place of the table.
    mix = {row["master"] for row in table.values() if row["kind"] == "gate"}
    present = {}
    for name, row in table.items():
        component = components.get(name)
        if row["kind"] == "tie" or name in used or component is None or component["master"] != row["master"]:
            continue
        if (component["x"], component["y"]) != (round(row["x"] * units), round(row["y"] * units)):
            continue
        present.setdefault(row["cluster"], []).append(name)
    clusters = {}
    for cluster, names in present.items():
        kinds = {table[name]["master"] for name in names if table[name]["kind"] == "gate"}
        if mix <= kinds and any(table[name]["kind"] == "flop" for name in names):
            boxes = []
            for name in names:
                component = components[name]
                width, height = masters[component["master"]]["size"]
                x, y = component["x"] / units, component["y"] / units
                boxes.append((x, y, x + width, y + height))
            clusters[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                 (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
    all_clusters = {row["cluster"] for row in table.values()}
    for cluster in sorted(all_clusters - set(clusters)):
        short = sorted(row["master"] for name, row in table.items()
                       if row["cluster"] == cluster and name in used)
        if short:
            reports.append(f"cluster {cluster} is not complete, {', '.join(short)} used")
        else:
            faults.append(f"cluster {cluster} is not complete")

    # Distance of each cell of the function to the nearest complete cluster,
    # and the clusters that are the only one within the bar of some cell
    worst = (0.0, None, None)
    beyond = []
    needed = set()
    if clusters:
        points = list(clusters.items())
        for name in function:
            x, y = centre(name)
            distances = [(abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in points]
            distance, cluster = min(distances)
            if distance > worst[0]:
                worst = (distance, name, cluster)
            if distance > DISTANCE_LIMIT_UM:
                beyond.append(name)
                continue
            within = [cluster for distance, cluster in distances if distance <= DISTANCE_LIMIT_UM]
            if len(within) == 1:
                needed.add(within[0])
    else:
        worst = (float("inf"), None, None)
        faults.append("no cluster is complete")
    safe = sorted(set(clusters) - needed)
    beyond_area = sum(area(name) for name in beyond)

    # Clusters within reach of a control register, each with its mix of
    # unused spares and the nearest cell of a free-running leaf
    control = [centre(name) for name, component in components.items()
               if name.removeprefix("u_core.").startswith(CONTROL_PREFIX) and FLOP.match(component["master"])
               and component["status"] != "UNPLACED"]
    if not control:
        faults.append(f"no placed flop of the control registers ({CONTROL_PREFIX}*)")
    leaves = free_running_leaves(components, all_pins, masters, prefix)
    spans = {}
    for name, row in table.items():
        if row["kind"] == "tie":
            continue
        width, height = masters[row["master"]]["size"]
        low_x, low_y, high_x, high_y = spans.get(row["cluster"], (1e18, 1e18, -1e18, -1e18))
        spans[row["cluster"]] = (min(low_x, row["x"]), min(low_y, row["y"]),
                                 max(high_x, row["x"] + width), max(high_y, row["y"] + height))
    control_lines = []
    leaf_worst = 0.0
    for cluster, (low_x, low_y, high_x, high_y) in sorted(spans.items()):
        cx, cy = (low_x + high_x) / 2, (low_y + high_y) / 2
        reach = min((abs(cx - x) + abs(cy - y) for x, y in control), default=float("inf"))
        if reach > CONTROL_REACH_UM:
            continue
        names = [name for name in present.get(cluster, []) if table[name]["kind"] != "tie"]
        flops = sum(table[name]["kind"] == "flop" for name in names)
        kinds = Counter(table[name]["master"].split("x", 1)[0] for name in names
                        if table[name]["kind"] == "gate")
        short = [f"{kinds[kind]} {kind}" for kind, count in CONTROL_GATES.items() if kinds[kind] < count]
        if flops < CONTROL_FLOPS:
            short.insert(0, f"{flops} flip-flops")
        line = f"control cluster {cluster} {reach:.2f} um from the control registers: {flops} flip-flops"
        if short:
            text = (f"control-register cluster {cluster} holds {', '.join(short)}, not {CONTROL_FLOPS} "
                    f"flip-flops and {min(CONTROL_GATES.values())} of each of {', '.join(CONTROL_GATES)}")
            (reports if any(table[name]["cluster"] == cluster for name in used) else faults).append(text)
        if leaves is None:
            control_lines.append(f"{line}, leaves not checked before the clock tree")
            continue
        nearest = (float("inf"), None)
        for net, cells in leaves.items():
            for inst in cells:
                x, y = centre(inst)
                nearest = min(nearest, (abs(cx - x) + abs(cy - y), net))
        leaf_worst = max(leaf_worst, nearest[0])
        control_lines.append(f"{line}, free-running leaf {nearest[1]} at {nearest[0]:.2f} um")
        if nearest[0] > LEAF_REACH_UM:
            faults.append(f"no free-running leaf of {LEAF_CLOCK} within {LEAF_REACH_UM:g} um of {cluster}, "
                          f"the nearest is {nearest[1]} at {nearest[0]:.2f} um")

    # Every cell with the prefix counts, so that a cell outside the table
    # is no way round the bar.
    spare_cells = spare_flops = tie_cells = 0
    for name, component in components.items():
        if not name.startswith(prefix) or name in used:
            continue
        if table.get(name, {}).get("kind") == "tie" or component["master"].startswith("TIE"):
            tie_cells += 1
            continue
        spare_cells += 1
        spare_flops += component["master"].startswith(("SDF", "DFF"))
    share = 100.0 * spare_cells / len(function)
    share_with_ties = 100.0 * (spare_cells + tie_cells) / len(function)

    judged = final and not used
    print(f"spare check: {path}, {'final layout' if final else 'stage layout'}"
          f"{f', {len(used)} spares used' if used else ''}")
    print(f"FIGURE spare_cells {spare_cells}")
    print(f"FIGURE spare_flops {spare_flops}")
    print(f"FIGURE spare_tie_cells {tie_cells}")
    print(f"FIGURE spare_function_cells {len(function)}")
    print(f"FIGURE spare_share_pct {share:.2f}")
    print(f"FIGURE spare_share_with_ties_pct {share_with_ties:.2f}")
    print(f"FIGURE spare_clusters_complete {len(clusters)}")
    print(f"FIGURE spare_clusters_safe {len(safe)}")
    print(f"FIGURE spare_distance_um {worst[0]:.2f}")
    print(f"FIGURE spare_cells_beyond_bar {len(beyond)}")
    print(f"FIGURE spare_area_beyond_bar_um2 {beyond_area:.1f}")
    print(f"FIGURE spare_floating_inputs {floating}")
    print(f"FIGURE spare_changes {changes}")
    print(f"FIGURE spare_control_clusters {len(control_lines)}")
    if leaves is not None:
        print(f"FIGURE spare_control_leaf_um {leaf_worst:.2f}")
    for line in control_lines:
        print(line)
    if worst[1]:
        x, y = centre(worst[1])
        print(f"worst cell {worst[1]} at {x:.2f} {y:.2f}, nearest complete cluster {worst[2]}")
    print(f"safe clusters, each of which can lose a kind with every cell still within "
          f"{DISTANCE_LIMIT_UM:g} um: {' '.join(safe) or 'none'}")

    # The share bars hold the final layout of the base, the spares alone
    # against the floor and with their tie cells against the ceiling. A
    # stage before the tree has fewer cells, and a later release fewer
    # unused spares, so both are reported there.
    bars = []
    if share < SHARE_LOW_PCT:
        bars.append(f"spare share {share:.2f} % is under {SHARE_LOW_PCT} %")
    if share_with_ties > SHARE_HIGH_PCT:
        bars.append(f"spare share with tie cells {share_with_ties:.2f} % is over {SHARE_HIGH_PCT:g} %")
    if not judged:
        reports.extend(bars)
        bars = []

    # The distance bar holds every layout of the base. Once spares are used
    # the cells beyond it are reported, and a change takes its next spares
    # from the safe clusters where it can.
    if worst[0] > DISTANCE_LIMIT_UM:
        where = f": cell {worst[1]}, nearest complete cluster {worst[2]}" if worst[1] else ""
        text = (f"spare distance {worst[0]:.2f} um is over {DISTANCE_LIMIT_UM:g} um{where}, "
                f"{len(beyond)} cells ({beyond_area:.1f} um2) beyond it")
        (reports if used else bars).append(text)
    faults = bars + faults
    for report in reports:
        print(f"REPORT: {report}")
    for fault in faults[:40]:
        print(f"FAULT: {fault}")
    if len(faults) > 40:
        print(f"FAULT: {len(faults) - 40} more faults")
    if faults:
        print(f"FAIL: spare check of {path}, {len(faults)} faults")
        return False
    print(f"PASS: spare check of {path}")
    return True


def main():
    parser = argparse.ArgumentParser(description="spare share, distance and ties of each layout")
    parser.add_argument("layouts", nargs="+", help="final DEF")
    parser.add_argument("--stage", action="append", default=[], help="DEF of a stage after the spare stage")
    parser.add_argument("--table", required=True, help="table of the spare stage")
    parser.add_argument("--used", help="spares that a metal-only change has wired up, one a line")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the technology, cells or macros")
    args = parser.parse_args()

    for path in [args.table, *args.layouts, *args.stage, *args.lef, *([args.used] if args.used else [])]:
        if not Path(path).is_file():
            raise CheckError(f"no file {path}")
    masters = read_lefs(args.lef)
    prefix, table = read_table(args.table)
    for name, row in table.items():
        if row["master"] not in masters:
            raise CheckError(f"no LEF for {row['master']} of {name}")
    used = read_used(args.used, table) if args.used else set()
    results = [check(path, table, masters, prefix, True, used) for path in args.layouts]
    results += [check(path, table, masters, prefix, False, used) for path in args.stage]
    return 0 if all(results) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
