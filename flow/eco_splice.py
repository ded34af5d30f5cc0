import sys

import odb

# Usage: openroad -python flow/eco_splice.py ROUTED.odb PLACED.odb NETS.txt OUT.odb
# The detailed router clears the wires of every net in the database when it writes its
# result, the held ones too. The routed nets' wires are therefore copied from the route's
# database into the placed one, whose held nets still have their own wires.

routed_path, placed_path, nets_path, out_path = sys.argv[1:5]
routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, routed_path)
routed = routed_db.getChip().getBlock()
placed_db = odb.dbDatabase.create()
odb.read_db(placed_db, placed_path)
placed = placed_db.getChip().getBlock()
tech = placed_db.getTech()


def fail(message):
    sys.exit(f"ECO splice: {message}")


def copy_wire(source, net):
    """The wire's own data, appended to a new wire of the placed net. Layers, the
    technology's vias and the instance pins have the same ids in both databases, which
    share their history up to the route, and the router's new vias are made below in the
    same order, so they get the same ids too."""
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    odb.dbWire_create(net).append(source)


# Vias that the router made
routed_vias = list(routed.getVias())
placed_vias = list(placed.getVias())
if [via.getName() for via in routed_vias[:len(placed_vias)]] != [via.getName() for via in placed_vias]:
    fail("the two databases' vias differ before the route")
for via in routed_vias[len(placed_vias):]:
    copy = odb.dbVia_create(placed, via.getName())
    if via.hasParams():
        params = via.getViaParams()
        copy.setViaParams(params)
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if copy.getId() != via.getId():
        fail(f"via {via.getName()} takes id {copy.getId()} here and {via.getId()} in the route")


names = [name for name in open(nets_path).read().split() if name]
for name in names:
    source = routed.findNet(name)
    target = placed.findNet(name)
    if source is None or target is None:
        fail(f"net {name} is missing from a database")
    if source.getWire() is None:
        fail(f"net {name} has no routed wire")
    copy_wire(source.getWire(), target)

odb.write_db(placed_db, out_path)
print(f"ECO spliced the routed wires of {len(names)} nets into the placed database")
