#!/usr/bin/env python3
"""Functional patch of iqm between two synthesized netlists, written as a Tcl list for eco.tcl."""

import argparse
import fnmatch
import gzip
import random
import re
import sys
import zlib

# Error checks and wide compares are almost constant on uniform random inputs, so most pattern
# blocks are sparse or dense: a density of 1/128 gives a 128-bit word a few flipped bits.
BLOCK_BITS = 1024
DENSITIES = [(1, False), (2, False), (2, True), (4, False), (4, True), (7, False), (7, True), (9, False)]
PATTERN_BITS = BLOCK_BITS * len(DENSITIES)
# A signature with fewer ones or zeros than this is too rare to match an existing net on.
RARE_BITS = 64
SEED = 0
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
ANONYMOUS = re.compile(r"^_\d+_$")


def fail(message):
    print(f"cone_patch: {message}")
    sys.exit(1)


# Liberty

def read_functions(paths):
    """Output pin functions of every combinational cell, the sequential cells, and every cell's outputs."""
    functions = {}
    sequential = set()
    outputs = {}
    cell_start = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\n\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        cells = list(cell_start.finditer(text))
        for number, cell in enumerate(cells):
            name = cell.group(1)
            body = text[cell.end(): cells[number + 1].start() if number + 1 < len(cells) else len(text)]
            if re.search(r"\n\s*(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
                sequential.add(name)
            pins = list(pin_start.finditer(body))
            cell_functions = {}
            outputs[name] = set()
            for index, pin in enumerate(pins):
                group = body[pin.end(): pins[index + 1].start() if index + 1 < len(pins) else len(body)]
                direction = re.search(r"\n\s*direction\s*:\s*(\w+)", group)
                if not direction or direction.group(1) != "output":
                    continue
                outputs[name].add(pin.group(1))
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", group)
                if function:
                    cell_functions[pin.group(1)] = compile_function(function.group(1))
            if cell_functions and name not in sequential:
                functions[name] = cell_functions
    return functions, sequential, outputs


def compile_function(text):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in names:
        expression = re.sub(rf"\b{name}\b", f"v['{name}']", expression)
    expression = re.sub(r"\b1\b", "-1", expression)
    return names, eval(f"lambda v: {expression}")


# Verilog

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$.]*)(\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?|(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)|([{},])")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(2)
    ranges = {}
    ports = {"input": [], "output": []}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout|wire)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body, flags=re.M):
        for name in names.split(","):
            name = odb_name(name.strip())
            if msb:
                ranges[name] = (int(msb), int(lsb))
            if kind in ports:
                ports[kind].append(name)
    netlist = {"ranges": ranges, "cells": [], "assigns": []}
    for kind in ports:
        netlist[kind] = [bit for name in ports[kind] for bit in expand(name, ranges)]
    for lhs, rhs in re.findall(r"\bassign\s+(.*?)\s*=\s*(.*?);", body, flags=re.S):
        netlist["assigns"].append((bits(lhs, ranges), bits(rhs, ranges)))
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in instance.findall(body):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", connections.strip(), flags=re.S):
            pins[pin] = bits(expression, ranges)
        netlist["cells"].append((master, odb_name(name.strip()), pins))
    return netlist


