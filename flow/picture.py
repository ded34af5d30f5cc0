import glob
import os
import re
import sys

import pya

# Usage: $PYTHON_EXE flow/picture.py DEF PNG [LEF ...] [CONGESTION_REPORT]
# The kit's LEFs are read from the platform, and any further LEF (a tile abstract) from the arguments.
# The boxes of a global-route congestion report are drawn over the layout.
# Macros and cells carry FOREIGN names with no GDS here, so their LEF geometry is drawn instead.
STYLE = {
    "OUTLINE": (0x808080, 0x000000, 1, True),
    "M4.OBS": (0x3060c0, 0x3060c0, 5, True),
    "M5.OBS": (0x3060c0, 0x3060c0, 5, True),
    "PLACEMENT_BLK": (0xd0a020, 0xd0a020, 9, True),
    "M5": (0x40a040, 0x40a040, 1, False),
    "M9": (0x40a0a0, 0x40a0a0, 1, False),
    "M4.PIN": (0xff4040, 0xff4040, 0, True),
    "M5.PIN": (0x50a050, 0x50a050, 0, True),
    "M6.PIN": (0xff4040, 0xff4040, 0, True),
    "CONGESTION": (0xe00000, 0xe00000, 2, True),
}

def_file, png_file = sys.argv[1], sys.argv[2]
# KLayout resolves relative LEF paths from the DEF's folder, so every path is made absolute.
extra_lefs = [os.path.abspath(name) for name in sys.argv[3:] if name.endswith(".lef")]
reports = [name for name in sys.argv[3:] if name.endswith(".rpt")]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(platform, "asap7_tech_1x_201209.lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + sorted(set(glob.glob(os.path.join(platform, "*.lef"))) - {tech_lef}) + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_obstructions = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.active_cellview().layout()

for report in reports:
    congestion = layout.layer(pya.LayerInfo(200, 0, "CONGESTION"))
    text = open(report).read() if os.path.exists(report) else ""
    pattern = r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)"
    for corners in re.findall(pattern, text):
        x1, y1, x2, y2 = (float(value) for value in corners)
        layout.top_cell().shapes(congestion).insert(pya.DBox(x1, y1, x2, y2))

view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name not in STYLE:
        continue
    frame, fill, pattern, visible = STYLE[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{name}@1"
    properties.source_layer_index = index
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.visible = visible
    properties.name = name
    view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
box = layout.top_cell().bbox()
width = 1600
height = max(200, int(width * box.height() / max(1, box.width())))
view.save_image(png_file, width, height)
print(f"PICTURE {png_file} {width} x {height}")
