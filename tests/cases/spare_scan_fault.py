#!/usr/bin/env python3
# ============================================================================
# spare_scan_fault.py  Netlist with a clocked spare flop on no chain
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SPARE_FLOP = "spare_x7y2_flop_0"


def main():
    parser = argparse.ArgumentParser(description="netlist with one spare flop clocked and left off the chains")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()

    # Clock-tree leaf of a combiner flop, in the column of the spare
    combiner = re.search(r"^\s*SDF\S+\s+\\u_combiner\.\S+\s+\((.*?)\);", text, re.M | re.S)
    leaf = re.search(r"\.CLK\((\S+?)\)", combiner.group(1)) if combiner else None
    spare = re.search(rf"^\s*SDF\S+\s+{SPARE_FLOP}\s+\((.*?)\);", text, re.M | re.S)
    pin = re.search(r"\.CLK\((\S+?)\)", spare.group(1)) if spare else None
    if not leaf or not pin:
        sys.exit(f"spare_scan_fault: no combiner flop or no {SPARE_FLOP} with a clock pin")

    # The spare keeps D, SE and SI on their tie nets.
    start = spare.start(1) + pin.start(1)
    end = spare.start(1) + pin.end(1)
    Path(args.output).write_text(text[:start] + leaf.group(1) + text[end:])
    print(f"spare_scan_fault: {SPARE_FLOP}/CLK moved from {pin.group(1)} to the leaf net {leaf.group(1)}")


if __name__ == "__main__":
    main()
