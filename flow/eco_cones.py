import glob
import json
import os
import random
import re
import sys
from collections import defaultdict

import odb

# Usage: openroad -python flow/eco_cones.py RELEASE.json ECO.json RELEASE.odb PLAN.tcl SUMMARY.json
# Reads the released and the patched netlists (flat JSON from flow/eco_netlist.tcl) and the
# released routed database, and writes the edits as a Tcl plan that the ECO stage sources
# between the incremental global routes. Nothing is written to the database here.

release_json, eco_json, database, plan_path, summary_path = sys.argv[1:6]

UNIT = "u_collector/"
PREFIX = UNIT + "eco_"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|srm_tile|fakeram|fakeregfile)")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_BUFFER = re.compile(r"^(BUF|CLKBUF|HB)")
# Eight leaves of core_clk in the collector's part of the spine reach flops without a clock
# gate, with 9 to 17 sinks each on BUFx16f, so the 144 new registers about double them.
LEAF_SINKS_ADDED = 20
# Leaves with a few sinks only set the clock of single registers at the crossbar's ports.
LEAF_SINKS_MIN = 8


def fail(message):
    sys.exit(f"ECO: {message}")


def db_name(name):
    """Instance names in the database escape their brackets."""
    return name.replace("[", "\\[").replace("]", "\\]")


# NETLISTS
class Netlist:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["srm_top"]
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                fail(f"{path}: cell {name} of {cell['type']} has no pin directions")
            for pin, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                bits = cell["connections"][pin]
                for index, bit in enumerate(bits):
                    pin_name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.driver[bit] = (name, pin_name)
        for name, port in module["ports"].items():
            if port["direction"] != "input":
                continue
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                port_name = name if len(port["bits"]) == 1 else f"{name}[{index + offset}]"
                self.driver[bit] = (None, port_name)

    def source(self, bit):
        """Where a cone starts: a constant, a port, or an output of a register or block."""
        if isinstance(bit, str):
            return ("constant", bit)
        if bit not in self.driver:
            fail(f"bit {bit} has no driver")
        name, pin = self.driver[bit]
        if name is None:
            return ("port", pin)
        if SEQUENTIAL.match(self.cells[name]["type"]):
            return ("pin", name, pin)
        return None

    def cone(self, bit):
        """Combinational cells behind a bit, and the sources that the cone starts from."""
        cells = set()
        sources = set()
        stack = [bit]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = self.source(bit)
            if source is not None:
                sources.add(source)
                continue
            name, _ = self.driver[bit]
            cells.add(name)
            cell = self.cells[name]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
        return cells, sources

    def registers(self):
        return {name for name, cell in self.cells.items() if FLOP.match(cell["type"]) and name.startswith(UNIT)}


release = Netlist(release_json)
eco = Netlist(eco_json)

# CHANGED REGISTERS
# A register is changed when it is new or when the sources of its D cone differ from the
# released netlist's. Equivalence at sign-off proves the result, so a register found here
# without need only costs a copied cone.
new_registers = sorted(eco.registers() - release.registers())
lost_registers = sorted(release.registers() - eco.registers())
if lost_registers:
    fail(f"{len(lost_registers)} released registers are missing from the patched netlist, first {lost_registers[0]}")

changed_registers = []
for name in sorted(eco.registers() & release.registers()):
    _, eco_sources = eco.cone(eco.cells[name]["connections"]["D"][0])
    _, release_sources = release.cone(release.cells[name]["connections"]["D"][0])
    if eco_sources != release_sources:
        changed_registers.append(name)
if not new_registers and not changed_registers:
    fail("the patched netlist changes no register")

# DATABASE
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
for name in new_registers:
    if block.findInst(db_name(name)) is not None:
        fail(f"new register {name} already exists in the database")
for name in changed_registers:
    if block.findInst(db_name(name)) is None:
        fail(f"changed register {name} is not in the database")

# SIGNALS THAT THE DATABASE ALREADY HAS
# Most of a changed register's cone is logic that did not change, such as the output
# arbiter's grant behind a beat's error flag. Copying it would load its sources again and
# lengthen paths that the release had closed. Every net of both netlists is simulated on the
# same random values at the registers, block pins and ports, and a cone stops at a net whose
# values equal those of a database net. Nets that are almost constant on these values are
# never matched. Equivalence at sign-off proves the result.
WORDS = 4096
MASK = (1 << WORDS) - 1
values = random.Random(11)
boundary = {}


def boundary_value(key):
    if key not in boundary:
        boundary[key] = values.getrandbits(WORDS)
    return boundary[key]


