# Where each unit's cells lie: openroad -python -exit scripts/unit_placement.py DATABASE.odb CELLS.csv
#
# Synthesis is flat, so only registers keep their unit's name. Every other cell takes the unit of
# the nearest register through the netlist (breadth first over nets of up to 24 pins, clock and
# supply nets left out). Clock tree cells and unreached cells are shown apart.
import collections
import csv
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# cells and their unit
unit = {}
cells = []
for inst in block.getInsts():
    name = inst.getName()
    if inst.getMaster().isBlock() or re.match(r"(PHY_EDGE|TAP_|FILLER|FILL)", name):
        continue
    cells.append(inst)
    top = re.split(r"[./]", name.replace("\\", ""))[0]
    if top.startswith("u_"):
        unit[name] = top

neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    names = [iterm.getInst().getName() for iterm in net.getITerms()]
    if 2 <= len(names) <= 24:
        for first in names:
            neighbours[first].extend(other for other in names if other != first)

queue = collections.deque(unit)
while queue:
    name = queue.popleft()
    for other in neighbours[name]:
        if other not in unit:
            unit[other] = unit[name]
            queue.append(other)

# Cells added by the flow keep the prefix of the step that made them.
def kind(inst):
    name = inst.getName()
    if inst.getMaster().getName().startswith(("SDF", "DFF")):
        return "flops"
    if re.match(r"hold\d", name):
        return "hold buffers"
    if re.match(r"(place|wire|load_slew|rebuffer|clone|split|input|output|scan_out_buffer|repair)\w*\d", name):
        return "repair buffers"
    return "logic"


# table
rows = []
groups = collections.defaultdict(list)
kinds = collections.defaultdict(collections.Counter)
for inst in cells:
    name = inst.getName()
    master = inst.getMaster()
    if re.match(r"(clock_|clkbuf|clkload|macro_clock_buffer)", name):
        group = "clock tree"
    else:
        group = unit.get(name, "unreached")
    kinds[group][kind(inst)] += 1
    x, y = inst.getLocation()
    width = master.getWidth() / dbu
    height = master.getHeight() / dbu
    area = width * height
    rows.append((group, x / dbu, y / dbu, width, height))
    groups[group].append((x / dbu + width / 2, y / dbu + height / 2, area))

with open(sys.argv[2], "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["unit", "x", "y", "width", "height"])
    writer.writerows(rows)

print(f"{'unit':18s} {'cells':>6s} {'um2':>7s} {'x min':>6s} {'x max':>6s} {'y min':>6s} {'y max':>6s} "
      f"{'x ctr':>6s} {'y ctr':>6s}")
for group, members in sorted(groups.items(), key=lambda item: -sum(member[2] for member in item[1])):
    xs = sorted(member[0] for member in members)
    ys = sorted(member[1] for member in members)
    area = sum(member[2] for member in members)
    centre_x = sum(member[0] * member[2] for member in members) / area
    centre_y = sum(member[1] * member[2] for member in members) / area
    low = len(xs) // 20
    high = len(xs) - 1 - low
    # box of the middle 90% on each axis, so that a few strays do not set it
    print(f"{group:18s} {len(members):6d} {area:7.0f} {xs[low]:6.1f} {xs[high]:6.1f} {ys[low]:6.1f} {ys[high]:6.1f} "
          f"{centre_x:6.1f} {centre_y:6.1f}")

print()
kind_names = ["flops", "logic", "repair buffers", "hold buffers"]
print(f"{'unit':18s} " + " ".join(f"{name:>14s}" for name in kind_names))
totals = collections.Counter()
for group in sorted(kinds):
    totals.update(kinds[group])
    print(f"{group:18s} " + " ".join(f"{kinds[group][name]:14d}" for name in kind_names))
print(f"{'total':18s} " + " ".join(f"{totals[name]:14d}" for name in kind_names))
