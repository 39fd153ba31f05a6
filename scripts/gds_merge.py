# Streams a routed DEF with the cells' layouts into one GDS (klayout -zz -r).
# Variables: tech, lefs, gds_files, macro_gds, def_file, top, out.
import os

import pya

# LAYERS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The reader finds relative LEF paths from the DEF's folder, so they are made absolute.
options.lefdef_config.lef_files = [os.path.abspath(name) for name in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The cells' LEF abstracts give way to their drawn layouts. Vias stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for name in gds_files.split():
    layout.read(name)

# HARDENED BLOCKS
# Each block's own GDS takes the place of its abstract. Cells below it that the
# top already holds under the same name, the kit's cells and vias, are shared,
# so they must be drawn alike in both. The rest come over as they are.
kit_cells = set()
for name in gds_files.split():
    kit = pya.Layout()
    kit.read(name)
    kit_cells.update(cell.name for cell in kit.each_cell())

def same_drawing(cell_a, cell_b):
    layout_a, layout_b = cell_a.layout(), cell_b.layout()
    for index_b in layout_b.layer_indexes():
        info = layout_b.get_info(index_b)
        index_a = layout_a.find_layer(info)
        region_b = pya.Region(cell_b.begin_shapes_rec(index_b))
        region_a = pya.Region(cell_a.begin_shapes_rec(index_a)) if index_a is not None else pya.Region()
        if not (region_a ^ region_b).is_empty():
            return False
    return True

for name in macro_gds.split():
    block_layout = pya.Layout()
    block_layout.read(name)
    if block_layout.dbu != layout.dbu:
        raise RuntimeError("%s has a database unit of %g, the top %g" % (name, block_layout.dbu, layout.dbu))
    blocks = [cell for cell in block_layout.top_cells() if layout.has_cell(cell.name)]
    if len(blocks) != 1:
        raise RuntimeError("%s holds %d top cells that the DEF places" % (name, len(blocks)))
    block = blocks[0]
    for index in block.called_cells():
        cell = block_layout.cell(index)
        if layout.has_cell(cell.name) and cell.name not in kit_cells:
            if not same_drawing(layout.cell(cell.name), cell):
                raise RuntimeError("cell %s of %s differs from the top's cell of that name" % (cell.name, name))
    # The block is read over its abstract, cells and instances alike. Cells of the
    # same name are overwritten, which the check above shows to be no change for
    # every cell but the block itself.
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(name, block_options)
    if layout.cell(block.name).bbox() != block.bbox():
        raise RuntimeError("%s did not replace the abstract of %s" % (name, block.name))
    print("BLOCK %s from %s: %d cells below it" % (block.name, name, len(block.called_cells())))

# PINS
# Pin shapes lie on datatype 251 only, which the DRC deck and the top's
# wires don't see, so each gets a drawn copy on datatype 0.
top_cell = layout.cell(top_index)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawn = layout.layer(info.layer, 0)
        top_cell.shapes(drawn).insert(top_cell.shapes(index))

# CHECK
# Every cell that the top instantiates must have a layout.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top)
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(empty))

result.write(out)
print("GDS %s: %d cells" % (out, result.cells()))
