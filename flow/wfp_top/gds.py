import fnmatch
import os
import sys

import klayout.db as db

def_path, gds_path, lyt_path, lef_list, cell_gds_list, block_gds_list, allowed_empty = sys.argv[1:8]

# every LEF is named by its full path, since the reader counts a relative one from the DEF's folder
technology = db.Technology()
technology.load(lyt_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_list.split()]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

for library in cell_gds_list.split():
    layout.read(library)

# a block's GDS holds its own copy of every standard cell it uses. Read with the default rule, those shapes would
# be added a second time to the cells already read, so only the cells that are still empty are taken from it.
# The block's own cell holds its LEF abstract after the DEF read, and would be skipped, so it is emptied and marked a
# ghost first, which the read then fills with the block's drawn layout.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for block in block_gds_list.split():
    names = db.Layout()
    names.read(block)
    for block_top in names.top_cells():
        cell = layout.cell(block_top.name)
        if cell is None:
            sys.exit(f'{block_top.name} of {block} is not placed in {top.name}')
        cell.clear()
        cell.ghost_cell = True
    layout.read(block, block_options)

empty = sorted(cell.name for cell in layout.each_cell()
               if cell.cell_index() != top.cell_index() and (cell.is_ghost_cell() or cell.is_empty()))
missing = [name for name in empty if not fnmatch.fnmatch(name, allowed_empty)]
if missing:
    sys.exit('no layout for ' + ', '.join(missing))

# the libraries' unused cells are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(gds_path)
print(f'gds: {top.name} written, {len(empty)} cells without a layout ({", ".join(empty)})')
