# Merge the cells' GDS under the final DEF into one GDS, run by KLayout in batch mode.
# Variables (klayout -rd): in_def, out_gds, tech, lefs, cells, allow_empty.

import re
import sys

import pya


def stop(message):
    print(f"gds_merge.py: {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

# The LEF paths of the technology file count from the DEF's folder, so the
# full paths are given here, or the signal vias would be lost without an error.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)
top = layout.top_cell()
print(f"read {in_def}: top cell {top.name}, {layout.cells()} cells")

# Cells keep their names and lose the abstract views that came from LEF; vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for name in cells.split():
    layout.read(name)
    print(f"merged {name}")

# A cell that no GDS gave is left empty only where the pattern allows it.
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()]
allowed = re.compile(allow_empty)
missing = sorted(name for name in empty if not allowed.fullmatch(name) and not name.startswith("VIA"))
kept_empty = sorted(name for name in empty if allowed.fullmatch(name))
if missing:
    stop(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")
print(f"cells without layout, left as black boxes: {' '.join(kept_empty) or 'none'}")

# Only the design's own tree goes out, without cells that the GDS files brought along.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
result.write(out_gds)
print(f"wrote {out_gds}: {result.cells()} cells")
