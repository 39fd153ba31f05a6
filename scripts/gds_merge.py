# Streams a routed DEF with the cells' layouts into one GDS (klayout -zz -r).
# Variables: tech, lefs, gds_files, def_file, top, out.
import pya

# LAYERS
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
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
