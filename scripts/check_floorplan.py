# Floorplan and scan targets of a placed database

import argparse
import os
import re
import sys

import odb

UTILIZATION_RANGE = (50.0, 54.0)
CHAIN_COUNT = 16
TOP_LAYER = "M7"
PLATFORM_CONFIG = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/config.mk")

PORT_SIDES = [
    ("south", r"^(in_|fc_)|^(clk_core|rst_core_n)$"),
    ("north", r"^(xb_|arb_)"),
    ("west", r"^reg_|^(clk_reg|rst_reg_n)$"),
    ("east", r"^scan_"),
]


def read_make_variables(path):
    values = {}
    assignment = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*([:?+]?=)\s*(.*?)\s*$")
    with open(path) as stream:
        for line in stream:
            match = assignment.match(line.split("#", 1)[0])
            if not match:
                continue
            name, operator, value = match.groups()
            if operator == "?=" and name in values:
                continue
            if operator == "+=" and name in values:
                value = values[name] + " " + value
            values[name] = value
    return values


def setting(config, platform, name):
    if name in config:
        return config[name], "config"
    if name in platform:
        return platform[name], "platform default"
    raise KeyError(f"{name} is set neither in the config nor by the platform")


def um(value, dbu):
    return value / dbu


def side_of(box, die):
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    return "inside"


# Checks. Each returns a one-line result and raises AssertionError on a miss.

def check_utilization(block, dbu):
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    percent = 100.0 * used / core_area
    low, high = UTILIZATION_RANGE
    message = f"utilization {percent:.1f}% of a {core_area:.0f} um2 core, against {low:.0f} to {high:.0f}%"
    assert low <= percent <= high, message
    return message