functions = {}
for path in sorted(glob.glob("build/lib/asap7sc7p5t_*_LVT_SS_nldm_*.lib")):
    text = open(path).read()
    starts = [match.start() for match in re.finditer(r"\n\s*cell \(", text)] + [len(text)]
    for begin, end in zip(starts, starts[1:]):
        body = text[begin:end]
        cell = re.search(r"cell \((\w+?)_ASAP7_75t_L\)", body)
        if not cell:
            continue
        pins = {}
        for pin in re.finditer(r"pin \((\w+)\)\s*\{(.*?)(?=\n\s*pin \(|\Z)", body, re.S):
            function = re.search(r'\n\s*function : "([^"]*)"', pin.group(2))
            if re.search(r"direction : output", pin.group(2)) and function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = {"1": "ONES", "0": "0"}.get(expression.strip(), expression)
                pins[pin.group(1)] = compile(expression, cell.group(1), "eval")
        functions[cell.group(1)] = pins
if not functions:
    fail("no cell functions read from build/lib")


def evaluate(master, pin, inputs):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    if base not in functions or pin not in functions[base]:
        fail(f"no function of {master} pin {pin}")
    scope = dict(inputs)
    scope["__builtins__"] = {}
    scope["ONES"] = MASK
    return eval(functions[base][pin], scope) & MASK


eco_values = {}


def eco_value(bit):
    stack = [bit]
    while stack:
        bit = stack[-1]
        if bit in eco_values:
            stack.pop()
            continue
        if isinstance(bit, str):
            eco_values[bit] = {"0": 0, "1": MASK}.get(bit)
            if eco_values[bit] is None:
                fail(f"netlist holds the value {bit}")
            continue
        source = eco.source(bit)
        if source is not None:
            eco_values[bit] = boundary_value(source)
            continue
        name, pin = eco.driver[bit]
        cell = eco.cells[name]
        inputs = {port: bits[0] for port, bits in cell["connections"].items()
                  if cell["port_directions"][port] == "input"}
        waiting = [input_bit for input_bit in inputs.values() if input_bit not in eco_values]
        if waiting:
            stack.extend(waiting)
            continue
        eco_values[bit] = evaluate(cell["type"], pin, {port: eco_values[b] for port, b in inputs.items()})
        stack.pop()
    return eco_values[bit]


def json_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


db_values = {}


def db_value(net):
    stack = [net]
    while stack:
        net = stack[-1]
        name = net.getName()
        if name in db_values:
            stack.pop()
            continue
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            db_values[name] = boundary_value(("port", ports[0].getName()))
            continue
        if len(drivers) != 1:
            db_values[name] = None
            continue
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if SEQUENTIAL.match(master) or inst.getMaster().isBlock():
            db_values[name] = boundary_value(("pin", json_name(inst.getName()), drivers[0].getMTerm().getName()))
            continue
        inputs = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                  if iterm.getIoType() == "INPUT" and iterm.getNet() is not None
                  and iterm.getNet().getSigType() in ("SIGNAL", "CLOCK")}
        waiting = [input_net for input_net in inputs.values() if input_net.getName() not in db_values]
        if waiting:
            stack.extend(waiting)
            continue
        if any(db_values[input_net.getName()] is None for input_net in inputs.values()):
            db_values[name] = None
        else:
            db_values[name] = evaluate(master, drivers[0].getMTerm().getName(),
                                       {port: db_values[input_net.getName()] for port, input_net in inputs.items()})
        stack.pop()
    return db_values[net.getName()]


def telling(value):
    ones = bin(value).count("1")
    return WORDS // 50 < ones < WORDS - WORDS // 50


known = defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    value = db_value(net)
    if value is not None and telling(value):
        known[value].append(net)

