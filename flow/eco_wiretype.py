import sys

import odb

# Usage: openroad -python flow/eco_wiretype.py fix IN.odb OUT.odb LIST [FREE]
#        openroad -python flow/eco_wiretype.py free IN.odb OUT.odb LIST FREE NEW_LIST
#        openroad -python flow/eco_wiretype.py release IN.odb OUT.odb LIST HELD.odb
#        openroad -python flow/eco_wiretype.py selftest IN.odb
# The detailed router takes a net whose wire is of type FIXED as fixed: it routes around
# it and rips it up at no marker. "fix" gives every signal or clock net that enters the
# ECO's route with wires (the released nets that the ECO left untouched) the type FIXED and
# lists them in LIST, except the nets named in the file FREE (eco/route_unheld.txt, from
# flow/eco_unhold.py), which stay ROUTED so that the router may move them. "free" gives the
# held nets named in FREE the type ROUTED between two passes of the route, and writes LIST
# without them to NEW_LIST. "release" gives the nets of LIST the type ROUTED again after the
# route, and fails unless each of them still has the wire that it had in HELD.odb (the
# database that "fix" wrote). Each wire is
# decoded and encoded again with the new type, and the encoded wire is decoded once more
# and compared with the first, operation by operation, so that only the type may differ.
# "selftest" changes one coordinate of one net in the copy and shows that the comparison
# fails on it. An operation that is not handled here (a colour or a junction, say) stops
# the script.

D = odb.dbWireDecoder
PATHS = (D.PATH,)
NAMES = {getattr(D, k): k for k in ("BTERM", "END_DECODE", "ITERM", "JUNCTION", "PATH", "POINT",
                                    "POINT_EXT", "RECT", "RULE", "SHORT", "TECH_VIA", "VIA", "VWIRE")}


def decode(wire):
    """The wire's operations, each as a tuple, with the path type kept apart."""
    ops = []
    dec = D()
    dec.begin(wire)
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            return ops
        if dec.getColor() is not None:
            raise ValueError(f"coloured wire on {wire.getNet().getName()}")
        if op == D.PATH:
            ops.append(("PATH", dec.getLayer().getName(), dec.getWireType()))
        elif op == D.RULE:
            ops.append(("RULE", dec.getRule().getNonDefaultRule().getName(), dec.getRule().getLayer().getName()))
        elif op == D.POINT:
            x, y = dec.getPoint()
            ops.append(("POINT", x, y, dec.getProperty()))
        elif op == D.POINT_EXT:
            x, y, ext = dec.getPoint_ext()
            ops.append(("POINT_EXT", x, y, ext, dec.getProperty()))
        elif op == D.TECH_VIA:
            ops.append(("TECH_VIA", dec.getTechVia().getName()))
        elif op == D.VIA:
            ops.append(("VIA", dec.getVia().getName()))
        elif op == D.RECT:
            # The binding cannot return the rectangle, so it is read from the wire's data.
            j = dec.getJunctionId()
            ops.append(("RECT", *(wire.getData(j + k) for k in range(4))))
        else:
            raise ValueError(f"wire operation {NAMES.get(op, op)} on {wire.getNet().getName()} is not handled")


def encode(wire, ops, new_type, tech, block):
    """Writes ops into wire with every path of type new_type."""
    rules = {}
    for i, op in enumerate(ops):
        if op[0] == "RULE":
            rules[i - 1] = op
    enc = odb.dbWireEncoder()
    enc.begin(wire)
    for i, op in enumerate(ops):
        kind = op[0]
        if kind == "PATH":
            layer = tech.findLayer(op[1])
            if i in rules:
                ndr = block.findNonDefaultRule(rules[i][1]) or tech.findNonDefaultRule(rules[i][1])
                rule = ndr.getLayerRule(tech.findLayer(rules[i][2]))
                enc.newPath(layer, new_type, rule)
            else:
                enc.newPath(layer, new_type)
        elif kind == "RULE":
            continue
        elif kind == "POINT":
            if op[3]:
                raise ValueError(f"point property on {wire.getNet().getName()}")
            enc.addPoint(op[1], op[2])
        elif kind == "POINT_EXT":
            if op[4]:
                raise ValueError(f"point property on {wire.getNet().getName()}")
            enc.addPoint(op[1], op[2], op[3], 0)
        elif kind == "TECH_VIA":
            enc.addTechVia(tech.findVia(op[1]))
        elif kind == "VIA":
            enc.addVia(block.findVia(op[1]))
        elif kind == "RECT":
            enc.addRect(*op[1:])
    enc.end()


