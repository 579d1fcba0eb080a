#!/usr/bin/env python3
# ============================================================================
# pin_faults.py  LEF abstract copies with moved and swapped pins
# ============================================================================

import re
import sys
from pathlib import Path

source, directory, moved, first, second = Path(sys.argv[1]), Path(sys.argv[2]), *sys.argv[3:6]
directory.mkdir(parents=True, exist_ok=True)
text = source.read_text()
width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M).groups())
shape = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+)")


def first_shape(name):
    block = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.S | re.M)
    if not block:
        sys.exit(f"{source}: no pin {name}")
    rect = shape.search(text, block.start(), block.end())
    if not rect:
        sys.exit(f"{source}: pin {name} has no rectangle")
    return rect


def with_shape(base, rect, box):
    return base[:rect.start()] + "RECT  " + " ".join(f"{value:g}" for value in box) + base[rect.end():]


def write(name, copy, what):
    (directory / name).write_text(copy)
    print(f"{directory / name}: {what}")


# Moved two M4 tracks (0.096 um) along its edge, so only its place changes
rect = first_shape(moved)
x_low, y_low, x_high, y_high = (float(value) for value in rect.groups())
if x_high - x_low > y_high - y_low:
    along = (x_low, y_low + 0.096, x_high, y_high + 0.096)
else:
    along = (x_low + 0.096, y_low, x_high + 0.096, y_high)
write("moved_pin.lef", with_shape(text, rect, along), f"{moved} moved 0.096 um along its edge")

# Same pin turned onto the middle of the north edge, on its own layer
depth, length = x_high - x_low, y_high - y_low
if depth < length:
    depth, length = length, depth
centre = round(width / 2, 3)
north = (centre - length / 2, height - depth, centre + length / 2, height)
write("wrong_edge.lef", with_shape(text, rect, north), f"{moved} moved to the north edge")

# Two neighbours of one edge exchange their shapes
rect_first, rect_second = first_shape(first), first_shape(second)
box_first = tuple(float(value) for value in rect_first.groups())
box_second = tuple(float(value) for value in rect_second.groups())
low, high = sorted([(rect_first, box_second), (rect_second, box_first)], key=lambda pair: pair[0].start())
swapped = with_shape(text, high[0], high[1])
swapped = with_shape(swapped, low[0], low[1])
write("swapped_pins.lef", swapped, f"{first} and {second} swapped")
