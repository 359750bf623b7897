# GDS of the final DEF with the cells' layouts (klayout -zz -r scripts/gds.py -rd name=value ...)
import sys
import pya

reader = pya.Technology()
reader.load(technology)
options = reader.load_layout_options
config = options.lefdef_config

# LEF views by full path, since the technology's list counts from the DEF's folder
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Cell layouts, found by the FOREIGN names of the LEF macros
cell_layouts = []
cell_names = set()
for path in cell_gds.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
    cell_names.update(cell.name for cell in layout.each_cell())
config.macro_layouts = cell_layouts

# The SRAM's LEF has no FOREIGN statement, so its layout is taken by name from the cell layouts
# rather than drawn from the LEF abstract
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(def_file, options)
tops = list(design.top_cells())
if len(tops) != 1:
    sys.exit("gds: expected one top cell, found %d" % len(tops))
top = tops[0]

missing = []
for cell in design.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name not in cell_names:
        missing.append(cell.name)
if missing:
    sys.exit("gds: no layout for %d cells, such as %s" % (len(missing), ", ".join(sorted(missing)[:5])))

# Block pins
# The DEF reader draws pins on datatype 16, which the sign-off deck does not count as metal, so each
# pin shape is copied to the drawing datatype 20 of its layer.
copied = 0
for index in design.layer_indexes():
    info = design.get_info(index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    target = design.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(target).insert(shapes)
print("gds: %s, %d cells, %d pin shapes copied to datatype 20" % (top.name, design.cells(), copied))

# Without time stamps the stream is the same for the same layout, and so is its digest.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
design.write(gds_file, options)
