import os
import re
import sys

import odb

# Usage: LEVEL=srm_tile openroad -python scripts/check_floorplan.py [DATABASE]
# Targets of the Sugarbird-SRM specification (Floorplan and targets) that the flow's
# settings and the placed database must meet.
TARGETS = {
    "srm_tile": {"utilization": 0.53, "top_layer": "M5", "own_chains": 4, "tile_chains": 0},
    "srm_top": {"utilization": None, "top_layer": "M7", "own_chains": 2, "tile_chains": 32},
}
EAST_PORTS = r"(out_|scan_out|ring_out_)"

level = os.environ.get("LEVEL", "srm_tile")
path = sys.argv[1] if len(sys.argv) > 1 else f"build/{level}/6_place.odb"
target = TARGETS[level]
misses = []


def miss(message):
    misses.append(message)
    print(f"MISS {message}")


def read_settings(level):
    values = {}
    with open(f"flow/{level}.cfg.tcl") as settings:
        for line in settings:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*(;#.*)?$", line)
            if match:
                values[match[1]] = match[2].strip("{}").split()
    return values


settings = read_settings(level)
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
print(f"CHECK {level} {path}")

# SETTINGS
if target["utilization"] is not None and float(settings["core_utilization"][0]) != target["utilization"]:
    miss(f"core_utilization is {settings['core_utilization'][0]}, the target is {target['utilization']}")
if settings["max_routing_layer"][0] != target["top_layer"]:
    miss(f"max_routing_layer is {settings['max_routing_layer'][0]}, the target is {target['top_layer']}")
top_level = tech.findLayer(target["top_layer"]).getRoutingLevel()

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it.
insts = list(block.getInsts())
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
           if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
utilization = area / (core.dx() * core.dy())
low, high = (float(value) for value in settings["utilization_band"])
print(f"CHECK utilization {100 * utilization:.1f}%, band {100 * low:.0f}% to {100 * high:.0f}%")
if not low <= utilization <= high:
    miss(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f}% to {100 * high:.0f}%")

# MACROS
# Every macro keeps its halo, and its pins face the middle: a memory west of the tile's centre
# is mirrored, one east of it is not, and the top's north row of tiles is flipped.
macros = [inst for inst in insts if inst.getMaster().isBlock()]
halo = round(float(settings["macro_halo"][0]) * dbu)
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    keep_out = inst.getHalo()
    if keep_out is None:
        miss(f"{name} has no halo")
    elif min(keep_out.xMin(), keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo:
        miss(f"{name} has a halo under {settings['macro_halo'][0]} um")
    if level == "srm_tile":
        expected = "MY" if (box.xMin() + box.xMax()) / 2 < (core.xMin() + core.xMax()) / 2 else "R0"
    else:
        expected = "MX" if (box.yMin() + box.yMax()) / 2 > (core.yMin() + core.yMax()) / 2 else "R0"
    if inst.getOrient() != expected:
        miss(f"{name} is {inst.getOrient()}, its pins face the middle only in {expected}")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{name} is {inst.getPlacementStatus()}, not fixed")
print(f"CHECK {len(macros)} macros")

# PINS AND LAYERS
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    if level == "srm_tile":
        side = "N"
    else:
        side = "E" if re.match(EAST_PORTS, name) else "W"
    bpins = list(bterm.getBPins())
    if not bpins:
        miss(f"pin {name} is not placed")
    for bpin in bpins:
        for box in bpin.getBoxes():
            edge = {"N": box.yMax() == die.yMax(), "S": box.yMin() == die.yMin(),
                    "W": box.xMin() == die.xMin(), "E": box.xMax() == die.xMax()}[side]
            if not edge:
                miss(f"pin {name} is not on the {side} edge")
            if box.getTechLayer().getRoutingLevel() > top_level:
                miss(f"pin {name} is on {box.getTechLayer().getName()}, above {target['top_layer']}")

wire_layers = set()
decoder = odb.dbWireDecoder()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder.begin(net.getWire())
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > top_level:
            wire_layers.add(layer.getName())
        operation = decoder.next()
if wire_layers:
    miss(f"signal wires on {', '.join(sorted(wire_layers))}, above {target['top_layer']}")

# SCAN CHAINS
# Each chain is traced from its scan_in port, flop by flop through SI and QN, to a scan_out port.
def port(name):
    return block.findBTerm(name) or block.findBTerm(name.replace("[", "\\[").replace("]", "\\]"))


def passes(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def next_stage(net):
    """What a chain net feeds, past any buffers that repair put in: an SI pin, a tile's scan
    input or a scan_out port. None when it feeds none of them, a list when it feeds several."""
    found = []
    nets = [net]
    for net in nets:
        found += [("port", bterm) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" or (inst.getMaster().isBlock() and "scan_in" in iterm.getMTerm().getName()):
                found.append(("pin", iterm))
            elif passes(inst) and len(nets) < 64:
                nets += [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
    return found


scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDF")}
plain_flops = [inst.getName() for inst in insts if re.match(r"DFF", inst.getMaster().getName())]
on_chain = set()
chains = 0
scan_ins = sorted((bterm for bterm in block.getBTerms() if re.match(r"scan_in\\?\[", bterm.getName())),
                  key=lambda bterm: int(re.findall(r"\d+", bterm.getName())[0]))
for bterm in scan_ins:
    index = int(re.findall(r"\d+", bterm.getName())[0])
    expected = f"scan_out[{index}]"
    net = bterm.getNet()
    last = None
    ended = False
    while net is not None:
        found = next_stage(net)
        if len(found) != 1:
            miss(f"chain {index} feeds {len(found)} scan inputs or ports at net {net.getName()}")
            break
        kind, sink = found[0]
        if kind == "port":
            ended = sink.getName() in (expected, expected.replace("[", "\\[").replace("]", "\\]"))
            break
        inst = sink.getInst()
        if inst.getMaster().isBlock():
            # A tile: its chain k continues from the tile's scan_out[k].
            chain = re.findall(r"\d+", sink.getMTerm().getName())[0]
            net = inst.findITerm(f"scan_out[{chain}]").getNet()
            continue
        if inst.getName() in on_chain:
            miss(f"{inst.getName()} is on two chains")
            break
        on_chain.add(inst.getName())
        last = inst
        net = inst.findITerm("QN").getNet()
    if not ended:
        miss(f"chain from scan_in[{index}] does not end at {expected}")
        continue
    if last is not None and re.search(r"sync\w*[./]stage1", last.getName()):
        miss(f"chain {index} ends on the synchronizer stage {last.getName()}")
    chains += 1
expected_chains = target["own_chains"] + target["tile_chains"]
print(f"CHECK {chains} chains, {len(on_chain)} of {len(scan_flops)} scan flops on them, {len(plain_flops)} plain flops")
if chains != expected_chains:
    miss(f"{chains} scan chains, the target is {expected_chains}")
if on_chain != scan_flops:
    miss(f"{len(scan_flops - on_chain)} scan flops are on no chain")
if plain_flops:
    miss(f"{len(plain_flops)} flops are not scan flops, for example {plain_flops[0]}")

# OpenROAD's Python prints a traceback for sys.exit, so the result leaves by os._exit.
print(f"FAIL {len(misses)} misses" if misses else "PASS")
sys.stdout.flush()
os._exit(1 if misses else 0)
