import os
import re

import klayout.db as db

top_name = os.environ["TOP"]
empty = re.compile(os.environ.get("EMPTY_CELLS", "^$"))

# the DEF with the platform's layer map, its cells first drawn from their LEF views
technology = db.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"merge: no cell {top_name} in the DEF")

# The LEF views of the placed cells are emptied and filled from the cells' own GDS. Cells without a
# layout, such as the SRAMs, stay empty, and any other missing cell stops the merge. Vias stay.
masters = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
drawn = set()
for path in os.environ["CELL_GDS"].split():
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
placed = [layout.cell(index) for index in top.each_child_cell()]
placed = [cell for cell in placed if cell.name in masters]
missing = [cell.name for cell in placed if cell.name not in drawn and not empty.search(cell.name)]
if missing:
    raise RuntimeError(f"merge: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")
for cell in placed:
    cell.clear()
for path in os.environ["CELL_GDS"].split():
    layout.read(path)
for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.name != top_name:
        cell.prune_cell()

layout.write(os.environ["GDS"])
print(f"merge: {top_name} with {len(placed)} kinds of cells written to {os.environ['GDS']}")
