import sys

import odb

# Usage: openroad -python flow/eco_hold.py IN.odb NEW_CELLS.txt FREE.txt OUT.odb HELD.txt FREED.txt
# The detailed router routes every regular net again when it starts from a database, so the
# nets that the ECO does not route are held: each becomes special, with a copy of its wires
# as special boxes that the routers see as obstacles. This database serves the route alone,
# and the routed wires are spliced back into the unheld one. Nets without wires, the nets
# in FREE.txt and the nets over the new cells lose their wires and are routed.

source, new_cells_path, free_path, target, held_path, freed_path = sys.argv[1:7]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

free = {name for name in open(free_path).read().split() if name}

# PIN ACCESS OF THE NEW CELLS
# The new cells stand where fill was, under wires of the released route. A net with a wire
# on M1 or M2 over a new cell, within MARGIN of it, would block the cell's pins, so it loses
# its wires and is routed again with the ECO's nets.
MARGIN = int(0.1 * dbu)
BUCKET = 5 * dbu
ACCESS_LAYERS = {"M1", "V1", "M2"}
buckets = {}
new_cells = [name for name in open(new_cells_path).read().split() if name]
for name in new_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"ECO: no new cell {name}")
    box = inst.getBBox()
    area = (box.xMin() - MARGIN, box.yMin() - MARGIN, box.xMax() + MARGIN, box.yMax() + MARGIN)
    for bx in range(area[0] // BUCKET, area[2] // BUCKET + 1):
        for by in range(area[1] // BUCKET, area[3] // BUCKET + 1):
            buckets.setdefault((bx, by), []).append(area)


def over_new_cell(x1, y1, x2, y2):
    for bx in range(x1 // BUCKET, x2 // BUCKET + 1):
        for by in range(y1 // BUCKET, y2 // BUCKET + 1):
            for area in buckets.get((bx, by), []):
                if x1 < area[2] and x2 > area[0] and y1 < area[3] and y2 > area[1]:
                    return True
    return False


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            yield piece.shape


held = []
freed = []
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    blocking = net.getName() in free
    for shape in ([] if blocking else shapes(wire)):
        if shape.isVia():
            names = {box.getTechLayer().getName() for box in (shape.getTechVia() or shape.getVia()).getBoxes()}
        else:
            names = {shape.getTechLayer().getName()}
        if names & ACCESS_LAYERS and over_new_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
            blocking = True
            break
    if blocking:
        odb.dbWire_destroy(wire)
        net.clearGuides()
        freed.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            origin = via.getBBox()
            odb.dbSBox_create(swire, via, shape.xMin() - origin.xMin(), shape.yMin() - origin.yMin(), "NONE")
        else:
            odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
        boxes += 1
    # The released route's guides stay with the database, and the detailed router would
    # take them as work for these nets.
    net.clearGuides()
    net.clearTracks()
    net.setSpecial()
    held.append(net.getName())

odb.write_db(db, target)
with open(held_path, "w") as out:
    out.write("\n".join(held) + "\n")
with open(freed_path, "w") as out:
    out.write("\n".join(freed) + "\n")
print(f"ECO held {len(held)} routed nets as {boxes} special boxes, and freed {len(freed)} nets over new cells")
