# Hold buffers by the kind of endpoint they delay: openroad -python -exit scripts/hold_buffers.py DATABASE.odb
import collections
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def is_hold(inst):
    return re.match(r"hold\d", inst.getName()) is not None


# Follow each chain of hold buffers to the pins it ends on.
def endpoints(inst, seen):
    found = []
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for sink in net.getITerms():
            if sink.isOutputSignal() or sink.getInst().getName() in seen:
                continue
            other = sink.getInst()
            if is_hold(other):
                seen.add(other.getName())
                found.extend(endpoints(other, seen))
            else:
                found.append(sink)
        found.extend(f"port {bterm.getName()}" for bterm in net.getBTerms())
    return found


def endpoint_class(sink):
    if isinstance(sink, str):
        return "output port"
    master = sink.getInst().getMaster()
    pin = sink.getMTerm().getName()
    if master.isBlock():
        return f"macro {re.sub(r'_in.*|\[.*', '', pin)} input"
    if master.getName().startswith(("SDF", "DFF")):
        return {"SI": "flop scan input", "SE": "flop scan enable"}.get(pin, "flop data input")
    return "logic input"


buffers = [inst for inst in block.getInsts() if is_hold(inst)]
chains = collections.Counter()
cells = collections.Counter()
heads = [inst for inst in buffers if not any(
    iterm.isInputSignal() and iterm.getNet() is not None and any(
        is_hold(driver.getInst()) and driver.isOutputSignal() for driver in iterm.getNet().getITerms())
    for iterm in inst.getITerms())]
for head in heads:
    seen = {head.getName()}
    sinks = endpoints(head, seen)
    classes = sorted({endpoint_class(sink) for sink in sinks}) or ["none"]
    label = " and ".join(classes)
    chains[label] += 1
    cells[label] += len(seen)

print(f"{len(buffers)} hold buffers in {len(heads)} chains")
print(f"{'endpoint class':40s} {'chains':>7s} {'buffers':>8s}")
for label, count in cells.most_common():
    print(f"{label:40s} {chains[label]:7d} {count:8d}")
if sum(cells.values()) != len(buffers):
    print(f"{len(buffers) - sum(cells.values())} hold buffers are not on a chain from a head")
    sys.exit(1)
