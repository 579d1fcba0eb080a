#!/usr/bin/env python3
# ============================================================================
# control_x_faults.py  Netlist copy whose dac_valid register never clocks
# ============================================================================

import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from gate_sim import MACRO_MODELS, Netlist, cell_models, passes_through, port_directions

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.parent.mkdir(parents=True, exist_ok=True)
netlist = Netlist(source, port_directions([cell_models(target.parent), *MACRO_MODELS]))

# Register behind dac_valid, back through the port buffers
net = "dac_valid"
while True:
    cell, pin = netlist.drivers[net]
    if passes_through(netlist.master(cell)) is None:
        break
    net = netlist.pin_net(cell, "A")
if "CLK" not in netlist.cells[cell][1]:
    sys.exit(f"dac_valid comes from {cell}, which is no register")

# Its clock pin tied low
escaped = re.escape("\\" + cell + " ") if not re.fullmatch(r"\w+", cell) else re.escape(cell)
pattern = re.compile(rf"(\b\w+\s+{escaped}\s*\([^;]*?\.CLK\()([^()]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
if count != 1:
    sys.exit(f"no CLK pin found on {cell}")
target.write_text(text)
print(f"{target}: clock pin of {cell} tied low")
