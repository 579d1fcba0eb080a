#!/usr/bin/env python3
# ============================================================================
# abstract_faults.py  LEF abstract copy with broken blockages and pins
# ============================================================================

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)
text = source.read_text()


def replace(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{source}: {what} not found")


obs_start = text.index("\n  OBS\n")
head, obs = text[:obs_start], text[obs_start:]

# M6 unblocked, and M3 blocked over the west half only
obs, removed = re.subn(r"\n    LAYER M6 ;\n     RECT [^;]*;", "", obs)
if removed != 1:
    sys.exit(f"{source}: no M6 blockage")
obs, shrunk = re.subn(r"(\n    LAYER M3 ;\n     RECT\s+\S+\s+\S+\s+)(\S+)", lambda m: m.group(1) + "60", obs)
if shrunk != 1:
    sys.exit(f"{source}: no M3 blockage")
text = head + obs

# VDD straps on M8
replace(r"(PIN VDD\n.*?LAYER )M9", r"\g<1>M8", "VDD pin")

# adc_valid pulled 1 um inside the west edge
replace(r"(PIN adc_valid\n.*?RECT\s+)0 (\S+) (\S+)",
        lambda m: f"{m.group(1)}1 {m.group(2)} {float(m.group(3)) + 1:g}", "adc_valid pin")

# dac_valid left out
replace(r"  PIN dac_valid\n.*?END dac_valid\n", "", "dac_valid pin")

# Outline 1 um short in x
replace(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) - 1:g} BY", "outline")

target.write_text(text)
print(f"{target}: six faults written")
