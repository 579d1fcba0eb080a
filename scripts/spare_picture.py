#!/usr/bin/env python3
# ============================================================================
# spare_picture.py  Final layout with its spare clusters marked
# ============================================================================

import argparse
import re
from pathlib import Path

import klayout.lay as lay

BACKGROUND = 0xFF101418
CORE_CELL  = 0xFF5A6470
MACRO      = 0xFF2E6FA8
OUTLINE    = 0xFFC8C8C8
SPARE_FLOP = 0xFFFF3030
SPARE_GATE = 0xFFFFB000
TIE        = 0xFF40D0FF
CLUSTER    = 0xFFF0F040
USED       = 0xFF40FF60
SPENT      = 0xFFFF40FF
BOX_MARGIN = 1.5


def main():
    parser = argparse.ArgumentParser(description="PNG of a DEF with its spare clusters marked")
    parser.add_argument("def_file")
    parser.add_argument("--table", required=True, help="table of the spare stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro")
    parser.add_argument("--width", type=int, default=720)
    parser.add_argument("--used", help="list of the spares that a change uses, marked apart with their clusters")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    cells = re.findall(r"^\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRMPLACED) \( (-?\d+) (-?\d+) \)", components, re.M)

    spares = {}
    for line in Path(args.table).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 7 and not fields[0].startswith("#") and fields[0] != "name":
            spares[fields[0]] = (fields[1], fields[2])

    used = set()
    if args.used:
        used = {line.split()[0] for line in Path(args.used).read_text().splitlines() if line.strip()}
        unknown = used - set(spares)
        if unknown:
            raise SystemExit(f"spare_picture: {len(unknown)} used cells are not spares, {sorted(unknown)[0]} first")
    spent = {spares[name][0] for name in used}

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
    for name, master, x, y in cells:
        if master in macro_sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if name not in spares:
            point(int(x), int(y), CORE_CELL)
    for name, master, x, y in cells:
        if master in macro_sizes:
            box_width, box_height = macro_sizes[master]
            x0, y0 = int(x), int(y)
            for column in range(int(box_width * units * scale)):
                for row in range(int(box_height * units * scale)):
                    point(x0 + column / scale, y0 + row / scale, MACRO)

    # Spares, then a box round each cluster
    boxes = {}
    marked = 0
    for name, master, x, y in cells:
        if name not in spares:
            continue
        cluster, kind = spares[name]
        x, y = int(x), int(y)
        colour = USED if name in used else {"flop": SPARE_FLOP, "gate": SPARE_GATE}.get(kind, TIE)
        point(x, y, colour, size=3 if kind != "tie" else 2)
        low_x, low_y, high_x, high_y = boxes.get(cluster, (x, y, x, y))
        boxes[cluster] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
        marked += 1
    if marked != len(spares):
        raise SystemExit(f"spare_picture: {len(spares)} cells in the table, {marked} in the DEF")
    margin = BOX_MARGIN * units
    for cluster, (low_x, low_y, high_x, high_y) in boxes.items():
        edge = SPENT if cluster in spent else CLUSTER
        low_x, low_y, high_x, high_y = low_x - margin, low_y - margin, high_x + margin, high_y + margin
        steps = int((high_x - low_x) * scale) + 1
        for step in range(steps + 1):
            x = low_x + step / scale
            point(x, low_y, edge)
            point(x, high_y, edge)
        steps = int((high_y - low_y) * scale) + 1
        for step in range(steps + 1):
            y = low_y + step / scale
            point(low_x, y, edge)
            point(high_x, y, edge)

    for column in range(width):
        picture.set_pixel(column, 0, OUTLINE)
        picture.set_pixel(column, height - 1, OUTLINE)
    for row in range(height):
        picture.set_pixel(0, row, OUTLINE)
        picture.set_pixel(width - 1, row, OUTLINE)
    picture.write_png(args.out)
    print(f"spare_picture: {marked} spare and tie cells in {len(boxes)} clusters marked in {args.out}, "
          f"{len(used)} used in {len(spent)} clusters")


if __name__ == "__main__":
    main()
