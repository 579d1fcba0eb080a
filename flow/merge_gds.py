# ============================================================================
# merge_gds.py  Final GDS from the DEF and the kit's layouts
# ============================================================================

import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("--allow-empty", action="append", default=[])
parser.add_argument("--top", required=True)
parser.add_argument("def_file")
parser.add_argument("gds_file")
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------------

# The technology's own LEF paths count from the DEF's folder, so every LEF
# is named with its full path instead; otherwise the vias are lost.
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"merge_gds: no cell {arguments.top} in {arguments.def_file}")

# ----------------------------------------------------------------------------
# Cell and macro layouts
# ----------------------------------------------------------------------------

for gds in arguments.gds:
    layout.read(gds)

# Every placed master must have a layout, except those allowed to be empty.
empty = []
allowed = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name.startswith("VIA") or not cell.bbox().empty():
        continue
    if any(fnmatch.fnmatch(cell.name, pattern) for pattern in arguments.allow_empty):
        allowed.append(cell.name)
    else:
        empty.append(cell.name)
for name in sorted(allowed):
    print(f"merge_gds: {name} has no layout and stays an empty cell")
if empty:
    sys.exit(f"merge_gds: no layout for {', '.join(sorted(empty))}")

# ----------------------------------------------------------------------------
# Top cell and what it calls
# ----------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(arguments.gds_file, save)
print(f"merge_gds: wrote {arguments.gds_file} with {len(top.called_cells())} cells below {arguments.top}")
