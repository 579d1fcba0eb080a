#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Logic of a metal-only change mapped onto the spares
# ============================================================================
"""Writes the spare map of a metal-only change and its estimate.

The change's logic comes from a file written on the nets of the routed base
in the kinds that the spare clusters hold. Each line is one of:

    net   NAME PIN                  an existing net by a pin that it drives
                                    or loads, INST/PIN, with :inverted for
                                    the output of an inverter on it
    gate  NAME KIND PIN ...         the output of the one cell of the base
                                    of KIND (AND3, OR3 ..) whose inputs are
                                    the nets of these pins, in any order
    same  REGISTER                  a register whose next state changes with
                                    the same support
    leaf  CLUSTER NET               the clock leaf of a cluster's flip-flops,
                                    if not the nearest free-running one, by
                                    its name or by a pin on it, INST/PIN
    cell  FUNCTION KIND CLUSTER OUTPUT PIN=SOURCE ...

A source names a net of a net or gate line, the output of another cell
line, or "old:INST/PIN" for the net that INST/PIN has in the base, which then
moves to the cell's output. Unlisted inputs keep their ties. The function of
a flip-flop is the name of its register.

A logic file names only pins of kept registers and ports, and finds the
gates between them by gate lines, because a new synthesis of the same RTL
keeps those names and numbers its gates afresh. eco/check_names.py holds a
logic file to that.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

MASTERS = {
    "FLOP": "SDFHx1_ASAP7_75t_L", "INV": "INVx1_ASAP7_75t_R", "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R", "AND2": "AND2x2_ASAP7_75t_R", "OR2": "OR2x2_ASAP7_75t_R",
    "OR3": "OR3x1_ASAP7_75t_R", "OR4": "OR4x1_ASAP7_75t_R", "AO21": "AO21x1_ASAP7_75t_R",
    "OA21": "OA21x2_ASAP7_75t_R", "AO22": "AO22x1_ASAP7_75t_R", "XNOR2": "XNOR2x1_ASAP7_75t_R",
}
OUTPUTS = {"FLOP": "QN"}

# ----------------------------------------------------------------------------
# Layout of the base
# ----------------------------------------------------------------------------


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    places = {}
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and place:
            places[unescape(match.group(1))] = (match.group(2), int(place.group(1)) / units,
                                                int(place.group(2)) / units)
    pin_net = {}
    net_pins = {}
    net_layers = {}
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for statement in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        head, _, wiring = statement.partition("+ ROUTED")
        name = unescape(head.split()[0])
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_pins[name] = pins
        net_layers[name] = sorted(set(re.findall(r"(?:^|\s)(M\d)\s", " " + wiring)))
        for pin in pins:
            pin_net[pin] = name
    return places, pin_net, net_pins, net_layers


def read_spares(path):
    spares = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "name":
            continue
        spares[fields[0]] = {"cluster": fields[1], "kind": fields[2], "master": fields[3],
                             "x": float(fields[4]), "y": float(fields[5]),
                             "pins": dict(item.split("=", 1) for item in fields[7:])}
    return spares


def read_logic(path):
    """Nets, gates, registers of the same support, clock leaves and cells of
    a change."""
    nets = {}
    gates = {}
    same = set()
    leaves = {}
    cells = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "net" and len(fields) == 3:
            nets[fields[1]] = fields[2]
        elif fields[0] == "gate" and len(fields) >= 4:
            gates[fields[1]] = (fields[2], fields[3:])
        elif fields[0] == "same" and len(fields) == 2:
            same.add(fields[1])
        elif fields[0] == "leaf" and len(fields) == 3:
            leaves[fields[1]] = fields[2]
        elif fields[0] == "cell" and len(fields) >= 5 and all("=" in item for item in fields[5:]):
            function, kind, cluster, output = fields[1:5]
            if kind not in MASTERS:
                sys.exit(f"spare_map: {path}:{number}: no spare kind {kind}")
            cells.append((function, kind, cluster, output, dict(item.split("=", 1) for item in fields[5:])))
        else:
            sys.exit(f"spare_map: {path}:{number}: cannot read: {line}")
    if not cells:
        sys.exit(f"spare_map: {path} holds no cell")
    return nets, gates, same, leaves, cells


def free_running_leaves(places, net_pins, clock):
    """Leaf nets that the clock reaches from its pin through buffers alone,
    each with the places of its buffer and its flip-flops."""
    outputs = {(inst, pin): net for net, pins in net_pins.items() for inst, pin in pins if pin == "Y"}
    root = next((net for net, pins in net_pins.items() if ("PIN", clock) in pins), None)
    leaves = {}
    pending = [root] if root else []
    while pending:
        net = pending.pop()
        for inst, pin in net_pins[net]:
            master = places.get(inst, ("",))[0]
            if master.startswith("BUF") and pin == "A" and (inst, "Y") in outputs:
                pending.append(outputs[(inst, "Y")])
            elif master.startswith(("SDF", "DFF")) and pin == "CLK" and not inst.startswith("spare_"):
                leaves.setdefault(net, []).append(inst)
    for net in leaves:
        leaves[net] += [inst for inst, pin in net_pins[net] if pin == "Y"]
    return leaves


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def net_name(output):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", output).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the base")
    parser.add_argument("--spares", required=True, help="table of the spare stage")
    parser.add_argument("--logic", required=True, help="logic of the change")
    parser.add_argument("--clock", default="clk_core", help="clock of the spare flip-flops")
    parser.add_argument("--out", required=True, help="spare map to write")
    parser.add_argument("--estimate", help="estimate to write")
    parser.add_argument("--top-layer", default="M5", help="highest layer that a rerouted net may use")
    parser.add_argument("--cones", help="new and changed registers from eco/patch_cells.py --report")
    args = parser.parse_args()

    places, pin_net, net_pins, net_layers = read_def(args.def_file)
    spares = read_spares(args.spares)
    named_nets, named_gates, same_support, leaves, logic = read_logic(args.logic)
    top = int(args.top_layer[1:])
    errors = []

    # Existing nets
    drivers = {}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)

    def existing(reference):
        inverted = reference.endswith(":inverted")
        inst, pin = reference.split(":")[0].rsplit("/", 1)
        net = pin_net.get((inst, pin))
        if net is None:
            errors.append(f"no net on {inst}/{pin}")
            return "?"
        if inverted:
            inverters = [pin_net.get((load, "Y")) for load, load_pin in net_pins[net]
                         if load_pin == "A" and places.get(load, ("",))[0].startswith("INV")]
            inverters = [name for name in inverters if name]
            if not inverters:
                errors.append(f"no inverter of {net} ({inst}/{pin})")
                return "?"
            net = min(inverters, key=lambda name: len(net_pins[name]))
        return net

    cell_pins = {}
    for (inst, pin), net in pin_net.items():
        cell_pins.setdefault(inst, {})[pin] = net

    # A resized gate keeps its function, so the kind matches the master's
    # name up to its drive.
    def gate_output(name):
        kind, references = named_gates[name]
        inputs = sorted(existing(reference) for reference in references)
        found = [inst for inst, pins in cell_pins.items()
                 if places.get(inst, ("",))[0].startswith(kind + "x") and "Y" in pins
                 and sorted(net for pin, net in pins.items() if pin != "Y") == inputs]
        if len(found) != 1:
            errors.append(f"{len(found)} cells of kind {kind} load exactly {', '.join(inputs)} ({name})")
            return "?"
        return cell_pins[found[0]]["Y"]

    # Spares by cluster and master, in name order
    free = {}
    for name in sorted(spares, key=lambda n: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", n)]):
        row = spares[name]
        if row["kind"] != "tie":
            free.setdefault((row["cluster"], row["master"]), []).append(name)

    # Every output net of the logic
    outputs = {}
    for function, kind, cluster, output, inputs in logic:
        outputs[output] = function
    rows = []
    moves = []
    used = {}
    for function, kind, cluster, output, inputs in logic:
        master = MASTERS[kind]
        choices = free.get((cluster, master), [])
        if not choices:
            errors.append(f"{cluster} has no free {master} for {function}")
            continue
        spare = choices.pop(0)
        used[function] = spare
        pins = {}
        for pin, source in inputs.items():
            if pin not in spares[spare]["pins"]:
                errors.append(f"{master} has no input {pin} ({function})")
            if source.startswith("old:"):
                net = existing(source[4:])
                moves.append((source[4:], net_name(output), net))
            elif source in outputs:
                net = net_name(source)
            elif source in named_nets:
                net = existing(named_nets[source])
            elif source in named_gates:
                net = gate_output(source)
            else:
                errors.append(f"unknown net {source} ({function})")
                net = "?"
            pins[pin] = net
        output_pin = OUTPUTS.get(kind, "Y")
        pins[output_pin] = net_name(output)
        rows.append((function, kind, spare, cluster, pins))

    # Clock, scan enable and chain of each used flip-flop
    flops = [(function, spare, cluster) for function, kind, spare, cluster, _ in rows if kind == "FLOP"]
    chain_flops = {}
    for net, pins in net_pins.items():
        for inst, pin in pins:
            if pin == "SI" and not inst.startswith("spare_"):
                chain_flops[inst] = net
    scan_rows = []
    neighbours = set()
    by_cluster = {}
    for function, spare, cluster in flops:
        by_cluster.setdefault(cluster, []).append((function, spare))
    for cluster, members in sorted(by_cluster.items()):
        x = sum(spares[spare]["x"] for _, spare in members) / len(members)
        y = sum(spares[spare]["y"] for _, spare in members) / len(members)
        leaf = leaves.get(cluster)
        if leaf is not None and "/" in leaf:
            leaf = existing(leaf)
        if leaf is None:
            # The nearest free-running leaf, by its buffer or a flop
            nearest = None
            for net, cells in free_running_leaves(places, net_pins, args.clock).items():
                for inst in cells:
                    _, px, py = places[inst]
                    distance = abs(px - x) + abs(py - y)
                    if nearest is None or distance < nearest[0]:
                        nearest = (distance, net)
            if nearest is None:
                errors.append(f"no free-running leaf of {args.clock} for {cluster}")
                continue
            leaf = nearest[1]

        # The nearest functional flop on the same leaf, whose output net and
        # scan enable stay below the held layers. A neighbour on another
        # leaf of clk_core would leave the scan hop short of hold by the
        # skew between the leaves (run R16).
        best = None
        for inst, si_net in chain_flops.items():
            qn = pin_net.get((inst, "QN"))
            clock = pin_net.get((inst, "CLK"), "")
            if not qn or clock != leaf or inst not in places or inst in neighbours:
                continue
            successors = [load for load, pin in net_pins[qn] if pin == "SI" and not load.startswith("spare_")]
            if len(successors) != 1:
                continue
            se = pin_net.get((inst, "SE"))
            layers = set(net_layers.get(qn, [])) | set(net_layers.get(se, []))
            if any(int(layer[1:]) > top for layer in layers):
                continue
            _, px, py = places[inst]
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, inst, qn, successors[0], se)
        if best is None:
            errors.append(f"no free flip-flop of {leaf} can take the chain of {cluster}")
            continue
        _, neighbour, neighbour_qn, successor, scan_enable = best
        neighbours.add(neighbour)
        previous = neighbour_qn
        for function, spare in members:
            scan_rows.append((function, spare, cluster, leaf, scan_enable, previous))
            previous = next(row for row in rows if row[2] == spare)[4]["QN"]
        moves.append((f"{successor}/SI", previous, pin_net[(successor, "SI")]))
        for function, spare in members:
            row = next(row for row in rows if row[2] == spare)
            row[4]["CLK"] = leaf
            row[4]["SE"] = scan_enable
        for (function, spare, _, _, _, si_net) in scan_rows[-len(members):]:
            row = next(row for row in rows if row[2] == spare)
            row[4]["SI"] = si_net

    # The registers of the map must be those that the cone extraction finds
    # in the synthesized RTL of the change: its new registers are the used
    # flip-flops, and each register that reads more takes a new D. A
    # register whose next state changes with the same support is listed in
    # the logic, since the extraction cannot see it, and equivalence holds
    # it instead.
    if args.cones:
        new_registers = set()
        changed_registers = set()
        for line in Path(args.cones).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "new":
                new_registers.add(fields[1])
            elif fields and fields[0] == "changed":
                changed_registers.add(fields[1])
        flops = {function for function, kind, *_ in rows if kind == "FLOP"}
        if flops != new_registers:
            errors.append(f"the map's flip-flops differ from the new registers: "
                          f"{sorted(flops ^ new_registers)}")
        moved = {reference.rsplit("/", 1)[0].split("$")[0] for reference, _, _ in moves
                 if reference.endswith("/D")}
        if not changed_registers <= moved:
            errors.append(f"registers that read more keep their D: {sorted(changed_registers - moved)}")
        unexpected = moved - changed_registers - same_support
        if unexpected:
            errors.append(f"D moved on registers that the extraction does not find: {sorted(unexpected)}")

    # Every existing net that the change loads or cuts must lie below the
    # held layers, since it is routed again.
    touched = Counter()
    for _, _, spare, _, pins in rows:
        for pin, net in pins.items():
            if not net.startswith("eco_"):
                touched[net] += 1
    for reference, net, old in moves:
        touched[old] += 1
    for net in touched:
        if net in net_layers and any(int(layer[1:]) > top for layer in net_layers[net]):
            errors.append(f"net {net} is routed on {','.join(net_layers[net])}, above {args.top_layer}")

    if errors:
        for error in errors:
            print(f"spare_map: {error}", file=sys.stderr)
        sys.exit(1)

    # Table
    lines = [f"# generated by eco/spare_map.py from {args.def_file} and {args.logic}; do not edit",
             "# cell rows: function, kind, spare, cluster, then each wired pin as PIN=net",
             "# move rows: a pin of the base, its new net and its net in the base",
             f"{'#function':<36} {'kind':<6} {'spare':<22} {'cluster':<11} pins"]
    for function, kind, spare, cluster, pins in rows:
        wired = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
        lines.append(f"{function:<36} {kind:<6} {spare:<22} {cluster:<11} {wired}")
    for reference, net, old in moves:
        lines.append(f"{'move':<36} {'-':<6} {reference:<56} {net} {old}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Estimate: spares by kind and cluster, new nets with their half
    # perimeters, the existing nets routed again, the clock and chain of
    # each flip-flop
    if args.estimate:
        def centre(inst):
            if inst in spares:
                return spares[inst]["x"], spares[inst]["y"]
            _, x, y = places[inst]
            return x, y

        members = {}
        for function, kind, spare, cluster, pins in rows:
            for pin, net in pins.items():
                members.setdefault(net, []).append(spare)
        for reference, net, old in moves:
            members.setdefault(net, []).append(reference.rsplit("/", 1)[0])
        report = [f"Estimate of the change in {args.logic} on {args.def_file}", ""]
        kinds = Counter((cluster, kind) for _, kind, _, cluster, _ in rows)
        clusters = sorted({cluster for _, _, _, cluster, _ in rows})
        kind_names = sorted({kind for _, kind, _, _, _ in rows})
        report.append(f"{'cluster':<12}" + "".join(f"{kind:>6}" for kind in kind_names) + f"{'all':>6}")
        for cluster in clusters:
            report.append(f"{cluster:<12}" + "".join(f"{kinds[(cluster, kind)]:>6}" for kind in kind_names)
                          + f"{sum(kinds[(cluster, kind)] for kind in kind_names):>6}")
        report.append(f"{'all':<12}" + "".join(f"{sum(kinds[(c, kind)] for c in clusters):>6}" for kind in kind_names)
                      + f"{len(rows):>6}")
        report.append("")
        report.append("Nets with their half perimeter (um), new nets first")
        total = 0.0
        for net in sorted(members, key=lambda n: (not n.startswith("eco_"), n)):
            points = [centre(inst) for inst in members[net]]
            if not net.startswith("eco_"):
                points += [centre(inst) for inst, _ in net_pins.get(net, []) if inst in places or inst in spares]
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
            total += length if net.startswith("eco_") else 0.0
            layers = ",".join(net_layers.get(net, [])) or "new"
            report.append(f"  {net:<44} {length:7.1f}  {layers}")
        report.append(f"  {len([n for n in members if n.startswith('eco_')])} new nets, {total:.1f} um of half perimeter")
        report.append(f"  {len(touched)} existing nets loaded, cut or moved")
        report.append("")
        report.append("Flip-flops: clock leaf, scan enable and scan input")
        for function, spare, cluster, leaf, scan_enable, si_net in scan_rows:
            driver = drivers.get(leaf, ("?",))[0]
            lx, ly = centre(driver) if driver in places else (0.0, 0.0)
            sx, sy = centre(spare)
            report.append(f"  {function:<22} {spare:<20} {leaf:<26} stub {abs(lx - sx) + abs(ly - sy):5.1f}  "
                          f"SE {scan_enable:<10} SI {si_net}")
        Path(args.estimate).write_text("\n".join(report) + "\n")
    print(f"spare_map: {len(rows)} spares, {len(flops)} flip-flops, {len(moves)} moved pins")


if __name__ == "__main__":
    main()
