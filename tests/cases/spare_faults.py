#!/usr/bin/env python3
# ============================================================================
# spare_faults.py  Layouts with a spare cluster removed or an input floating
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
    if not grid or not flops:
        sys.exit("spare_faults: the table lists no clusters or flops")

    # The cluster in the southeast corner goes. A corner cluster has
    # neighbours on two sides only, so the cells in its corner then lie one
    # and a half pitches one way and half a pitch the other from the next
    # clusters, about 32 um at the corner itself, and the distance bar must
    # break. The hole of an inner cluster would be covered by its four
    # neighbours to within 16.5 um.
    cluster = max(grid, key=lambda name: grid[name][0] - grid[name][1])
    prefix = f"{cluster}_"
    head, components, rest = sections(text, "COMPONENTS")
    components, removed = drop_statements(
        components, lambda statement: not re.match(rf"\s*-\s+{re.escape(prefix)}", statement))
    text_removed = head + components + rest
    head, nets, rest = sections(text_removed, "NETS")
    nets, tie_nets = drop_statements(
        nets, lambda statement: not re.match(rf"\s*-\s+{re.escape(prefix)}", statement))
    nets = re.sub(rf"\(\s*{re.escape(prefix)}\S+\s+\S+\s*\)\s*", "", nets)
    (out_dir / "spare_cluster_removed.def").write_text(head + nets + rest)
    print(f"spare_faults: {cluster} removed, {removed} cells and {tie_nets} tie nets")

    # The clock pin of the first spare flop is taken off its tie net.
    flop = flops[0]
    pin = f"( {flop} CLK )"
    if text.count(pin) != 1:
        sys.exit(f"spare_faults: {pin} is not on exactly one net")
    (out_dir / "spare_input_floating.def").write_text(text.replace(pin, "", 1))
    print(f"spare_faults: {flop}/CLK left floating")


if __name__ == "__main__":
    main()
