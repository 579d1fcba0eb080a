#!/usr/bin/env python3
# ============================================================================
# eco_picture.py  ECO layout with its added cells marked
# ============================================================================

import argparse
import re
from pathlib import Path

import klayout.lay as lay

BACKGROUND = 0xFF101418
CORE_CELL  = 0xFF5A6470
MACRO      = 0xFF2E6FA8
OUTLINE    = 0xFFC8C8C8
ADDED      = 0xFFFF3030


def main():
    parser = argparse.ArgumentParser(description="PNG of a DEF with the ECO's added cells marked")
    parser.add_argument("def_file")
    parser.add_argument("--changes", action="append", required=True, help="change log of a stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro")
    parser.add_argument("--width", type=int, default=720)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRMPLACED) \( (-?\d+) (-?\d+) \)", components, re.M)

    added = set()
    for path in args.changes:
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if fields and fields[0] == "added":
                added.add(fields[1].replace("\\", ""))

    width = args.width
    scale = width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    picture = lay.PixelBuffer(width, height)
    picture.fill(BACKGROUND)

    def point(x, y, colour, size=1):
        column = int((x - die[0]) * scale)
        row = height - 1 - int((y - die[1]) * scale)
        for dx in range(-(size // 2), size - size // 2):
            for dy in range(-(size // 2), size - size // 2):
                if 0 <= column + dx < width and 0 <= row + dy < height:
                    picture.set_pixel(column + dx, row + dy, colour)

    # Macros as filled boxes of their LEF sizes
    macro_sizes = {}
    for path in args.lef:
        lef = Path(path).read_text()
        for master, box_width, box_height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.M | re.S):
            macro_sizes[master] = (float(box_width), float(box_height))
    marked = 0
    for name, master, x, y in cells:
        x, y = int(x), int(y)
        name = name.replace("\\", "")
        if master in macro_sizes:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        point(x, y, CORE_CELL)
    for name, master, x, y in cells:
        if master in macro_sizes:
            box_width, box_height = macro_sizes[master]
            x0, y0 = int(x), int(y)
            for column in range(int(box_width * units * scale)):
                for row in range(int(box_height * units * scale)):
                    point(x0 + column / scale, y0 + row / scale, MACRO)
    for name, master, x, y in cells:
        if name.replace("\\", "") in added:
            point(int(x), int(y), ADDED, size=5)
            marked += 1
    if marked != len(added):
        raise SystemExit(f"eco_picture: {len(added)} cells in the logs, {marked} in the DEF")

    for column in range(width):
        picture.set_pixel(column, 0, OUTLINE)
        picture.set_pixel(column, height - 1, OUTLINE)
    for row in range(height):
        picture.set_pixel(0, row, OUTLINE)
        picture.set_pixel(width - 1, row, OUTLINE)
    picture.write_png(args.out)
    print(f"eco_picture: {marked} added cells marked in {args.out}")


if __name__ == "__main__":
    main()
