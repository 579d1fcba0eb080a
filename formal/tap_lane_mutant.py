#!/usr/bin/env python3
# ============================================================================
# tap_lane_mutant.py  Tap lane with the original and mutant lane sums
# ============================================================================

import argparse
import re
import sys

ORIGINAL_CONDITION = "product_slot & product_active & product_tap[2]"

# The lane-sum register, as written in the lane
SUM_BLOCK = re.compile(
    r"(  always_ff @\(posedge gated_clock\) begin\n"
    r"    if \((?P<condition>[^\n]*)\) begin\n"
    r"      lane_sum_i <= [^\n]*\n"
    r"      lane_sum_q <= [^\n]*\n"
    r"    end\n"
    r"  end\n)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lane", help="the lane's RTL")
    parser.add_argument("output")
    parser.add_argument("--condition", required=True, help="load condition of the mutant's lane sums")
    args = parser.parse_args()

    with open(args.lane) as source:
        text = source.read()

    # Exactly one lane-sum register with the known condition
    blocks = [block for block in SUM_BLOCK.finditer(text) if block.group("condition") == ORIGINAL_CONDITION]
    if len(blocks) != 1 or len(SUM_BLOCK.findall(text)) != 1:
        sys.exit(f"{args.lane}: expected one lane-sum register loaded on '{ORIGINAL_CONDITION}'")
    block = blocks[0]

    # Second register pair, loaded on the mutant's condition
    mutant = block.group(1).replace(ORIGINAL_CONDITION, args.condition)
    mutant = mutant.replace("lane_sum_i <=", "mutant_sum_i <=").replace("lane_sum_q <=", "mutant_sum_q <=")
    text = text[:block.end()] + "\n" + mutant + text[block.end():]

    # Module name and ports
    text, renamed = re.subn(r"^module tap_lane #", "module tap_lane_mutant #", text, flags=re.M)
    text, extended = re.subn(
        r"(  output logic \[29:0\]  lane_sum_q)\n\);",
        r"\1,\n  output logic [29:0]  mutant_sum_i,\n  output logic [29:0]  mutant_sum_q\n);",
        text)
    if renamed != 1 or extended != 1:
        sys.exit(f"{args.lane}: module header not as expected")

    with open(args.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
