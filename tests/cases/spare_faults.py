#!/usr/bin/env python3
# ============================================================================
# spare_faults.py  Spare check inputs with faults, and a used spare
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}")
    return text[:start], text[start:end], text[end:]


def drop_statements(section, keep):
    """A DEF section without the statements that keep() refuses, with its
    count line set again."""
    header, body = section.split(";", 1)
    statements = [part for part in body.split(";")[:-1]]
    tail = body.split(";")[-1]
    kept = [statement for statement in statements if keep(statement)]
    header = re.sub(r"\d+\s*$", f"{len(kept)} ", header)
    return ";".join([header] + kept + [tail]), len(statements) - len(kept)


def move_pin(text, inst, pin, net):
    """Text with a pin taken off its net and put on another, whose
    statement starts with its name."""
    old = f"( {inst} {pin} )"
    if text.count(old) != 1:
        sys.exit(f"spare_faults: {old} is not on exactly one net")
    text = text.replace(old, "", 1)
    head = re.search(rf"^(\s*-\s+{re.escape(net)})\s", text, re.M)
    if head is None:
        sys.exit(f"spare_faults: no net {net}")
    return text[:head.end(1)] + f" {old}" + text[head.end(1):]


def read_layout(text):
    """Components by name with master and origin in um, and the pins of
    every net, with the names as the DEF writes them."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    components = {}
    head, section, rest = sections(text, "COMPONENTS")
    for statement in section.split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if match and place:
            components[match.group(1)] = (match.group(2), int(place.group(1)) / units,
                                          int(place.group(2)) / units)
    nets = {}
    head, section, rest = sections(text, "NETS")
    for statement in re.split(r"^\s*-\s+", section, flags=re.M)[1:]:
        net_head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        nets[net_head.split()[0]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_head)
    return components, nets


def free_leaves(components, nets, clock):
    """Leaf nets that the clock reaches through buffers alone, with their
    buffers."""
    inputs = {}
    outputs = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            (outputs if pin == "Y" else inputs).setdefault(inst, net)
    root = next(net for net, pins in nets.items() if ("PIN", clock) in pins)
    leaves = {}
    pending = [root]
    while pending:
        net = pending.pop()
        for inst, pin in nets[net]:
            master = components.get(inst, ("",))[0]
            if master.startswith("BUF") and pin == "A" and inst in outputs:
                pending.append(outputs[inst])
            elif master.startswith(("SDF", "DFF")) and pin == "CLK":
                leaves.setdefault(net, set()).add(inst)
    return {net: cells | {inst for inst, pin in nets[net] if pin == "Y"} for net, cells in leaves.items()}


def main():
    parser = argparse.ArgumentParser(description="spare check inputs with known faults")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("table", help="table of the spare stage")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    table = Path(args.table).read_text()
    grid = {name: (float(x), float(y)) for name, x, y in
            re.findall(r"^# cluster (\S+), grid point (\S+) (\S+)", table, re.M)}
    flops = re.findall(r"^(\S+_flop_\d+)\s", table, re.M)
    rows = {fields[0]: fields for fields in (line.split() for line in table.splitlines())
            if len(fields) >= 7 and not fields[0].startswith("#")}
    if not grid or not flops:
        sys.exit("spare_faults: the table lists no clusters or flops")

    # The four clusters of the southeast corner go. The cells in that corner
    # then lie two pitches or more from the next clusters, over 30 um, and
    # the distance bar must break. One corner cluster alone is covered by its
    # neighbours, since the corner held few cells on the 1.4 layout and holds
    # the hop schedule on the 1.5 layout. The hole of an inner cluster would
    # be covered by its four neighbours to within 16 um.
    corner = max(grid, key=lambda name: grid[name][0] - grid[name][1])
    column, row = map(int, re.match(r".*x(\d+)y(\d+)$", corner).groups())
    clusters = [name for name in grid
                if re.match(rf".*x({column}|{column - 1})y({row}|{row + 1})$", name)]
    pattern = "|".join(re.escape(f"{name}_") for name in clusters)
    head, components, rest = sections(text, "COMPONENTS")
    components, removed = drop_statements(
        components, lambda statement: not re.match(rf"\s*-\s+({pattern})", statement))
    text_removed = head + components + rest
    head, nets, rest = sections(text_removed, "NETS")
    nets, tie_nets = drop_statements(
        nets, lambda statement: not re.match(rf"\s*-\s+({pattern})", statement))
    nets = re.sub(rf"\(\s*({pattern})\S+\s+\S+\s*\)\s*", "", nets)
    (out_dir / "spare_cluster_removed.def").write_text(head + nets + rest)
    print(f"spare_faults: {', '.join(sorted(clusters))} removed, {removed} cells and {tie_nets} tie nets")

    # The clock pin of the first spare flop is taken off its tie net.
    flop = flops[0]
    pin = f"( {flop} CLK )"
    if text.count(pin) != 1:
        sys.exit(f"spare_faults: {pin} is not on exactly one net")
    (out_dir / "spare_input_floating.def").write_text(text.replace(pin, "", 1))
    print(f"spare_faults: {flop}/CLK left floating")

    # Every cell of the first four clusters is copied in place, 56 spare
    # and 12 tie cells, which takes the share with tie cells over 3% and
    # leaves the spares alone near 2.7%.
    copied = sorted(grid)[:4]
    head, components, rest = sections(text, "COMPONENTS")
    header, body = components.split(";", 1)
    copies = []
    for statement in body.split(";")[:-1]:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match and any(match.group(1).startswith(f"{cluster}_") for cluster in copied):
            copies.append(statement.replace(match.group(1), f"{match.group(1)}_copy", 1))
    count = int(re.search(r"(\d+)\s*$", header).group(1))
    header = re.sub(r"\d+\s*$", f"{count + len(copies)} ", header)
    components = ";".join([header, *copies, body])
    (out_dir / "spare_share_excess.def").write_text(head + components + rest)
    print(f"spare_faults: {len(copies)} cells of {', '.join(copied)} copied")

    # A fix uses the XNOR2 of spare_x7y3 as a compare of two combiner flags.
    # Its cluster then lacks that kind, and the cells that only it covered
    # lie beyond 20 um of a complete cluster. On the 1.4 and 1.5 layouts
    # spare_x7y2, the cluster of earlier releases, is safe, so its
    # neighbours cover it.
    gate = next(name for name, fields in rows.items()
                if fields[1] == "spare_x7y3" and fields[3].startswith("XNOR2"))
    outputs = re.findall(r"^\s*-\s+(\S+)\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*\\?u_combiner\.\S+\s+QN\s*\)", text, re.M)
    if len(outputs) < 2:
        sys.exit("spare_faults: fewer than two combiner flop outputs")
    fixed = move_pin(text, gate, "A", outputs[0])
    fixed = move_pin(fixed, gate, "B", outputs[1])
    head, nets, rest = sections(fixed, "NETS")
    count = int(re.search(r"^NETS (\d+)", nets.lstrip("\n")).group(1))
    nets = re.sub(r"^(\s*NETS )\d+", rf"\g<1>{count + 1}", nets, count=1)
    nets = nets.replace(";", f";\n    - fix_compare ( {gate} Y ) + USE SIGNAL ;", 1)
    (out_dir / "spare_xnor_used.def").write_text(head + nets + rest)
    (out_dir / "spare_used.txt").write_text(f"{gate}\n")
    print(f"spare_faults: {gate} used on {outputs[0]} and {outputs[1]}, output on fix_compare")

    # The first cluster of the control-register mix loses its extra cells,
    # the third and fourth flop and the second copy of each gate, in the
    # layout and the table alike.
    control = re.findall(r"^# control-register mix in (\S+)", table, re.M)
    if not control:
        sys.exit("spare_faults: the table lists no cluster of the control-register mix")
    cluster = control[0]
    seen = set()
    extra = []
    for name, fields in rows.items():
        if fields[1] != cluster or fields[2] == "tie":
            continue
        if fields[2] == "flop" and int(name.rsplit("_", 1)[1]) >= 2:
            extra.append(name)
        elif fields[3].startswith(("AO21", "AO22", "OA21", "NAND2", "NOR2")):
            if fields[3] in seen:
                extra.append(name)
            seen.add(fields[3])
    head, components, rest = sections(text, "COMPONENTS")
    components, removed = drop_statements(
        components, lambda statement: not re.match(r"\s*-\s+(\S+)", statement)
        or re.match(r"\s*-\s+(\S+)", statement).group(1) not in extra)
    plain = head + components + rest
    for name in extra:
        plain = re.sub(rf"\(\s*{re.escape(name)}\s+\S+\s*\)\s*", "", plain)
    (out_dir / "spare_control_mix.def").write_text(plain)
    (out_dir / "spare_control_mix.txt").write_text(
        "\n".join(line for line in table.splitlines() if line.split()[:1] not in ([name] for name in extra)) + "\n")
    print(f"spare_faults: {removed} extra cells of {cluster} removed, {', '.join(extra[:3])} first")

    # Every free-running leaf with a cell within 13 um of the same cluster
    # is hung on the combiner's coarse gate, so that no leaf beside the
    # cluster runs free. The margin covers the cells' size, since this
    # script takes their origins.
    cells, nets = read_layout(text)
    members = [(float(fields[4]), float(fields[5])) for fields in rows.values()
               if fields[1] == cluster and fields[2] != "tie"]
    cx = (min(x for x, _ in members) + max(x for x, _ in members)) / 2
    cy = (min(y for _, y in members) + max(y for _, y in members)) / 2
    gate_output = next(net for net, pins in nets.items() if ("u_combiner.combiner_clock_gate.u_cell", "GCLK") in pins)
    gated = text
    hung = []
    for net, leaf_cells in sorted(free_leaves(cells, nets, "clk_core").items()):
        if min(abs(cells[inst][1] - cx) + abs(cells[inst][2] - cy) for inst in leaf_cells) > 13.0:
            continue
        driver = next(inst for inst, pin in nets[net] if pin == "Y")
        gated = move_pin(gated, driver, "A", gate_output)
        hung.append(net)
    if not hung:
        sys.exit(f"spare_faults: no free-running leaf lies near {cluster}")
    (out_dir / "spare_leaf_gated.def").write_text(gated)
    print(f"spare_faults: {', '.join(hung)} hung on {gate_output}, the output of the combiner's coarse gate")


if __name__ == "__main__":
    main()
