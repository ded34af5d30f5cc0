import sys

import odb

# Usage: openroad -python flow/eco_free.py IN.odb NEW_CELLS.txt OUT.odb FREED.txt
# The new cells stand where fill was, under wires of the released route. A net with a wire
# on M1 or M2 over a new cell, within MARGIN of it, would block the cell's pins, so it loses
# its wires and gets a new guide with the ECO's nets.

source, new_cells_path, target, freed_path = sys.argv[1:5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# NEW CELL AREAS
MARGIN = int(0.1 * dbu)
BUCKET = 5 * dbu
ACCESS_LAYERS = {"M1", "V1", "M2"}
buckets = {}
for name in open(new_cells_path).read().split():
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


# BLOCKING WIRES
freed = []
kept = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    blocking = False
    for shape in shapes(wire):
        if shape.isVia():
            names = {box.getTechLayer().getName() for box in (shape.getTechVia() or shape.getVia()).getBoxes()}
        else:
            names = {shape.getTechLayer().getName()}
        if names & ACCESS_LAYERS and over_new_cell(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
            blocking = True
            break
    if blocking:
        odb.dbWire_destroy(wire)
        freed.append(net.getName())
    else:
        kept += 1

odb.write_db(db, target)
with open(freed_path, "w") as out:
    out.write("\n".join(freed) + "\n")
print(f"ECO freed {len(freed)} nets over new cells, {kept} routed nets keep their wires")
