import sys

import odb

# Usage: openroad -python flow/eco_access.py IN.odb OUT.odb
# The detailed router takes a kept wire that ends on a pin shape as a connection to that
# pin, and stops with DRT-1231 when none of the pin's access points lies in the same
# worker. Released wires often meet a pin away from the access points that pin_access
# finds on the ECO's placement (a via at the far end of an M2 bar, say). Each such landing
# gets an access point of its own on the cell's access pattern. It allows no access, so
# that new routes keep to the points that pin_access checked: with access, the first
# iteration left 31,617 markers and pins that no route reached.

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()


def placed(inst):
    ox, oy = inst.getOrigin()
    orient = inst.getOrient()
    if orient == "R0":
        return lambda x, y: (ox + x, oy + y)
    if orient == "MX":
        return lambda x, y: (ox + x, oy - y)
    if orient == "MY":
        return lambda x, y: (ox - x, oy + y)
    if orient == "R180":
        return lambda x, y: (ox - x, oy - y)
    sys.exit(f"ECO: orientation {orient} of {inst.getName()}")


def pin_shapes(iterm):
    move = placed(iterm.getInst())
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getType() != "ROUTING":
                continue
            x1, y1 = move(box.xMin(), box.yMin())
            x2, y2 = move(box.xMax(), box.yMax())
            yield mpin, layer.getName(), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def wire_points(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        yield path.layer.getName(), path.point.x(), path.point.y()
        while paths.getNextShape(piece):
            point = piece.point
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield via.getBottomLayer().getName(), point.x(), point.y()
                yield via.getTopLayer().getName(), point.x(), point.y()
            else:
                yield piece.layer.getName(), point.x(), point.y()


# LANDINGS OF KEPT WIRES
added = {}
landings = 0
at_preferred = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    points = list(dict.fromkeys(wire_points(wire)))
    for iterm in net.getITerms():
        inst = iterm.getInst()
        lx, ly = inst.getLocation()
        preferred_points = iterm.getPrefAccessPoints()
        preferred = {(ap.getLayer().getName(), ap.getPoint()[0] + lx, ap.getPoint()[1] + ly)
                     for ap in preferred_points}
        shapes = list(pin_shapes(iterm))
        for layer, x, y in points:
            hit = [mpin for mpin, name, x1, y1, x2, y2 in shapes
                   if name == layer and x1 <= x <= x2 and y1 <= y <= y2]
            if not hit:
                continue
            landings += 1
            if (layer, x, y) in preferred:
                at_preferred += 1
                continue
            key = (hit[0].getId(), inst.getMaster().getName(), inst.getPinAccessIdx(), layer, x - lx, y - ly)
            if key in added:
                continue
            ap = odb.dbAccessPoint.create(block, hit[0], inst.getPinAccessIdx())
            ap.setPoint(odb.Point(x - lx, y - ly))
            ap.setLayer(tech.findLayer(layer))
            if preferred_points:
                ap.setLowType(preferred_points[0].getLowType())
                ap.setHighType(preferred_points[0].getHighType())
            added[key] = ap

odb.write_db(db, target)
print(f"ECO access points: {landings} landings of kept wires on pins, {at_preferred} on the preferred "
      f"access point, {len(added)} points added")