def untyped(ops):
    return [op[:2] if op[0] == "PATH" else op for op in ops]


def raw(wire):
    """The wire's stored words without the path type bits and without colour 0 words."""
    words = []
    for i in range(wire.length()):
        opcode, data = wire.getOpcode(i), wire.getData(i)
        if opcode & 0x1F == 0x10 and data == 0:
            continue
        words.append((opcode & 0x1F if opcode & 0x1F == 0 else opcode, data))
    return words


def retype(block, tech, net, new_type):
    wire = net.getWire()
    before = decode(wire)
    before_raw = raw(wire)
    encode(wire, before, new_type, tech, block)
    after = decode(net.getWire())
    if untyped(after) != untyped(before) or raw(net.getWire()) != before_raw \
            or any(op[2] != new_type for op in after if op[0] == "PATH"):
        raise ValueError(f"{net.getName()}: the wire changed beyond its type")
    return before


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock(), db.getTech()


def main():
    mode = sys.argv[1]
    if mode == "selftest":
        db, block, tech = load(sys.argv[2])
        net = next(n for n in block.getNets() if n.getWire() is not None and not n.isSpecial())
        ops = decode(net.getWire())
        bad = list(ops)
        k = next(i for i, op in enumerate(bad) if op[0] == "POINT")
        bad[k] = ("POINT", bad[k][1] + 36, bad[k][2], 0)
        encode(net.getWire(), bad, "FIXED", tech, block)
        if untyped(decode(net.getWire())) == untyped(ops):
            sys.exit("ECO wire type selftest: a moved point was not seen")
        print(f"ECO wire type selftest: a moved point on {net.getName()} is seen")
        return
    source, target, listing = sys.argv[2:5]
    db, block, tech = load(source)
    count = 0
    if mode == "fix":
        free = set()
        if len(sys.argv) > 5:
            free = {line.strip() for line in open(sys.argv[5]) if line.strip() and not line.startswith("#")}
            for name in free:
                net = block.findNet(name)
                if net is None or net.getWire() is None:
                    sys.exit(f"ECO wire type: {name} of {sys.argv[5]} is not a net with wires")
        names = []
        for net in block.getNets():
            if net.isSpecial() or net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
                continue
            if net.getName() in free:
                continue
            retype(block, tech, net, "FIXED")
            names.append(net.getName())
        with open(listing, "w") as out:
            out.write("".join(n + "\n" for n in names))
        count = len(names)
        print(f"ECO wire type fix: {len(free)} released nets left free to move")
    elif mode == "free":
        names = open(listing).read().split()
        free = set(open(sys.argv[5]).read().split())
        if not free or not free <= set(names):
            sys.exit(f"ECO wire type: {sys.argv[5]} names no net or a net that is not held")
        for name in sorted(free):
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                sys.exit(f"ECO wire type: held net {name} is gone or has no wire")
            ops = retype(block, tech, net, "ROUTED")
            if any(op[2] != "FIXED" for op in ops if op[0] == "PATH"):
                sys.exit(f"ECO wire type: held net {name} has a path that the router wrote")
            count += 1
        with open(sys.argv[6], "w") as out:
            out.write("".join(n + "\n" for n in names if n not in free))
    elif mode == "release":
        names = open(listing).read().split()
        _, held_block, _ = load(sys.argv[5])
        for name in names:
            held = held_block.findNet(name)
            if held is None or held.getWire() is None or block.findNet(name) is None \
                    or block.findNet(name).getWire() is None \
                    or decode(held.getWire()) != decode(block.findNet(name).getWire()):
                sys.exit(f"ECO wire type: held net {name} changed in the route")
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                sys.exit(f"ECO wire type: held net {name} is gone or has no wire")
            ops = retype(block, tech, net, "ROUTED")
            if any(op[2] != "FIXED" for op in ops if op[0] == "PATH"):
                sys.exit(f"ECO wire type: held net {name} has a path that the router wrote")
            count += 1
        for net in block.getNets():
            wire = net.getWire()
            if wire is not None and any(op[0] == "PATH" and op[2] == "FIXED" for op in decode(wire)):
                sys.exit(f"ECO wire type: {net.getName()} is FIXED but was not held")
    else:
        sys.exit(f"ECO wire type: mode {mode}")
    odb.write_db(db, target)
    print(f"ECO wire type {mode}: {count} nets")


main()