# HOMES
# Each lane's new logic belongs next to the lane's registers that it changes, in the
# collector's part of the spine, and every cell of a cone takes the home of its register.
def center(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def lane_of(name):
    match = re.search(r"g_lane\[(\d+)\]", name)
    return int(match.group(1)) if match else None


home = {}
for lane in sorted({lane_of(name) for name in changed_registers}):
    points = [center(block.findInst(db_name(name)).getBBox()) for name in changed_registers if lane_of(name) == lane]
    home[lane] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
if None in home:
    fail("a changed register lies outside the lanes")

home_of = {name: home[lane_of(name)] for name in changed_registers + new_registers}

# NETS OF THE PLAN
# Bits driven inside the patch get new nets. A source outside it is found in the database by
# the name of its register, block pin or port, since gate and net names differ between the
# two syntheses. Repair has buffered many of those nets, and every net behind such a buffer
# carries the same value, so a new pin joins the one whose pins lie nearest to its home.
plan = []
new_nets = {}
touched_nets = set()


def quoted(name):
    return "{" + name + "}"


def new_net(bit):
    if bit not in new_nets:
        name = f"{PREFIX}net_{bit}"
        new_nets[bit] = name
        plan.append(f"eco_net {quoted(name)}")
    return new_nets[bit]


def buffered_copies(net):
    copies = [net]
    index = 0
    while index < len(copies):
        for iterm in copies[index].getITerms():
            inst = iterm.getInst()
            if iterm.getIoType() != "INPUT" or not re.match(r"^BUF", inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None and output.getNet().getSigType() == "SIGNAL":
                    copies.append(output.getNet())
        index += 1
    return copies


def distance(net, point):
    points = [center(iterm.getBBox()) for iterm in net.getITerms()]
    for bterm in net.getBTerms():
        points += [center(pin.getBBox()) for pin in bterm.getBPins()]
    return min(abs(x - point[0]) + abs(y - point[1]) for x, y in points)


def database_net(source, point):
    kind = source[0]
    if kind == "port":
        bterm = block.findBTerm(source[1])
        if bterm is None or bterm.getNet() is None:
            fail(f"no port net {source[1]}")
        net = bterm.getNet()
    elif kind == "pin":
        inst = block.findInst(db_name(source[1]))
        if inst is None:
            fail(f"no instance {source[1]}")
        iterm = inst.findITerm(source[2])
        if iterm is None:
            fail(f"no pin {source[1]}/{source[2]}")
        if iterm.getNet() is None:
            name = f"{PREFIX}out_{len(touched_nets)}"
            plan.append(f"eco_net {quoted(name)}")
            plan.append(f"eco_connect {quoted(db_name(source[1]))} {source[2]} {quoted(name)}")
            touched_nets.add(name)
            return name
        net = iterm.getNet()
    else:
        fail(f"cone starts at constant {source[1]}; the plan has no tie cells")
    if net.getSigType() != "SIGNAL":
        fail(f"cone starts at {net.getName()}, a {net.getSigType()} net")
    return min(buffered_copies(net), key=lambda copy: distance(copy, point)).getName()


def cell_name(name):
    return PREFIX + name[len(UNIT):].lstrip("_") if name.startswith(UNIT) else PREFIX + name.lstrip("_\\")


net_of_bit = {}
joined_nets = set()
added_cells = {}
matched = set()


def net_for(bit, point):
    """The database net that carries a bit of the patched netlist, copying its cell if none does."""
    key = (bit, point)
    if key in net_of_bit:
        return net_of_bit[key]
    source = eco.source(bit)
    if source is not None and not (source[0] == "pin" and source[1] in new_registers):
        name = database_net(source, point)
    elif source is not None:
        name = new_net(bit)
    else:
        value = eco_value(bit)
        if telling(value) and value in known:
            name = min(known[value], key=lambda net: distance(net, point)).getName()
            matched.add(bit)
        else:
            name = copy_cell(eco.driver[bit][0], point)[bit]
            net_of_bit[key] = name
            return name
    if name not in new_nets.values():
        name = isolated(name, point)
    net_of_bit[key] = name
    return name


# An existing net that new pins join gets one buffer for each lane that reads it, so that
# it carries one more load rather than all of them. Unbuffered, the new loads on
# read_select of lane 7, a register on the collector's worst path, slowed it by about 100 ps
# in a first route of the ECO.
ISOLATION_BUFFER = "BUFx2_ASAP7_75t_R"
isolation = {}


def isolated(name, point):
    key = (name, point)
    if key not in isolation:
        touched_nets.add(name)
        joined_nets.add(name)
        buffer_name = f"{PREFIX}buffer_{len(isolation)}"
        output = f"{PREFIX}buffered_{len(isolation)}"
        plan.append(f"eco_cell {quoted(buffer_name)} {ISOLATION_BUFFER}")
        plan.append(f"eco_net {quoted(output)}")
        plan.append(f"eco_connect {quoted(buffer_name)} A {quoted(name)}")
        plan.append(f"eco_connect {quoted(buffer_name)} Y {quoted(output)}")
        isolation[key] = output
        added_cells[buffer_name] = buffer_name
        home_of[buffer_name] = point
    return isolation[key]


def copy_cell(name, point):
    """Copies a cell of the patched netlist, once, and returns the nets of its outputs."""
    cell = eco.cells[name]
    if name not in added_cells:
        added_cells[name] = cell_name(name)
        home_of[name] = point
        plan.append(f"eco_cell {quoted(added_cells[name])} {cell['type']}")
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                fail(f"{name} pin {pin} has {len(bits)} bits")
            net = new_net(bits[0]) if cell["port_directions"][pin] == "output" else net_for(bits[0], point)
            plan.append(f"eco_connect {quoted(added_cells[name])} {pin} {quoted(net)}")
    return {bits[0]: new_net(bits[0]) for pin, bits in cell["connections"].items()
            if cell["port_directions"][pin] == "output"}


# NEW REGISTERS
# They stay off the scan chains and get their clock pins after placement.
for name in new_registers:
    cell = eco.cells[name]
    plan.append(f"eco_cell {quoted(db_name(name))} {cell['type']}")
    for pin, bits in cell["connections"].items():
        if pin == "CLK":
            continue
        plan.append(f"eco_connect {quoted(db_name(name))} {pin} {quoted(net_for(bits[0], home_of[name]))}")

# CHANGED REGISTERS TAKE THEIR NEW D
old_d_nets = []
for name in changed_registers:
    inst = block.findInst(db_name(name))
    old = inst.findITerm("D").getNet()
    if old is not None:
        old_d_nets.append(old.getName())
        touched_nets.add(old.getName())
    plan.append(f"eco_disconnect {quoted(db_name(name))} D")
    plan.append(f"eco_connect {quoted(db_name(name))} D {quoted(net_for(eco.cells[name]['connections']['D'][0], home_of[name]))}")

# DEAD GATES
# Logic that only fed the old D pins is removed, with its nets, unless a new pin has
# joined one of them.
def loads(net, dropped_iterms):
    count = len(net.getBTerms()) + (net.getName() in joined_nets)
    for iterm in net.getITerms():
        if iterm.getIoType() != "OUTPUT" and (iterm.getInst().getName(), iterm.getMTerm().getName()) not in dropped_iterms:
            count += 1
    return count


dropped = {(db_name(name), "D") for name in changed_registers}
removed_cells = []
removed_nets = []
queue = list(old_d_nets)
while queue:
    net = block.findNet(queue.pop())
    if net is None or net.getName() in removed_nets or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    if loads(net, dropped):
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    if len(drivers) != 1:
        continue
    inst = drivers[0].getInst()
    master = inst.getMaster().getName()
    if SEQUENTIAL.match(master) or inst.isFixed() or inst.getName() in removed_cells:
        continue
    outputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None]
    if any(loads(iterm.getNet(), dropped) for iterm in outputs):
        continue
    removed_cells.append(inst.getName())
    for iterm in outputs:
        removed_nets.append(iterm.getNet().getName())
    for iterm in inst.getITerms():
        if iterm.getIoType() == "INPUT" and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            dropped.add((inst.getName(), iterm.getMTerm().getName()))
            touched_nets.add(iterm.getNet().getName())
            queue.append(iterm.getNet().getName())
for name in removed_cells:
    plan.append(f"eco_remove_cell {quoted(name)}")
for name in removed_nets:
    touched_nets.discard(name)
    plan.append(f"eco_remove_net {quoted(name)}")

# TARGET PLACES
# Each new cell goes to the mean of what it connects to. An existing net counts with its pin
# nearest to the cell's home, since its far end lies elsewhere in the spine, and new cells
# move to the mean of their neighbours over a few rounds.
new_register_names = {db_name(name) for name in new_registers}
home_of_inst = {added_cells[name]: point for name, point in home_of.items() if name in added_cells}
home_of_inst.update({db_name(name): home_of[name] for name in new_registers})
anchors = defaultdict(list)       # net name -> fixed points
members = defaultdict(list)       # net name -> new cells
cell_nets = defaultdict(list)
for line in plan:
    words = line.split()
    if words[0] != "eco_connect":
        continue
    inst_name = words[1].strip("{}")
    net_name = words[3].strip("{}")
    if inst_name in added_cells.values() or inst_name in new_register_names:
        members[net_name].append(inst_name)
        cell_nets[inst_name].append(net_name)
for net_name, cells in members.items():
    net = block.findNet(net_name)
    if net is None:
        continue
    points = [center(iterm.getBBox()) for iterm in net.getITerms()
              if iterm.getInst().getName() not in removed_cells and iterm.getInst().getName() not in cells]
    for bterm in net.getBTerms():
        points += [center(pin.getBBox()) for pin in bterm.getBPins()]
    if not points:
        continue
    point = home_of_inst[cells[0]]
    anchors[net_name].append(min(points, key=lambda p: abs(p[0] - point[0]) + abs(p[1] - point[1])))
for name in changed_registers:
    point = center(block.findInst(db_name(name)).getBBox())
    net_name = net_for(eco.cells[name]["connections"]["D"][0], home_of[name])
    anchors[net_name].append(point)

def relax(position):
    for _ in range(30):
        for inst_name, nets in cell_nets.items():
            points = [point for net in nets for point in anchors[net]]
            for net in nets:
                points += [position[other] for other in members[net] if other != inst_name and other in position]
            if points:
                position[inst_name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


position = {}
relax(position)
missing = [name for name in cell_nets if name not in position]
if missing:
    fail(f"{len(missing)} new cells connect to nothing placed, first {missing[0]}")

# CLOCKS
# A new register hangs on the nearest leaf buffer of core_clk's tree that no clock gate
# feeds, and a leaf takes at most LEAF_SINKS_ADDED of them.
clock_port = block.findBTerm("core_clk")
if clock_port is None or clock_port.getNet() is None:
    fail("no core_clk port")
root = clock_port.getNet().getName()


def ungated_from_root(net):
    for _ in range(64):
        if any(bterm.getName() == "core_clk" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if len(drivers) != 1:
            return False
        inst = drivers[0].getInst()
        if not CLOCK_BUFFER.match(inst.getMaster().getName()):
            return False
        inputs = [iterm for iterm in inst.getITerms() if iterm.getIoType() == "INPUT" and iterm.getNet() is not None]
        if len(inputs) != 1:
            return False
        net = inputs[0].getNet()
    return False


leaves = []
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    if len(drivers) != 1 or not CLOCK_BUFFER.match(drivers[0].getInst().getMaster().getName()):
        continue
    flops = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"
             and FLOP.match(iterm.getInst().getMaster().getName())]
    if len(flops) < LEAF_SINKS_MIN or not ungated_from_root(net):
        continue
    leaves.append((net.getName(), center(drivers[0].getBBox()), len(flops)))
print(f"ECO: {len(leaves)} ungated leaves of core_clk")
if not leaves:
    fail("no ungated leaf of core_clk")

# The pairs of register and leaf are taken nearest first over all registers, so that no
# register goes far while a nearer leaf has room. Each register's clock pin then counts
# with its leaf among its anchors, which draws it towards the leaf.
added_sinks = defaultdict(int)
clock_of = {}
pairs = sorted((abs(point[0] - position[name][0]) + abs(point[1] - position[name][1]), name, leaf_name)
               for name in new_register_names for leaf_name, point, _ in leaves)
for _, name, leaf_name in pairs:
    if name in clock_of or added_sinks[leaf_name] >= LEAF_SINKS_ADDED:
        continue
    added_sinks[leaf_name] += 1
    clock_of[name] = leaf_name
    cell_nets[name].append(leaf_name)
    members[leaf_name].append(name)
unclocked = sorted(new_register_names - set(clock_of))
if unclocked:
    fail(f"no leaf left for {unclocked[0]}")
leaf_points = {leaf_name: point for leaf_name, point, _ in leaves}
for leaf_name in added_sinks:
    anchors[leaf_name] = [leaf_points[leaf_name]]
relax(position)

for inst_name, (x, y) in sorted(position.items()):
    plan.append(f"eco_place {quoted(inst_name)} {int(x)} {int(y)}")
for name, leaf_name in sorted(clock_of.items()):
    plan.append(f"eco_connect {quoted(name)} CLK {quoted(leaf_name)}")
    touched_nets.add(leaf_name)
clock_distance = {name: abs(leaf_points[leaf][0] - position[name][0]) + abs(leaf_points[leaf][1] - position[name][1])
                  for name, leaf in clock_of.items()}

# PLAN AND SUMMARY
with open(plan_path, "w") as out:
    out.write("\n".join(plan) + "\n")
summary = {
    "new_registers": new_registers,
    "changed_registers": changed_registers,
    "added_cells": sorted(added_cells.values()),
    "removed_cells": removed_cells,
    "new_nets": sorted(new_nets.values()),
    "touched_nets": sorted(touched_nets),
    "clock_leaves": {name: {"leaf": leaf, "distance_um": round(clock_distance[name] / dbu, 2)} for name, leaf in clock_of.items()},
    "targets_um": {name: [round(x / dbu, 3), round(y / dbu, 3)] for name, (x, y) in position.items()},
}
json.dump(summary, open(summary_path, "w"), indent=1)
print(f"ECO plan: {len(new_registers)} new registers, {len(changed_registers)} changed registers, "
      f"{len(added_cells) - len(isolation)} cone cells, {len(isolation)} isolation buffers, {len(matched)} cone nets found in the database, {len(removed_cells)} dead cells, {len(new_nets)} new nets, "
      f"{len(touched_nets)} existing nets touched, {len(added_sinks)} clock leaves")
