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


def drawn_alike(ours, theirs):
    """True if two cells, each in its own layout, hold the same shapes on every layer, hierarchy flattened."""
    layers = {}
    for cell in (ours, theirs):
        for index in cell.layout().layer_indexes():
            info = cell.layout().get_info(index)
            layers.setdefault((info.layer, info.datatype), []).append((cell, index))
    for (layer, datatype), entries in layers.items():
        regions = []
        for cell in (ours, theirs):
            index = cell.layout().find_layer(layer, datatype)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


# Cells of a block that bear the name of another drawing in the top, such as a via that the top's grid built with
# other pads than the block's, would be skipped by that rule and drawn as the top's inside the block. Each such cell
# of the block is renamed after the block before the read.
for block in block_gds_list.split():
    names = db.Layout()
    names.read(block)
    block_tops = {cell.name for cell in names.top_cells()}
    renamed = []
    for cell in list(names.each_cell()):
        ours = layout.cell(cell.name)
        if cell.name in block_tops or ours is None or ours.is_ghost_cell() or ours.is_empty():
            continue
        if not drawn_alike(ours, cell):
            renamed.append(cell.name)
            cell.name = f'{min(block_tops)}_{cell.name}'
    for name in block_tops:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f'{name} of {block} is not placed in {top.name}')
        cell.clear()
        cell.ghost_cell = True
    if renamed:
        print(f'gds: {", ".join(sorted(renamed))} of {block} differ from the top\'s cells of that name, and are renamed')
        staged = gds_path + '.block.gds'
        names.write(staged)
        layout.read(staged, block_options)
        os.remove(staged)
    else:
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
