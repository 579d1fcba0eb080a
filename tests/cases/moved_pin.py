#!/usr/bin/env python3
# ============================================================================
# moved_pin.py  LEF abstract copy with one pin shape moved
# ============================================================================

import re
import sys
from pathlib import Path

source, target, pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
target.parent.mkdir(parents=True, exist_ok=True)
text = source.read_text()

# The first rectangle of the pin moves two M4 tracks (0.096 um) along its
# edge, so the pin stays on the outline and only its place changes.
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
if not block:
    sys.exit(f"{source}: no pin {pin}")
shape = re.compile(r"(RECT\s+)(\S+) (\S+) (\S+) (\S+)")


def moved(match):
    x_low, y_low, x_high, y_high = (float(value) for value in match.group(2, 3, 4, 5))
    if x_high - x_low > y_high - y_low:
        y_low, y_high = y_low + 0.096, y_high + 0.096
    else:
        x_low, x_high = x_low + 0.096, x_high + 0.096
    return match.group(1) + " ".join(f"{value:g}" for value in (x_low, y_low, x_high, y_high))


pin_text, count = shape.subn(moved, block.group(0), count=1)
if count != 1:
    sys.exit(f"{source}: pin {pin} has no rectangle")
target.write_text(text[:block.start()] + pin_text + text[block.end():])
print(f"moved the first shape of {pin} by 0.096 um into {target}")
