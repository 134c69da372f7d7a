"""Signal and clock nets whose wiring differs between two routed databases.

Usage: openroad -python -exit scripts/route_changes.py BEFORE.odb AFTER.odb
A net counts as rerouted when its wire's length or number of wire entries changed. The figures go
into the run record of an ECO.
"""

import sys

import odb


def wires(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    nets = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        shape = (wire.length(), wire.count()) if wire is not None else None
        nets[net.getName()] = (net.getSigType(), shape)
    return nets, block.getDbUnitsPerMicron()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: route_changes.py BEFORE.odb AFTER.odb")
    before, units = wires(sys.argv[1])
    after, _ = wires(sys.argv[2])
    if not before or not after:
        sys.exit("route_changes: a database has no signal nets")

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    rerouted = {"SIGNAL": [], "CLOCK": []}
    unrouted_before = sum(1 for kind, shape in before.values() if shape is None)
    unrouted = [name for name, (kind, shape) in after.items() if shape is None]
    length_change = 0
    for name, (kind, shape) in after.items():
        if name not in before or shape is None or before[name][1] is None:
            continue
        if shape != before[name][1]:
            rerouted.setdefault(kind, []).append(name)
            length_change += shape[0] - before[name][1][0]

    print(f"route_changes: {len(before)} nets before, {len(after)} after")
    print(f"route_changes: {len(added)} nets added, {len(removed)} removed; {unrouted_before} nets without wire before, {len(unrouted)} after")
    for kind in sorted(rerouted):
        print(f"route_changes: {len(rerouted[kind])} {kind.lower()} nets rerouted")
    print(f"route_changes: wire length of rerouted nets changed by {length_change / units:.1f} um")
    for name in sorted(rerouted.get("CLOCK", [])):
        print(f"route_changes: clock net rerouted {name}")


main()