def macros_of(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    assert macros, "no macros in the database"
    return macros


def check_halos(block, dbu, config, platform):
    halo_x = float(setting(config, platform, "MACRO_ROWS_HALO_X")[0])
    halo_y = float(setting(config, platform, "MACRO_ROWS_HALO_Y")[0])
    assert halo_x > 0 and halo_y > 0, f"macro row halo {halo_x} by {halo_y} um leaves no keep-out"
    grow_x = round(halo_x * dbu) - 1
    grow_y = round(halo_y * dbu) - 1
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    rows = block.getRows()
    crowded = []
    for macro in macros_of(block):
        box = macro.getBBox()
        x0, y0 = box.xMin() - grow_x, box.yMin() - grow_y
        x1, y1 = box.xMax() + grow_x, box.yMax() + grow_y

        def inside(other):
            return other.xMin() < x1 and other.xMax() > x0 and other.yMin() < y1 and other.yMax() > y0

        row_hits = sum(1 for row in rows if inside(row.getBBox()))
        cell_hits = sum(1 for cell in cells if inside(cell.getBBox()))
        if row_hits or cell_hits:
            crowded.append(f"{macro.getName()} ({row_hits} rows, {cell_hits} cells)")
    message = f"macro halos of {halo_x:g} by {halo_y:g} um clear of rows and cells"
    assert not crowded, f"{message}: {len(crowded)} macros crowded, {', '.join(crowded[:4])}"
    return message


def pin_face(macro):
    master = macro.getMaster()
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    assert xs, f"{macro.getName()} has no signal pins"
    west = sum(xs) / len(xs) < master.getWidth() / 2
    if macro.getOrient() in ("MY", "R180", "MYR90", "MXR90"):
        west = not west
    return "west" if west else "east"


def check_keepouts(block, dbu):
    bare = []
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for macro in macros_of(block):
        box = macro.getBBox()
        face_x = box.xMin() if pin_face(macro) == "west" else box.xMax()
        touching = [b for b in blockages
                    if b.xMin() <= face_x <= b.xMax() and b.yMin() < box.yMax() and b.yMax() > box.yMin()
                    and (b.xMax() > face_x if face_x == box.xMax() else b.xMin() < face_x)]
        if not touching:
            bare.append(macro.getName())
    message = "placement keep-out in front of every macro pin face"
    assert not bare, f"{message}: missing at {len(bare)} macros, {', '.join(bare[:4])}"
    return message


def check_orientation(block, dbu, channel_um):
    core = block.getCoreArea()
    macros = macros_of(block)
    wrong = []
    narrowest = None
    for macro in macros:
        box = macro.getBBox()
        face = pin_face(macro)
        limit = core.xMin() if face == "west" else core.xMax()
        for other in macros:
            other_box = other.getBBox()
            if other is macro or other_box.yMin() >= box.yMax() or other_box.yMax() <= box.yMin():
                continue
            if face == "west" and other_box.xMax() <= box.xMin():
                limit = max(limit, other_box.xMax())
            if face == "east" and other_box.xMin() >= box.xMax():
                limit = min(limit, other_box.xMin())
        gap = um(abs((box.xMin() if face == "west" else box.xMax()) - limit), dbu)
        narrowest = gap if narrowest is None else min(narrowest, gap)
        if gap < channel_um:
            wrong.append(f"{macro.getName()} ({macro.getOrient()}, pins {face}, {gap:.1f} um free)")
    message = f"{len(macros)} macros face a channel of at least {channel_um:g} um (narrowest {narrowest:.1f} um)"
    assert not wrong, f"macros facing less than {channel_um:g} um: {len(wrong)}, {', '.join(wrong[:4])}"
    return message


def check_pin_sides(block):
    die = block.getDieArea()
    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next((side for side, pattern in PORT_SIDES if re.search(pattern, name)), None)
        assert wanted, f"port {name} belongs to no interface"
        boxes = [pin.getBBox() for pin in bterm.getBPins()]
        found = side_of(boxes[0], die) if boxes else "unplaced"
        count += 1
        if found != wanted:
            misplaced.append(f"{name} ({found}, wanted {wanted})")
    message = f"{count} ports on their interface's edge"
    assert not misplaced, f"{len(misplaced)} ports off their edge: {', '.join(misplaced[:6])}"
    return message


def check_routing_layers(block, config, platform):
    layer, source = setting(config, platform, "MAX_ROUTING_LAYER")
    assert layer == TOP_LAYER, f"MAX_ROUTING_LAYER is {layer} ({source}), not {TOP_LAYER}"
    top_level = block.getDataBase().getTech().findLayer(TOP_LAYER).getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_level:
                    high.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
    message = f"MAX_ROUTING_LAYER {layer} ({source}), no signal pin above {TOP_LAYER}"
    assert not high, f"{len(high)} signal pins above {TOP_LAYER}: {', '.join(high[:4])}"
    return message


def passes_through(inst):
    master = inst.getMaster()
    if master.getName().startswith("ICG"):
        return "CLK"
    if master.isSequential() or master.isBlock():
        return None
    inputs = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
    return inputs[0].getName() if len(inputs) == 1 else None


def source_of(net):
    """The flop output pin or port that drives a net, past buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ("port", ports[0].getName()) if ports else None
        inst = driver.getInst()
        through = passes_through(inst)
        if through is None:
            return ("pin", inst.getName(), driver.getMTerm().getName())
        net = inst.findITerm(through).getNet()
    return None


def read_chains(path):
    chains = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                index, clock, length, scan_in, scan_out = fields[1:6]
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "in": scan_in, "out": scan_out, "flops": []})
            else:
                chains[-1]["flops"].append(line)
    return chains


def check_chains(block, chain_file):
    chains = read_chains(chain_file)
    assert len(chains) == CHAIN_COUNT, f"{len(chains)} chains listed, not {CHAIN_COUNT}"
    assert sorted(c["index"] for c in chains) == list(range(CHAIN_COUNT)), "chain indices are not 0 to 15"
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    listed = set()
    broken = []
    clock_of = {}
    for chain in chains:
        assert len(chain["flops"]) == chain["length"], f"chain {chain['index']} lists {len(chain['flops'])} flops, header says {chain['length']}"
        previous = ("port", chain["in"])
        for name in chain["flops"]:
            flop = scan_flops.get(name)
            if flop is None:
                broken.append(f"{name} is not a scan flop")
                continue
            listed.add(name)
            got = source_of(flop.findITerm("SI").getNet())
            if got != previous:
                broken.append(f"{name}/SI from {got}, expected {previous}")
            clock = source_of(flop.findITerm("CLK").getNet())
            clock_of.setdefault(chain["index"], set()).add(clock[1] if clock else None)
            previous = ("pin", name, "QN")
        out = block.findBTerm(chain["out"])
        got = source_of(out.getNet()) if out else None
        if got != previous:
            broken.append(f"{chain['out']} from {got}, expected {previous}")
    unlisted = sorted(set(scan_flops) - listed)
    assert not broken, f"{len(broken)} breaks in the chains: {'; '.join(broken[:4])}"
    assert not unlisted, f"{len(unlisted)} scan flops in no chain: {', '.join(unlisted[:4])}"
    register = [c for c in chains if "clk_reg" in clock_of.get(c["index"], set())]
    assert len(register) == 1, f"clk_reg flops are spread over {len(register)} chains"
    register = register[0]
    assert clock_of[register["index"]] == {"clk_reg"}, f"chain {register['index']} mixes clocks {sorted(map(str, clock_of[register['index']]))}"
    others = [c for c in chains if c is not register]
    assert all(clock_of.get(c["index"]) == {"clk_core"} for c in others), "a core chain holds a register of another clock"
    lengths = [c["length"] for c in others]
    assert max(lengths) - min(lengths) <= 2, f"core chains unbalanced, {min(lengths)} to {max(lengths)} flops"
    return (f"{CHAIN_COUNT} chains stitched through {len(listed)} flops, clk_reg alone in chain {register['index']} "
            f"({register['length']} flops), core chains {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(
        usage="openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb [--config flow/config.mk] --chains CHAINS.txt")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--chains", help="chain list from flow/scan/stitch_chains.tcl")
    args = parser.parse_args()

    results = []

    def run(name, check, *check_args):
        try:
            results.append((True, name, check(*check_args)))
        except Exception as error:
            results.append((False, name, str(error) or type(error).__name__))

    try:
        for path in (args.odb, args.config, PLATFORM_CONFIG):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"{path} not found")
        config = read_make_variables(args.config)
        platform = read_make_variables(PLATFORM_CONFIG)
        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        dbu = block.getDbUnitsPerMicron()
    except Exception as error:
        print(f"FAIL setup: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    channel = float(config.get("IQM_SLICE_CHANNEL", 26))
    run("utilization", check_utilization, block, dbu)
    run("halos", check_halos, block, dbu, config, platform)
    run("keep-outs", check_keepouts, block, dbu)
    run("orientation", check_orientation, block, dbu, channel)
    run("pin sides", check_pin_sides, block)
    run("routing layers", check_routing_layers, block, config, platform)
    if args.chains:
        run("scan chains", check_chains, block, args.chains)
    else:
        results.append((False, "scan chains", "no chain list given (--chains)"))

    for passed, name, message in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {message}")
    failed = sum(1 for passed, _, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
