# GDS merge

import sys

import pya


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def words(name):
    value = globals().get(name, "")
    return [word for word in value.split() if word]


for name in ("def_file", "layer_file", "out_file"):
    if not globals().get(name):
        fail(f"-rd {name}=... is missing")
lefs = words("lef_files")
gds = words("gds_files")
top_name = globals().get("top", "acq")
if not lefs or not gds:
    fail("-rd lef_files and -rd gds_files each need one file or more")

# Read the layer map of the kit's technology, with every path given in full
technology = pya.Technology()
technology.load(layer_file)
options = technology.load_layout_options
config = options.lefdef_config
config.paths_relative_to_cwd = True
config.read_lef_with_def = False
config.lef_files = lefs
config.macro_layout_files = gds

# Take every macro from its layout, because the SRAM abstracts name no GDS cell and would stay as abstracts
config.macro_resolution_mode = 2
options.lefdef_config = config

# Stream the routed DEF, with the cells' and SRAMs' own layouts in place of their abstracts
print(f"gds: reading {def_file} with {len(lefs)} LEF and {len(gds)} GDS files")
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"the DEF has no cell {top_name}")

# Check that every placed cell is drawn as its GDS file draws it, and not from its abstract
def content(cell):
    shapes = sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())
    return shapes, cell.child_instances()


drawn = {}
for path in gds:
    library = pya.Layout()
    library.read(path)
    for cell in library.each_cell():
        drawn[cell.name] = content(cell)
placed = {layout.cell(inst.cell_index).name for inst in top.each_inst()}
missing = sorted(name for name in placed if not name.startswith("VIA_") and name not in drawn)
if missing:
    fail(f"{len(missing)} placed cells have no layout in the GDS files, such as {', '.join(missing[:5])}")
differ = sorted(name for name in placed if not name.startswith("VIA_") and content(layout.cell(name)) != drawn[name])
if differ:
    name = differ[0]
    fail(f"{len(differ)} placed cells differ from their GDS layout, such as {name}: "
         f"{content(layout.cell(name))} shapes and instances against {drawn[name]}")
print(f"gds: {len(placed)} placed masters match their GDS layouts")

# Copy the block's pin shapes from datatype 16 to 20, so the metal reaches the pins
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or not 68 <= info.layer <= 72:
        continue
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    drawing = layout.layer(info.layer, 20)
    region = pya.Region(shapes)
    top.shapes(drawing).insert(region)
    copied += region.count()
print(f"gds: copied {copied} pin shapes to the drawing layers")

# Keep only what the block uses
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Count the routed wires and vias that were streamed
wires = sum(top.shapes(layout.layer(layer, 20)).size() for layer in range(68, 73))
vias = sum(1 for _ in top.each_inst() if layout.cell(_.cell_index).name.startswith("VIA_"))
print(f"gds: {top.child_cells()} cells below {top_name}, {wires} wire shapes, {vias} via instances")
if wires == 0 or vias == 0:
    fail("the routed wires or their vias are missing")

layout.write(out_file)
print(f"gds: wrote {out_file}")
