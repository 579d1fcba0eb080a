#!/usr/bin/env python3
# ============================================================================
# change_slack.py  Slack at the endpoints of a metal-only change
# ============================================================================
"""Worst setup and hold of the block and of a change's own endpoints.

The endpoints of a change are the pins of its used spares and the base pins
that it moves to a new net, as its spare map lists them. The slacks come
from the endpoint tables of a sign-off timing run, one for each mode and
corner.
"""

import argparse
import sys
from pathlib import Path


def read_map(path):
    spares = set()
    moved = set()
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "move":
            moved.add(fields[2])
        else:
            spares.add(fields[2])
    return spares, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="timing folder of a sign-off run, with MODE/CORNER/sta.tsv")
    parser.add_argument("--map", required=True, help="spare map of the change")
    args = parser.parse_args()

    spares, moved = read_map(args.map)
    tables = sorted(Path(args.timing).glob("*/*/sta.tsv"))
    if not tables:
        sys.exit(f"change_slack: no endpoint table under {args.timing}")

    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'block (ps)':>11} {'change (ps)':>12}  endpoint of the change")
    for table in tables:
        mode, corner = table.parent.parent.name, table.parent.name
        worst = {}
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[2] not in ("setup", "hold"):
                continue
            check, slack, endpoint = fields[2], float(fields[4]) * 1000.0, fields[5]
            block = worst.setdefault(check, [None, None, ""])
            if block[0] is None or slack < block[0]:
                block[0] = slack
            if endpoint.rsplit("/", 1)[0] in spares or endpoint in moved:
                if block[1] is None or slack < block[1]:
                    block[1], block[2] = slack, endpoint
        for check in ("setup", "hold"):
            block, change, endpoint = worst.get(check, [None, None, ""])
            if block is None:
                continue
            change_text = f"{change:12.1f}" if change is not None else f"{'-':>12}"
            print(f"{mode:<6} {corner:<6} {check:<6} {block:11.1f} {change_text}  {endpoint}")


if __name__ == "__main__":
    main()
