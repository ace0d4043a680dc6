# Routed DEF merged with the cells' GDS, run as: klayout -zz -rd tech=... -rd def_file=... -rd top=... -rd gds=... -rd out=...
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"the DEF holds no cell {top}")

# The cells that the DEF reader drew from LEF are emptied and filled from the kit's GDS. Vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds.split():
    layout.read(name)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

# Only the SRAMs, which the kit ships without a layout, may stay empty.
empty_allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"cell {cell.name} has no layout in the GDS files")
        errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells are missing or stray")

merged.write(out)
print(f"wrote {out} with {merged.cells()} cells")
