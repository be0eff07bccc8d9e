import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_path = os.environ["MERGE_DEF"]
gds_path = os.environ["MERGE_GDS"]
top_name = os.environ["DESIGN"]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
)]
# Cells come in empty from the DEF and take their drawn views from the kit's GDS below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_path, options)
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# The kit ships the SRAM as an abstract only, so its cell stays empty in the stream.
top = layout.cell(top_name)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        empty.append(cell.name)
if empty:
    sys.exit("cells without a drawn view: " + " ".join(sorted(empty)[:20]))

layout.write(gds_path)
print("wrote %s" % gds_path)
