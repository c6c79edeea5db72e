# Run as: klayout -zz -r gds_merge.py -rd tech=LYT -rd def_file=DEF -rd top=NAME
#   -rd cells="GDS ..." -rd empty=REGEX -rd out=GDS
import re
import sys

import pya

# LAYOUT FROM THE DEF
technology = pya.Technology()
technology.load(tech)
layout = pya.Layout()
layout.read(def_file, technology.load_layout_options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"no cell {top} in {def_file}")

# The DEF reader makes an empty cell for every LEF master and a cell for every via. The
# masters are emptied and filled from the cell libraries' GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cells.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# CHECKS
# Only the SRAM models may stay empty, because the kit has no layout for them.
allowed = re.compile(empty) if empty else None
faults = 0
for cell in merged.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"cell {cell.name} has no layout")
        faults += 1
    if cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed under {top}")
        faults += 1
if faults:
    sys.exit(f"{faults} faults, no GDS written")

# The GDS carries no dates, so that a layout written again is the same file and the sign-off
# reports that name its checksum still hold.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(out, options)
print(f"wrote {out}: {merged.cells()} cells")
