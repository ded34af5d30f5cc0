import glob
import os
import sys

import pya

# Usage: $PYTHON_EXE flow/unit_picture.py DEF PNG WIDTH [LEF ...]
# Draws the top with each spine unit's cells in a colour of its own and the tiles as outlines.
# Fill, decap and tap cells are left out.
UNITS = [
    ("u_dispatcher", "dispatcher", 0x2060d0),
    ("u_xbar", "crossbar", 0xd04020),
    ("u_collector", "collector", 0x20a040),
    ("u_refill", "refill", 0xc020c0),
    ("u_ring", "ring and resets", 0xd0a000),
    ("u_reset_sync", "ring and resets", 0xd0a000),
]
OTHER = ("other", "clock and repair buffers", 0x909090)
TILE = 0x404040
SKIPPED = ("FILL", "DECAP", "TAP")

def_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
extra_lefs = [os.path.abspath(name) for name in sys.argv[4:]]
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
outline = source.find_layer(pya.LayerInfo("OUTLINE"))

# UNIT LAYERS
picture = pya.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("engine")
layers = {}
for name, label, colour in UNITS + [OTHER, ("tile", "tile", TILE)]:
    if label not in layers:
        layers[label] = (picture.layer(pya.LayerInfo(len(layers) + 1, 0, label)), colour)

for inst in top.each_inst():
    name = inst.property("name")
    if name is None or inst.cell.name.startswith(SKIPPED):
        continue
    box = inst.bbox()
    if name.startswith("u_tile_"):
        canvas.shapes(layers["tile"][0]).insert(box)
        continue
    label = OTHER[1]
    for prefix, unit_label, colour in UNITS:
        if name.startswith(prefix + "/") or name.startswith(prefix + "."):
            label = unit_label
            break
    canvas.shapes(layers[label][0]).insert(box)
canvas.shapes(layers["tile"][0]).insert(pya.Box(top.bbox()).enlarged(1))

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
    properties.width = 2 if label == "tile" else 0
    properties.name = label
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
height = max(100, int(width * box.height() / max(1, box.width())))
view.save_image(png_file, width, height)
print(f"PICTURE {png_file} {width} x {height}, units: " + ", ".join(label for label in layers))
