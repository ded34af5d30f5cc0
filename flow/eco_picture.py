import glob
import os
import sys

import pya

# Usage: $PYTHON_EXE flow/eco_picture.py DEF PNG WIDTH X1 Y1 X2 Y2 [LEF ...]
# Draws a window of the ECO'd top (corners in um) with the released cells in grey, the ECO's
# copied cells and new registers in red and its isolation buffers in blue. Fill, decap and
# tap cells are left out.
GROUPS = [
    ("released", 0xb0b0b0),
    ("new logic and registers", 0xd02020),
    ("isolation buffers", 0x2050d0),
    ("tile", 0x404040),
]
SKIPPED = ("FILL", "DECAP", "TAP")

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
window = [float(value) for value in sys.argv[4:8]]
extra_lefs = [os.path.abspath(name) for name in sys.argv[8:]]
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

# LAYERS BY GROUP
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("eco")
layers = {label: (picture.layer(pya.LayerInfo(index + 1, 0, label)), colour)
          for index, (label, colour) in enumerate(GROUPS)}
counts = {label: 0 for label, _ in GROUPS}
for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.cell.name.startswith(SKIPPED):
        continue
    if name.startswith("u_tile_"):
        label = "tile"
    elif name.startswith("u_collector/eco_buffer_"):
        label = "isolation buffers"
    elif name.startswith("u_collector/eco_") or ".u_order." in name:
        label = "new logic and registers"
    else:
        label = "released"
    canvas.shapes(layers[label][0]).insert(inst.bbox())
    counts[label] += 1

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
    properties.dither_pattern = 1 if label == "tile" else 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(*window))
height = max(100, int(width * (window[3] - window[1]) / (window[2] - window[0])))
view.save_image(png_file, width, height)
print(f"PICTURE {png_file} {width} x {height}: " + ", ".join(f"{label} {count}" for label, count in counts.items()))
