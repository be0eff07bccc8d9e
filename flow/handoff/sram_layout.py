import os
import sys

import pya

# The kit has no drawn SRAM, so the merged stream leaves the macro's cell empty. Each empty
# SRAM cell takes the pins and outline of the macro's LEF: pin shapes on the metal's drawing
# and pin layers, with their labels, and the outline on the boundary layer. The LEF's
# obstructions are not drawn, since they are blockages and not metal.
platform = os.environ["PLATFORM_DIR"]
source = os.environ["SRAM_GDS_IN"]
target = os.environ["SRAM_GDS_OUT"]
lef_path = os.environ["SRAM_LEF"]
top_name = os.environ["DESIGN"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

abstract = pya.Layout()
abstract.read(lef_path, options)
layout = pya.Layout()
layout.read(source)
if abs(layout.dbu - abstract.dbu) > 1e-12:
    sys.exit("database units differ: %g and %g" % (layout.dbu, abstract.dbu))

filled = 0
for macro in abstract.each_cell():
    cell = layout.cell(macro.name)
    if cell is None:
        continue
    if not cell.is_empty():
        sys.exit("%s already has a layout" % macro.name)
    for index in abstract.layer_indexes():
        info = abstract.get_info(index)
        shapes = macro.shapes(index)
        if shapes.is_empty():
            continue
        if info.name == "DIEAREA":
            targets = [pya.LayerInfo(100, 0)]
        elif info.name.endswith(".PIN"):
            targets = [pya.LayerInfo(info.layer, 0), pya.LayerInfo(info.layer, info.datatype)]
        else:
            targets = [pya.LayerInfo(info.layer, info.datatype)]
        for layer in targets:
            cell.shapes(layout.layer(layer)).insert(shapes)
    filled += 1
    print("%s: pins and outline from %s" % (macro.name, lef_path))

if filled == 0:
    sys.exit("no cell of %s is in %s" % (lef_path, source))

# The merge reads whole cell libraries, so the cells that the block does not use are left as
# further top cells. Only the block stays on top.
if layout.cell(top_name) is None:
    sys.exit("no cell %s in %s" % (top_name, source))
unused = [cell.cell_index() for cell in layout.top_cells() if cell.name != top_name]
for index in unused:
    layout.prune_cell(index, -1)
print("left out %d unused library cells" % len(unused))
layout.write(target)
print("wrote %s" % target)
