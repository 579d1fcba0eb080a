#!/usr/bin/env python3
# ============================================================================
# abstract_table.py  Table of a LEF abstract and its comparison
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def table_of(lef_path):
    rows = []
    macro = None
    pin = None
    direction = use = layer = None
    in_obs = False
    for number, line in enumerate(Path(lef_path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]

        # Header and macro
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            rows.append(" ".join(words).lower())
        elif keyword in ("UNITS", "LIBRARY") or (keyword == "END" and words[1:] in (["UNITS"], ["LIBRARY"])):
            continue
        elif keyword == "DATABASE":
            rows.append("units " + " ".join(words[1:]))
        elif keyword == "MACRO":
            macro = words[1]
            rows.append(f"macro {macro}")
        elif keyword in ("FOREIGN", "CLASS", "SIZE") and pin is None and not in_obs:
            rows.append(f"{keyword.lower()} {' '.join(words[1:])}")

        # Pins
        elif keyword == "PIN":
            pin = words[1]
            direction = use = layer = None
        elif keyword == "DIRECTION" and pin:
            direction = words[1]
        elif keyword == "USE" and pin:
            use = words[1]
        elif keyword == "PORT" or (keyword == "END" and len(words) == 1):
            if keyword == "END" and in_obs:
                in_obs = False
            continue
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            shape = " ".join(f"{float(value):.3f}" for value in words[1:5])
            if in_obs:
                rows.append(f"obs {layer} {shape}")
            elif pin:
                rows.append(f"pin {pin} {direction} {use} {layer} {shape}")
            else:
                sys.exit(f"{lef_path}:{number}: shape outside a pin or obstruction")
        elif keyword == "END" and words[1] == pin:
            pin = None
        elif keyword == "END" and words[1] == macro:
            macro = None
        else:
            sys.exit(f"{lef_path}:{number}: line not understood: {line.strip()}")
    if not any(row.startswith("pin ") for row in rows):
        sys.exit(f"{lef_path}: no pin shapes")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the table of a LEF abstract, or compare it with a reference")
    parser.add_argument("lef")
    parser.add_argument("--write", help="table to write")
    parser.add_argument("--source", default="", help="where the LEF came from, for the table's header")
    parser.add_argument("--reference", help="table to compare with")
    args = parser.parse_args()

    rows = table_of(args.lef)
    if args.write:
        header = ["# Abstract of matelasse, one row for each shape, written by",
                  "# scripts/abstract_table.py from " + (args.source or args.lef)]
        Path(args.write).write_text("\n".join(header + rows) + "\n")
        print(f"abstract_table: {len(rows)} rows written to {args.write}")
    if not args.reference:
        return

    reference = [line for line in Path(args.reference).read_text().splitlines() if line and not line.startswith("#")]
    if rows == reference:
        pins = len({row.split()[1] for row in rows if row.startswith("pin ")})
        print(f"PASS: {args.lef} equals the reference abstract, {pins} pins, {len(rows)} rows")
        return
    missing = [row for row in reference if row not in rows]
    extra = [row for row in rows if row not in reference]
    for row in missing[:20]:
        print(f"FAULT: reference row missing: {row}")
    for row in extra[:20]:
        print(f"FAULT: row not in the reference: {row}")
    if len(missing) > 20 or len(extra) > 20:
        print(f"FAULT: {len(missing)} reference rows missing and {len(extra)} rows not in the reference in all")
    if not missing and not extra:
        print("FAULT: the rows are the same but in another order")
    names = sorted({row.split()[1] for row in missing + extra if row.startswith("pin ")})
    print(f"FAIL: {args.lef} differs from the reference abstract; pins changed: {' '.join(names) or 'none'}")
    sys.exit(1)


if __name__ == "__main__":
    main()
