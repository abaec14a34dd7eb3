import fnmatch
import sys

import klayout.db as db

def_path, gds_path, lyt_path, lef_list, gds_list, allowed_empty = sys.argv[1:7]

# the technology's layer map, with every LEF named in full, since its own LEF paths count from the DEF's folder
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list.split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

for library in gds_list.split():
    layout.read(library)

# a cell that no GDS filled stays an empty ghost, which only the macros without a layout may be
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and cell.is_ghost_cell())
missing = [name for name in empty if not fnmatch.fnmatch(name, allowed_empty)]
if missing:
    sys.exit('no layout for ' + ', '.join(missing))

# the libraries' unused cells are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_path)
print(f'gds: {top.name} written, {len(empty)} cells without a layout ({", ".join(empty)})')