def odb_name(name):
    """The database keeps the brackets of an escaped name escaped, and those of a bus bit bare."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def expand(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def bits(expression, ranges):
    """Nets of an expression, most significant first; constants as '1'b0' and '1'b1'."""
    result = []
    for escaped, plain, index, first, last, width, base, digits, symbol in TOKEN.findall(expression + " "):
        if symbol:
            continue
        if escaped:
            result.append(odb_name("\\" + escaped))
        elif plain and index:
            if last:
                step = -1 if int(first) >= int(last) else 1
                result.extend(f"{plain}[{i}]" for i in range(int(first), int(last) + step, step))
            else:
                result.append(f"{plain}[{first}]")
        elif plain:
            result.extend(expand(plain, ranges))
        elif width:
            value = int(digits.replace("_", "").replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
            result.extend(f"1'b{(value >> i) & 1}" for i in reversed(range(int(width))))
    return result


# Simulation

class Design:
    def __init__(self, netlist, functions, sequential, outputs, mask):
        self.functions = functions
        self.mask = mask
        self.driver = {}
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        for port in netlist["input"]:
            self.sources[port] = f"port:{port}"
        for master, name, pins in netlist["cells"]:
            if master in functions:
                for pin, nets in pins.items():
                    if pin in functions[master] and nets:
                        self.driver[nets[0]] = (master, name, pin, pins)
                continue
            if master not in outputs:
                fail(f"no Liberty for {master} ({name})")
            register = master in sequential and re.match(r"(DFF|SDF)", master)
            if register:
                self.registers[name] = (master, pins)
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = f"{pin}[{len(nets) - 1 - position}]" if len(nets) > 1 else pin
                    if register and pin == "QN":
                        self.sources[net] = f"register:{name}"
                    elif pin in outputs[master]:
                        self.sources[net] = f"output:{name}/{bit}"
                    elif pin not in CLOCK_PINS and pin not in ("SE", "SI"):
                        self.endpoints[f"{name}/{bit}"] = net
        for port in netlist["output"]:
            self.endpoints[f"port:{port}"] = port
        for lhs, rhs in netlist["assigns"]:
            for left, right in zip(lhs, rhs):
                self.driver[left] = ("assign", None, None, {"A": [right]})
        self.values = {}

        # Synthesis clones some registers under anonymous names (_122054_), and the numbers differ
        # between runs. Each clone takes the value of the named register with the same next state.
        self.twin = {}
        named = {}
        for name, (master, pins) in self.registers.items():
            if not ANONYMOUS.match(name):
                named.setdefault(self.value(pins["D"][0]), name)
        for name, (master, pins) in self.registers.items():
            if ANONYMOUS.match(name):
                twin = named.get(self.value(pins["D"][0]))
                if twin is None:
                    fail(f"anonymous register {name} has no named twin")
                self.twin[name] = twin
                self.sources[pins["QN"][0]] = f"register:{twin}"
        self.values = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current.endswith("1") else 0
            elif current in self.sources:
                self.values[current] = source_value(self.sources[current], self.mask)
            elif current not in self.driver:
                self.values[current] = 0
            else:
                master, name, pin, pins = self.driver[current]
                if master == "assign":
                    inputs = {"A": pins["A"][0]}
                else:
                    inputs = {input_pin: pins[input_pin][0] for input_pin in self.functions[master][pin][0]}
                missing = [input_net for input_net in inputs.values() if input_net not in self.values]
                if missing:
                    stack.extend(missing)
                    if len(stack) > 1000000:
                        fail(f"combinational loop through {current}")
                    continue
                if master == "assign":
                    self.values[current] = self.values[inputs["A"]]
                else:
                    variables = {input_pin: self.values[input_net] for input_pin, input_net in inputs.items()}
                    self.values[current] = self.functions[master][pin][1](variables) & self.mask
            stack.pop()
        return self.values[net]


def source_value(name, mask):
    """Random bits of one source, in blocks of falling and rising density of ones."""
    generator = random.Random(zlib.crc32(name.encode()) + SEED)
    value = 0
    for position, (halvings, inverted) in enumerate(DENSITIES):
        bits = (1 << BLOCK_BITS) - 1
        for _ in range(halvings):
            bits &= generator.getrandbits(BLOCK_BITS)
        if inverted:
            bits ^= (1 << BLOCK_BITS) - 1
        value |= bits << (position * BLOCK_BITS)
    return value & mask


def rare(value, mask):
    ones = bin(value).count("1")
    return ones < RARE_BITS or PATTERN_BITS - ones < RARE_BITS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", help="revision A synthesized netlist")
    parser.add_argument("--after", required=True, help="revision B synthesized netlist")
    parser.add_argument("--routed", required=True, help="revision A netlist written from the database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out")
    parser.add_argument("--names", help="revision B synthesized netlist written again with revision A's names")
    parser.add_argument("--check", action="store_true", help="compare the patched database with revision B")
    parser.add_argument("--inserted", nargs="*", default=[], help="ports that scan rewired, not compared")
    arguments = parser.parse_args()
    if arguments.check:
        check(arguments)
        return

    mask = (1 << PATTERN_BITS) - 1
    functions, sequential, outputs = read_functions(arguments.liberty)
    before = Design(read_netlist(arguments.before), functions, sequential, outputs, mask)
    after = Design(read_netlist(arguments.after), functions, sequential, outputs, mask)
    routed = Design(read_netlist(arguments.routed), functions, sequential, outputs, mask)
    print(f"cone_patch: {len(functions)} cell functions, netlists of {len(before.registers)}, "
          f"{len(after.registers)} and {len(routed.registers)} registers")

    # anonymous clones of revision B under revision A's names
    clones = {}
    for name, twin in before.twin.items():
        clones.setdefault(twin, []).append(name)
    renamed = {}
    for name, twin in sorted(after.twin.items()):
        if clones.get(twin):
            renamed[name] = clones[twin].pop()
    after.registers = {renamed.get(name, name): entry for name, entry in after.registers.items()}
    if arguments.names:
        write_names(arguments.names, arguments.after, before, after, renamed)
    after.endpoints = {renamed.get(key.split("/")[0], key.split("/")[0]) + key[len(key.split("/")[0]):]: net
                       for key, net in after.endpoints.items()}

    # changed endpoints
    changed = []
    for endpoint, net in sorted(after.endpoints.items()):
        if endpoint in before.endpoints and before.value(before.endpoints[endpoint]) == after.value(net):
            continue
        changed.append(endpoint)
    new_registers = sorted(set(after.registers) - set(before.registers))
    removed_registers = sorted(set(before.registers) - set(after.registers))
    missing = [name for name in set(after.registers) - set(new_registers) if name not in routed.registers]
    if missing:
        fail(f"{len(missing)} registers of both netlists are not in the database: {missing[:5]}")
    print(f"cone_patch: {len(changed)} changed endpoints, {len(new_registers)} new and "
          f"{len(removed_registers)} removed registers")

    # existing nets by signature
    by_value = {}
    for net in list(routed.driver) + list(routed.sources):
        if net.startswith("1'b"):
            continue
        value = routed.value(net)
        if value not in (0, mask) and not rare(value, mask):
            by_value.setdefault(value, []).append(net)

    # cones from the changed endpoints back to existing nets
    records = []
    made = {}
    rare_nets = 0
    new_outputs = {after.registers[name][1]["QN"][0]: name for name in new_registers}

    def reference(net):
        nonlocal rare_nets
        if net in made:
            return made[net]
        if net.startswith("1'b"):
            made[net] = ["const", net[-1]]
            return made[net]
        if net in new_outputs:
            made[net] = ["new", f"eco_{clean(net)}"]
            return made[net]
        value = after.value(net)
        if value in by_value:
            made[net] = ["existing", *sorted(by_value[value], key=len)[:64]]
            return made[net]
        if net in after.sources:
            fail(f"source {after.sources[net]} has no net in the database")
        if rare(value, mask):
            rare_nets += 1
        master, name, pin, pins = after.driver[net]
        if master == "assign":
            made[net] = reference(pins["A"][0])
            return made[net]
        made[net] = ["new", f"eco_{clean(net)}"]
        connections = []
        for input_pin in functions[master][pin][0]:
            connections.append([input_pin, reference(pins[input_pin][0])])
        for output_pin in functions[master]:
            if output_pin == pin:
                connections.append([output_pin, made[net]])
        records.append(["gate", f"eco_{clean(name)}", master, connections])
        return made[net]

    for name in new_registers:
        master, pins = after.registers[name]
        peers = [other for other, (_, other_pins) in after.registers.items()
                 if other_pins.get("CLK") == pins.get("CLK") and other in routed.registers]
        records.append(["flop", name, master, ["D", reference(pins["D"][0])],
                        ["QN", reference(pins["QN"][0])], ["peers", *peers]])
    for endpoint in changed:
        if endpoint.startswith("port:"):
            records.append(["port", endpoint[5:], reference(after.endpoints[endpoint])])
        elif endpoint.split("/")[0] not in new_registers:
            instance, pin = endpoint.split("/")
            records.append(["connect", instance, pin, reference(after.endpoints[endpoint])])
    for name in removed_registers:
        if name in routed.registers:
            records.append(["remove", name])

    gates = sum(record[0] == "gate" for record in records)
    print(f"cone_patch: {gates} new gates, {len(new_registers)} new flops, {rare_nets} rare nets rebuilt")
    with open(arguments.out, "w") as stream:
        stream.write("set ::eco_records {\n")
        for record in records:
            stream.write("  " + to_tcl(record) + "\n")
        stream.write("}\n")


def write_names(path, source, before, after, renamed):
    """Revision B's netlist for sign-off, with its anonymous clones under revision A's names.

    The two syntheses number their anonymous cells and nets independently, so a number of one
    can name an unrelated register output in the other, and the equivalence check then pairs
    the wrong registers. Each clone and its output net take the names of revision A's clone of
    the same register, and every other anonymous name gets a prefix that revision A never uses.
    """
    names = {}
    for name, clone in renamed.items():
        names[name] = clone
        names[after.registers[clone][1]["QN"][0]] = before.registers[clone][1]["QN"][0]
    with open(source) as stream:
        text = stream.read()

    def rename(match):
        return names.get(match.group(1), f"_patched{match.group(1)}")

    text = re.sub(r"(?<![\w$\\.\[])(_\d+_)(?![\w$])", rename, text)
    with open(path, "w") as stream:
        stream.write(text)
    print(f"cone_patch: {path} written, {len(renamed)} clones under revision A's names")


def check(arguments):
    """Every register input and output port of the patched database against revision B."""
    global SEED
    SEED = 1
    mask = (1 << PATTERN_BITS) - 1
    functions, sequential, outputs = read_functions(arguments.liberty)
    after = Design(read_netlist(arguments.after), functions, sequential, outputs, mask)
    routed = Design(read_netlist(arguments.routed), functions, sequential, outputs, mask)
    differ = []
    for endpoint, net in sorted(after.endpoints.items()):
        instance = endpoint.split("/")[0]
        if instance in after.twin or any(fnmatch.fnmatchcase(endpoint, f"port:{port}") for port in arguments.inserted):
            continue
        if endpoint not in routed.endpoints or routed.value(routed.endpoints[endpoint]) != after.value(net):
            differ.append(endpoint)
    if differ:
        fail(f"{len(differ)} of {len(after.endpoints)} endpoints differ from revision B: {' '.join(differ[:10])}")
    print(f"cone_patch: all {len(after.endpoints)} endpoints match revision B")


def clean(name):
    return re.sub(r"\W", "_", name).strip("_")


def to_tcl(item):
    if isinstance(item, list):
        return "{" + " ".join(to_tcl(element) for element in item) + "}"
    if re.search(r"[\s{}\\$\[\];\"]", item):
        return "{" + item + "}"
    return item


if __name__ == "__main__":
    main()
