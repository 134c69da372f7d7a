# Macros and power grid of an ECO database against the database it started from

import os
import sys
from collections import Counter

import odb

SUPPLY = ("POWER", "GROUND")

# A damaged grid can differ in thousands of shapes, so each net or pin lists only the first few.
SHOWN = 20


class Unreadable(Exception):
    pass


def read_block(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} not found")

    # A file that is not a database aborts the tool inside read_db (signal 6, exit 134), so it
    # fails the check without a line of ours.
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unreadable(f"{path} holds no block")
    return chip.getBlock()


def rectangle(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def macros_of(block, path):
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros[inst.getName()] = {
                "master": inst.getMaster().getName(),
                "location": tuple(inst.getLocation()),
                "orientation": inst.getOrient(),
                "status": inst.getPlacementStatus(),
            }
    if not macros:
        raise Unreadable(f"no macros in {path}")
    return macros


def supply_nets_of(block, path):
    nets = {}
    for net in block.getNets():
        if net.getSigType() not in SUPPLY:
            continue
        shapes = Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes[("via " + via.getName(),) + rectangle(box)] += 1
                else:
                    shapes[(box.getTechLayer().getName(),) + rectangle(box)] += 1
        if not shapes:
            raise Unreadable(f"supply net {net.getName()} in {path} has no special wires")
        nets[net.getName()] = {"type": net.getSigType(), "shapes": shapes}
    if not nets:
        raise Unreadable(f"no supply nets in {path}")
    return nets


def power_pins_of(block, path):
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() not in SUPPLY:
            continue
        shapes = Counter()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes[(box.getTechLayer().getName(),) + rectangle(box)] += 1
        net = bterm.getNet()
        pins[bterm.getName()] = {"net": net.getName() if net else None, "shapes": shapes}
    if not pins:
        raise Unreadable(f"no power pins in {path}")
    return pins


def point(xy, dbu):
    return f"({xy[0] / dbu:g}, {xy[1] / dbu:g})"


def shape_text(shape, dbu):
    return f"{shape[0]} {point(shape[1:3], dbu)} to {point(shape[3:5], dbu)}"


def compare_shapes(owner, start, final, dbu):
    lines = []
    for shape, count in sorted((start - final).items()):
        lines += [f"{owner} lost {shape_text(shape, dbu)}"] * count
    for shape, count in sorted((final - start).items()):
        lines += [f"{owner} gained {shape_text(shape, dbu)}"] * count
    return lines


def compare_names(kind, start, final):
    lines = [f"{kind} {name} is missing from the final database" for name in sorted(set(start) - set(final))]
    lines += [f"{kind} {name} is new in the final database" for name in sorted(set(final) - set(start))]
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit scripts/check_frozen.py START.odb FINAL.odb")
        sys.exit(2)
    start_path, final_path = sys.argv[1:3]

    try:
        start_block = read_block(start_path)
        final_block = read_block(final_path)
        dbu = start_block.getDbUnitsPerMicron()
        start_macros = macros_of(start_block, start_path)
        final_macros = macros_of(final_block, final_path)
        start_nets = supply_nets_of(start_block, start_path)
        final_nets = supply_nets_of(final_block, final_path)
        start_pins = power_pins_of(start_block, start_path)
        final_pins = power_pins_of(final_block, final_path)
    except Unreadable as error:
        print(f"FAIL frozen check cannot run: {error}")
        sys.exit(2)

    differences = []
    shape_lines = []

    # Macros
    differences += compare_names("macro", start_macros, final_macros)
    for name in sorted(set(start_macros) & set(final_macros)):
        before = start_macros[name]
        after = final_macros[name]
        if before["master"] != after["master"]:
            differences.append(f"macro {name} changed master from {before['master']} to {after['master']}")
        if before["location"] != after["location"]:
            differences.append(f"macro {name} moved from {point(before['location'], dbu)} to {point(after['location'], dbu)}")
        if before["orientation"] != after["orientation"]:
            differences.append(f"macro {name} turned from {before['orientation']} to {after['orientation']}")
        if before["status"] != after["status"]:
            differences.append(f"macro {name} changed status from {before['status']} to {after['status']}")

    # Supply nets and their special wires
    differences += compare_names("supply net", start_nets, final_nets)
    for name in sorted(set(start_nets) & set(final_nets)):
        if start_nets[name]["type"] != final_nets[name]["type"]:
            differences.append(f"supply net {name} changed from {start_nets[name]['type']} to {final_nets[name]['type']}")
        owner = f"supply net {name}"
        shape_lines.append((owner, compare_shapes(owner, start_nets[name]["shapes"], final_nets[name]["shapes"], dbu)))

    # Power pins
    differences += compare_names("power pin", start_pins, final_pins)
    for name in sorted(set(start_pins) & set(final_pins)):
        if start_pins[name]["net"] != final_pins[name]["net"]:
            differences.append(f"power pin {name} moved from net {start_pins[name]['net']} to {final_pins[name]['net']}")
        owner = f"power pin {name}"
        shape_lines.append((owner, compare_shapes(owner, start_pins[name]["shapes"], final_pins[name]["shapes"], dbu)))

    for line in differences:
        print(line)
    for owner, lines in shape_lines:
        for line in lines[:SHOWN]:
            print(line)
        if len(lines) > SHOWN:
            print(f"{owner}: {len(lines) - SHOWN} more shape differences not listed")
        differences += lines

    shape_count = sum(sum(net["shapes"].values()) for net in start_nets.values())
    scope = (f"{len(start_macros)} macros, {len(start_nets)} supply nets with {shape_count} shapes "
             f"and {len(start_pins)} power pins")
    if differences:
        count = len(differences)
        print(f"FAIL frozen check: {count} {'difference' if count == 1 else 'differences'} in {scope}")
        sys.exit(1)
    print(f"PASS frozen check: {scope} as in {start_path}")


main()
