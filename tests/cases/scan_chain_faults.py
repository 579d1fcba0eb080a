#!/usr/bin/env python3
# ============================================================================
# scan_chain_faults.py  Netlist copy with one scan flop out of shift
# ============================================================================
# The chain still traces whole, so only the shift run can find the fault.

import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_sim import MACRO_MODELS, Netlist, cell_models, port_directions
from scan_shift import trace_chain

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)
netlist = Netlist(source, port_directions([cell_models(target.parent), *MACRO_MODELS]))

# Scan enable of the middle flop of chain 3 tied low
flops, _ = trace_chain(netlist, 3)
victim = flops[len(flops) // 2]
escaped = re.escape("\\" + victim + " ") if not re.fullmatch(r"\w+", victim) else re.escape(victim)
pattern = re.compile(rf"(\b\w+\s+{escaped}\s*\([^;]*?\.SE\()([^()]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
if count != 1:
    sys.exit(f"no SE pin found on {victim}")
target.write_text(text)
print(f"{target}: SE of {victim} (chain 3, flop {len(flops) // 2}) tied low")
