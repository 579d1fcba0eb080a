#!/usr/bin/env python3
# ============================================================================
# spare_map.py  Release 1.3 logic mapped onto the 1.2 spares
# ============================================================================
"""Writes the spare map of release 1.3 and its estimate.

The logic below is the change between the 1.2 and 1.3 RTL, written on the
nets of the routed 1.2 layout in the kinds that the spare clusters hold.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# ----------------------------------------------------------------------------
# Nets of the 1.2 layout
# ----------------------------------------------------------------------------

# An existing net is named by a pin that it drives or loads, a register's
# QN where there is one. A name ending in _n is the complement.
ADDRESS = "u_table_access.access_address[{}]$_DFFE_PP_"
READ    = "u_control_registers.access_read_data[{}]$_DFFE_PP_"

NETS = {
    "respond":      "_27915_/Y",                                  # state == RESPOND, enable of the response
    "failing":      "_38616_/Y",                                  # D of response_error, ahead of its hold buffer
    "write_errors": "_38349_/Y",                                  # write to ERRORS in its control cycle
    "data_6_n":     "u_table_access.access_write_data[6]$_DFFE_PP_/QN",
    "write":        "u_table_access.access_write$_DFFE_PP_/QN:inverted",
    "reset_n":      "u_control_registers.local_reset$_DFF_P_/QN",
}
for bit in range(12):
    NETS[f"address_{bit}_n"] = ADDRESS.format(bit) + "/QN"
    NETS[f"address_{bit}"] = ADDRESS.format(bit) + "/QN:inverted"

# Free-running leaves of clk_core, all routed below M6. Each leaf takes at
# most one pair on a long stub, since two pairs on leaf 24 moved its group
# by 10.6 ps (run R16b).
LEAVES = {
    "spare_x4y2": "clknet_leaf_24_clk_core",
    "spare_x5y1": "clknet_leaf_23_clk_core",
    "spare_x5y2": "clknet_leaf_23_clk_core",
    "spare_x5y3": "clknet_leaf_21_clk_core",
    "spare_x6y1": "clknet_leaf_25_clk_core",
    "spare_x6y2": "clknet_leaf_25_clk_core",
    "spare_x6y3": "clknet_leaf_21_clk_core",
}

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------

# Each row: function, kind, cluster, output, inputs by pin. An input names a
# key of NETS, a new net (the output of another row), "low" for the cell's
# own tie-low net, or "old:INST/PIN" for the net that INST/PIN has in 1.2,
# which then moves to the row's output. Unlisted inputs keep their ties.
LOGIC = []


def cell(function, kind, cluster, output, **inputs):
    LOGIC.append((function, kind, cluster, output, inputs))


# Flag and capture enable
cell("access_failed",     "AND2",  "spare_x5y2", "access_failed", A="respond", B="failing")
cell("capture",           "AND2",  "spare_x5y1", "capture", A="access_failed", B="access_error_seen_n")
cell("write_data_6",      "XNOR2", "spare_x6y2", "write_data_6", A="data_6_n")
cell("clear_access_error", "AND2", "spare_x6y2", "clear_access_error", A="write_errors", B="write_data_6")
cell("flag_kept",         "NOR2",  "spare_x5y2", "flag_kept", A="access_error_seen_n", B="clear_access_error")
cell("access_error_seen.next", "OA21", "spare_x5y2", "access_error_seen.next",
     A1="access_failed", A2="flag_kept", B="reset_n")
cell("access_error_seen", "FLOP",  "spare_x5y2", "access_error_seen_n", D="access_error_seen.next")

# Decode of ERROR_ADDRESS and ERRORS reads. Address bits 5:3 and the write
# flag go through one OR4 and the low bits of each address through an OR3,
# side by side, to keep the read select within three gates of the address
# register (run R16 lost 10.6 ps on a chain of five).
cell("high_or_write",     "OR4",   "spare_x5y1", "high_or_write", A="address_5", B="address_4", C="address_3", D="write")
cell("address_1_n",       "INV",   "spare_x5y1", "address_1_n_copy", A="address_1")
cell("low_not_6",         "OR3",   "spare_x5y1", "low_not_6", A="address_0", B="address_2_n", C="address_1_n_copy")
cell("low_not_5",         "OR3",   "spare_x6y1", "low_not_5", A="address_1", B="address_2_n", C="address_0_n")
cell("not_read_6",        "OR2",   "spare_x5y1", "not_read_6", A="high_or_write", B="low_not_6")
cell("not_read_5",        "OR2",   "spare_x6y1", "not_read_5", A="high_or_write", B="low_not_5")
cell("select_n",          "OR2",   "spare_x5y2", "select_n", A="not_read_6", B="access_error_seen_n")
cell("flag_read_n",       "OR2",   "spare_x6y2", "flag_read_n", A="not_read_5", B="access_error_seen_n")
cell("flag_read",         "XNOR2", "spare_x6y1", "flag_read", A="flag_read_n")
cell("access_error.next", "AND2",  "spare_x6y1", "access_error.next",
     A="old:u_control_registers.access_error$_DFFE_PP_/D", B="not_read_6")

# Bits of ERROR_ADDRESS, two a cluster. Type x holds with OA21 and NAND2 and
# reads with NOR2 and OR2, type y holds with AO22 and reads with AO21, both
# on a local complement of the capture enable.
PLACES = [
    (0,  "spare_x5y1", "x"), (1,  "spare_x5y1", "y"),
    (2,  "spare_x6y1", "x"), (3,  "spare_x6y1", "y"),
    (4,  "spare_x6y2", "x"), (5,  "spare_x6y2", "y"),
    (6,  "spare_x6y3", "x"), (7,  "spare_x6y3", "y"),
    (8,  "spare_x4y2", "x"), (10, "spare_x4y2", "y"),
    (9,  "spare_x5y3", "x"), (11, "spare_x5y3", "y"),
    (12, "spare_x5y2", "y"),
]
local_enables = set()

# The read select of the second form is a local inverter of select_n, an
# XNOR2 where the cluster's inverters are spent, so that no weak gate drives
# the select across the clusters.
SELECT_KIND = {
    "spare_x4y2": "XNOR2", "spare_x5y1": "XNOR2", "spare_x5y2": "INV", "spare_x5y3": "XNOR2",
    "spare_x6y1": "INV", "spare_x6y2": "INV", "spare_x6y3": "INV",
}
for bit, cluster, kind in PLACES:
    name = f"error_address[{bit}]"
    stored_n = f"error_address_{bit}_n"
    source = "address_write" if bit == 12 else f"address_{bit}"
    if bit == 12:
        NETS["address_write"] = NETS["write"]
    enable_n = f"capture_n.{cluster}"
    select = f"select.{cluster}"
    if cluster not in local_enables:
        local_enables.add(cluster)
        cell(f"capture_n.{cluster}", "INV", cluster, enable_n, A="capture")
    if bit in (8, 9):
        cell(f"{name}.address", "INV", cluster, f"address_{bit}.copy", A=f"address_{bit}_n")
        source = f"address_{bit}.copy"
    old = "old:" + READ.format(bit) + "/D"
    if kind == "x":
        cell(f"{name}.held", "NAND2", cluster, f"{name}.held", A=enable_n, B=stored_n)
        cell(f"{name}.next", "OA21", cluster, f"{name}.next", A1=enable_n, A2=source, B=f"{name}.held")
        cell(f"{name}.read_n", "NOR2", cluster, f"{name}.read", A="select_n", B=stored_n)
        if bit == 6:
            cell(f"access_read_data[{bit}].next", "OR3", cluster, f"access_read_data[{bit}].next",
                 A=old, B=f"{name}.read", C="flag_read")
        else:
            cell(f"access_read_data[{bit}].next", "OR2", cluster, f"access_read_data[{bit}].next",
                 A=old, B=f"{name}.read")
    else:
        cell(f"{name}.stored", "INV", cluster, f"{name}.stored", A=stored_n)
        cell(f"{name}.next", "AO22", cluster, f"{name}.next",
             A1="capture", A2=source, B1=enable_n, B2=f"{name}.stored")
        cell(select, SELECT_KIND[cluster], cluster, select, A="select_n")
        cell(f"access_read_data[{bit}].next", "AO21", cluster, f"access_read_data[{bit}].next",
             A1=select, A2=f"{name}.stored", B=old)
    cell(name, "FLOP", cluster, stored_n, D=f"{name}.next")

# Registers whose next state changes with the same support
SAME_SUPPORT = {"u_control_registers.access_error"}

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


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

def net_name(output):
    return "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", output).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="final DEF of the base")
    parser.add_argument("--spares", required=True, help="table of the spare stage")
    parser.add_argument("--out", required=True, help="spare map to write")
    parser.add_argument("--estimate", help="estimate to write")
    parser.add_argument("--top-layer", default="M5", help="highest layer that a rerouted net may use")
    parser.add_argument("--cones", help="new and changed registers from eco/patch_cells.py --report")
    args = parser.parse_args()

    places, pin_net, net_pins, net_layers = read_def(args.def_file)
    spares = read_spares(args.spares)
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

    # Spares by cluster and master, in name order
    free = {}
    for name in sorted(spares, key=lambda n: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", n)]):
        row = spares[name]
        if row["kind"] != "tie":
            free.setdefault((row["cluster"], row["master"]), []).append(name)

    # Every output net of the logic
    outputs = {}
    for function, kind, cluster, output, inputs in LOGIC:
        outputs[output] = function
    rows = []
    moves = []
    used = {}
    for function, kind, cluster, output, inputs in LOGIC:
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
            elif source in NETS:
                net = existing(NETS[source])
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
        leaf = LEAVES[cluster]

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
    # in the synthesized 1.3 RTL: its new registers are the used
    # flip-flops, and each register that reads more takes a new D. The
    # access_error decode changes with the same support, so the extraction
    # cannot see it, and equivalence holds it instead.
    if args.cones:
        new_registers = set()
        changed_registers = set()
        for line in Path(args.cones).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "new":
                new_registers.add(fields[1])
            elif fields and fields[0] == "changed":
                changed_registers.add(fields[1])
        flops = {f"u_control_registers.{function}" for function, kind, *_ in rows if kind == "FLOP"}
        if flops != new_registers:
            errors.append(f"the map's flip-flops differ from the new registers: "
                          f"{sorted(flops ^ new_registers)}")
        moved = {reference.rsplit("/", 1)[0].split("$")[0] for reference, _, _ in moves
                 if reference.endswith("/D")}
        if not changed_registers <= moved:
            errors.append(f"registers that read more keep their D: {sorted(changed_registers - moved)}")
        unexpected = moved - changed_registers - SAME_SUPPORT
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
    lines = ["# generated by eco/spare_map.py from the final DEF of release 1.2; do not edit",
             "# cell rows: function, kind, spare, cluster, then each wired pin as PIN=net",
             "# move rows: a pin of the 1.2 layout, its new net and its 1.2 net",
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
        report = ["Estimate of the release 1.3 change on the 1.2 base", ""]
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
