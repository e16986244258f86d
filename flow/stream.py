# GDS stream of the routed block

import os
import re
import sys

import pya

# Read the technology's layer map and LEF/DEF settings
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
if not os.path.isabs(lefdef.map_file):
    lefdef.map_file = os.path.join(os.path.dirname(tech), lefdef.map_file)
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False

# Take the cells' and macros' layouts from their GDS files
# The LEF abstracts give way to them by cell name.
cell_layouts = []
for file_name in cells.split():
    library = pya.Layout()
    library.read(file_name)
    cell_layouts.append(library)
lefdef.macro_layouts = cell_layouts

# Read the routed design
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"Read {design}: top cell {top.name}, {layout.cells()} cells")

# Check that every placed cell has a layout
# Only the cells that the kit leaves empty on purpose may have none.
allowed = re.compile(allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print(f"Cells without layout: {' '.join(sorted(empty))}")
    sys.exit(1)

# Write the GDS
layout.write(gds)
print(f"Wrote {gds}")
