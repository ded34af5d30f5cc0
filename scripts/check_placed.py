import os
import sys

import odb

# Usage: openroad -python scripts/check_placed.py DATABASE
# Holds a placed database to legal macros and connected supplies.
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
grid = db.getTech().getManufacturingGrid()
die = block.getDieArea()
misses = []

# MACROS
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if not inst.isPlaced():
        misses.append(f"macro {name} is not placed")
    if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
        misses.append(f"macro {name} lies outside the die")
    x, y = inst.getOrigin()
    if x % grid or y % grid:
        misses.append(f"macro {name} is off the manufacturing grid at ({x}, {y})")

for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a = first.getBBox()
        b = second.getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            misses.append(f"macros {first.getName()} and {second.getName()} overlap")

# SUPPLIES
unconnected = 0
for inst in block.getInsts():
    for iterm in inst.getITerms():
        kind = iterm.getMTerm().getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            unconnected += 1
            if unconnected <= 20:
                misses.append(f"supply pin {inst.getName()}/{iterm.getMTerm().getName()} is not on a {kind.lower()} net")
if unconnected > 20:
    misses.append(f"{unconnected - 20} more unconnected supply pins")

for miss in misses:
    print(f"MISS {miss}")
print(f"{len(macros)} macros, {'FAIL' if misses else 'PASS'} {len(misses)} misses")

# OpenROAD's Python turns sys.exit into a traceback and a failing exit, so the result leaves by os._exit.
sys.stdout.flush()
os._exit(1 if misses else 0)
