import glob
import os
import re
import sys

import pya

# Usage: $PYTHON_EXE flow/eco_marker_picture.py DEF REPORT PNG WIDTH X1 Y1 X2 Y2 [LEF ...]
# Draws a window of a top (corners in um) with its cells in grey, the tiles in dark grey and
# each marker of a detailed router's report (-output_drc) as a red square of 0.6 um, so that
# the places where a route leaves its markers can be seen against the cells. Fill, decap and
# tap cells are left out. A report without a marker, or a line that is not part of one,
# stops it.
SKIPPED = ("FILL", "DECAP", "TAP")

def_file, report, png_file, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
window = [float(value) for value in sys.argv[5:9]]
extra_lefs = [os.path.abspath(name) for name in sys.argv[9:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech_lef = os.path.join(platform, "asap7_tech_1x_201209.lef")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [tech_lef] + sorted(set(glob.glob(os.path.join(platform, "*.lef"))) - {tech_lef}) + extra_lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.instance_property_name = "name"
config.produce_routing = False
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False

source = pya.Layout()
source.read(def_file, options)
top = source.top_cell()

# MARKERS
markers = []
lines = open(report).read().splitlines()
for i in range(0, len(lines), 3):
    box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                   lines[i + 2] if i + 2 < len(lines) else "")
    if not lines[i].startswith("violation type:") or box is None:
        sys.exit(f"eco_marker_picture: {report} line {i + 1} is not part of a marker")
    x = (float(box.group(1)) + float(box.group(3))) / 2
    y = (float(box.group(2)) + float(box.group(4))) / 2
    markers.append((x, y))
if not markers:
    sys.exit(f"eco_marker_picture: {report} holds no marker")

picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("markers")
GROUPS = [("cells", 0xc0c0c0), ("tile", 0x404040), ("markers", 0xe00000)]
layers = {label: (picture.layer(pya.LayerInfo(index + 1, 0, label)), colour)
          for index, (label, colour) in enumerate(GROUPS)}
counts = {label: 0 for label, _ in GROUPS}
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.cell.name.startswith(SKIPPED):
        continue
    label = "tile" if name.startswith("u_tile_") else "cells"
    canvas.shapes(layers[label][0]).insert(inst.bbox())
    counts[label] += 1
for x, y in markers:
    canvas.shapes(layers["markers"][0]).insert(pya.DBox(x - 0.3, y - 0.3, x + 0.3, y + 0.3))
    counts["markers"] += 1

# VIEW
view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for label, (index, colour) in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}@1"
    properties.source_layer_index = index
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if label == "markers" else 1
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(*window))
height = max(100, int(width * (window[3] - window[1]) / (window[2] - window[0])))
view.save_image(png_file, width, height)
print(f"PICTURE {png_file} {width} x {height}: " + ", ".join(f"{label} {count}" for label, count in counts.items()))
