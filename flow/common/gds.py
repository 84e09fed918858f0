"""Stream a routed DEF to GDS with KLayout, by the platform's technology file.

Standard cells stay instances of the kit's own cell layouts; a macro without
a layout stays an empty cell of its name. Settings come from the environment:
GDS_DEF, GDS_OUT, GDS_TECH (the platform's .lyt), GDS_LEFS, GDS_CELLS (cell
GDS files), GDS_EMPTY (patterns of macros that have no layout) and GDS_VIA_PREFIX
(put before the names of the via cells).
"""
import fnmatch
import os
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


technology = db.Technology()
technology.load(setting("GDS_TECH"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in setting("GDS_LEFS").split()]
config.paths_relative_to_cwd = True

# the kit's cell layouts stand in for the LEF views of the cells
cells = []
for path in setting("GDS_CELLS").split():
    library = db.Layout()
    library.read(path)
    cells.append(library)
config.macro_layouts = cells
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(setting("GDS_DEF"), options)
top = layout.top_cell()

# every placed cell has a layout, except the macros named as having none
empty_allowed = os.environ.get("GDS_EMPTY", "").split()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_allowed):
        empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# A block's via cells get names of their own: the level above merges this GDS
# with its own, where a via of the same name may be drawn otherwise.
prefix = os.environ.get("GDS_VIA_PREFIX", "")
if prefix:
    for cell in layout.each_cell():
        if cell.name.startswith("VIA"):
            cell.name = prefix + cell.name

layout.write(setting("GDS_OUT"))
instances = sum(1 for _ in top.each_inst())
print(f"gds: {top.name} with {instances} instances of {layout.cells() - 1} cells written to {setting('GDS_OUT')}")
