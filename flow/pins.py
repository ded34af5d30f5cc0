import os
import re
import sys

import odb

# PIN GROUPS
# Each edge lists its groups from west to east (north and south edges) or from south to
# north (west and east edges). The tile's order follows the spine: dispatch from the west
# end, fetch and bank traffic to the crossbar in the middle, results to the collector at the
# east end. The clock sits in the middle of the edge so that the tile's tree is balanced.
GROUPS = {
    "srm_tile": {
        "N": [
            ("dispatch", r"disp_"),
            ("fetch", r"(req|rsp)_"),
            ("clock and reset", r"core_(clk|rst_n)$"),
            ("bank", r"bank_(rd|wr|rsp)_"),
            ("results", r"res_"),
            ("scan", r"scan_"),
        ],
    },
    "srm_top": {
        "W": [
            ("scan in", r"scan_(en|in)"),
            ("activations", r"act_"),
            ("clocks and resets", r"(core|ring)_(clk|rst_n)$"),
            ("refills", r"refill_"),
            ("ring in", r"ring_in_"),
        ],
        "E": [
            ("scan out", r"scan_out"),
            ("results", r"out_"),
            ("ring out", r"ring_out_"),
        ],
    },
}


def read_settings(level):
    values = {}
    with open(f"flow/{level}.cfg.tcl") as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
            if match:
                values[match[1]] = match[2].strip("{}").split()
    return values


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


level = os.environ["LEVEL"]
settings = read_settings(level)
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
depth = int(round(float(settings["pin_depth"][0]) * dbu))
layers = [tech.findLayer(name) for name in settings["pin_layers"]]

# ASSIGN PORTS TO EDGES
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
edges = {}
for edge, groups in GROUPS[level].items():
    edges[edge] = []
    for group, pattern in groups:
        names = sorted((name for name in ports if re.match(pattern, name)), key=natural)
        print(f"PINS {edge} {group}: {len(names)}")
        edges[edge] += [ports.pop(name) for name in names]
if ports:
    sys.exit(f"pins: no group for {', '.join(sorted(ports, key=natural))}")


def free_span(edge):
    """Longest stretch of the edge that no macro next to it shadows, halo included."""
    vertical = edge in ("N", "S")
    low, high = (core.xMin(), core.xMax()) if vertical else (core.yMin(), core.yMax())
    shadows = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        halo = inst.getTransformedHalo()
        near = {"N": core.yMax() - box.yMax(), "S": box.yMin() - core.yMin(),
                "W": box.xMin() - core.xMin(), "E": core.xMax() - box.xMax()}[edge]
        if near < dbu:
            if vertical:
                shadows.append((box.xMin() - (halo.xMin() if halo else 0), box.xMax() + (halo.xMax() if halo else 0)))
            else:
                shadows.append((box.yMin() - (halo.yMin() if halo else 0), box.yMax() + (halo.yMax() if halo else 0)))
    best, start = (low, low), low
    for shadow_low, shadow_high in sorted(shadows) + [(high, high)]:
        if shadow_low - start > best[1] - best[0]:
            best = (start, shadow_low)
        start = max(start, shadow_high)
    return best


# PLACE PINS
for edge, bterms in edges.items():
    vertical = edge in ("N", "S")
    low, high = free_span(edge)
    inset = dbu
    low, high = low + inset, high - inset
    step = (high - low) / len(bterms)
    print(f"PINS {edge} edge: {len(bterms)} pins over {(high - low) / dbu:.2f} um, pitch {step / dbu:.3f} um")
    for index, bterm in enumerate(bterms):
        layer = layers[index % len(layers)]
        grid = block.findTrackGrid(layer)
        tracks = grid.getGridX() if vertical else grid.getGridY()
        target = low + (index + 0.5) * step
        center = min(tracks, key=lambda track: abs(track - target))
        half = layer.getWidth() // 2
        if edge == "N":
            box = (center - half, die.yMax() - depth, center + half, die.yMax())
        elif edge == "S":
            box = (center - half, die.yMin(), center + half, die.yMin() + depth)
        elif edge == "W":
            box = (die.xMin(), center - half, die.xMin() + depth, center + half)
        else:
            box = (die.xMax() - depth, center - half, die.xMax(), center + half)
        for bpin in bterm.getBPins():
            odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")

odb.write_db(db, sys.argv[2])
