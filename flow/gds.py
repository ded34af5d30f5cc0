import os
import re
import sys

import pya

# Usage: $PYTHON_EXE flow/gds.py DEF GDS TOP [LEF or GDS ...]
# The kit's technology, cell LEFs and cell GDS are read from the platform, and any further
# LEF or GDS (a tile's) from the arguments.
def_file, gds_file, top_name = sys.argv[1:4]
extra = [os.path.abspath(name) for name in sys.argv[4:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The memories have no layout in the kit. Sign-off takes a macro without GDS as a black box,
# so only these cells may stay empty.
BLACK_BOXES = re.compile(r"fakeram_256x64$|fakeregfile_64x64$")

# LAYOUT FROM THE DEF
# The layer map and reader options are the platform's. Its technology names the LEFs
# relative to the DEF's folder, and a LEF that is not found costs the GDS its vias with
# only a warning, so every LEF is given here by its absolute path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{name}.lef") for name in ("fakeram_256x64", "fakeregfile_64x64")]
lefs += [name for name in extra if name.endswith(".lef")]
for name in lefs:
    if not os.path.isfile(name):
        sys.exit(f"GDS error: no LEF {name}")
config.lef_files = lefs
config.read_lef_with_def = False

# The router sometimes ends a wire with a stub of a few nanometres and no extension, such as
# ( 60990 * ) ( 60993 * 0 ). The DEF reader joins the stub to the segment before it and ends
# the joined path at the stub without the segment's own extension, so the GDS lost 6 nm of
# M2 that the database has. A stub shorter than half the narrowest wire (9 nm) lies inside
# that extension, so it is dropped from a copy of the DEF, which keeps the geometry. A stub
# that is a whole segment, as in NEW M2 ( 426930 133425 ) ( 426933 * 0 ), has no segment to
# join and stays: dropping it left a point, and the GDS lost the segment.
with open(def_file) as source:
    text = source.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
STUB = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)(\s*)\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)"
                  r"(?=\s*(?:;|\n\s*NEW\b|\n\s*\+))")
stubs = 0


def drop_stub(match):
    global stubs
    x, y, space, stub_x, stub_y = match.groups()
    length = None
    if stub_y == "*" and "*" not in (x, stub_x):
        length = abs(int(stub_x) - int(x))
    elif stub_x == "*" and "*" not in (y, stub_y):
        length = abs(int(stub_y) - int(y))
    if length is None or length * 1000 >= 9 * units:
        return match.group(0)
    if not match.string[max(0, match.start() - 200):match.start()].rstrip().endswith(")"):
        return match.group(0)
    stubs += 1
    return f"( {x} {y} )"


text = STUB.sub(drop_stub, text)
clean_def = gds_file + ".def"
with open(clean_def, "w") as target:
    target.write(text)
print(f"GDS {stubs} wire stubs under 9 nm dropped from the DEF")

layout = pya.Layout()
layout.read(clean_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"GDS error: {def_file} has no cell {top_name}")

# CELL LAYOUTS
# The LEF views that the DEF reader drew are cleared, and the GDS of each block and then the
# kit's fill them. A block's GDS brings its own copies of the kit's cells, so the kit's
# replace them rather than add to them. The cells of the DEF's vias keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

block_gds = [name for name in extra if name.endswith(".gds")]
kit_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
for name in block_gds + kit_gds:
    if not os.path.isfile(name):
        sys.exit(f"GDS error: no GDS {name}")
for name in block_gds:
    layout.read(name)
replace = pya.LoadLayoutOptions()
replace.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in kit_gds:
    layout.read(name, replace)

# MERGED LAYOUT
# Only the design's own tree is kept, so that the kit's unused cells stay out.
merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

errors = 0
black_boxes = 0
vias = 0
for cell in merged.each_cell():
    if cell.name.startswith("VIA"):
        vias += 1
    if cell.name == top_name:
        continue
    if cell.parent_cells() == 0:
        print(f"GDS error: cell {cell.name} is placed nowhere")
        errors += 1
    if cell.is_empty():
        if BLACK_BOXES.match(cell.name):
            black_boxes += 1
        else:
            print(f"GDS error: cell {cell.name} has no layout")
            errors += 1
if vias == 0:
    print("GDS error: the layout has no via cells")
    errors += 1
if errors:
    sys.exit(f"GDS error: {errors} faults, {gds_file} not written")

merged.write(gds_file)
print(f"GDS {gds_file}: {merged.cells()} cells, {vias} via cells, {black_boxes} memories left empty")
