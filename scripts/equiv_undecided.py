#!/usr/bin/env python3
"""Registers that sign-off's equivalence check left undecided, decided from their whole function."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco"))
from cone_patch import Design, read_functions, read_netlist  # noqa: E402

# Cones that are not parity trees are enumerated, which is practical up to this many inputs.
ENUMERATED_INPUTS = 24
PATTERN_BITS = 64


def fail(message):
    print(f"FAIL equiv_undecided: {message}")
    sys.exit(1)


def register_name(name):
    return name.replace("\\", "").split("$")[0]


def find_register(design, wanted, label):
    found = [name for name in design.registers if register_name(name) == wanted]
    if len(found) != 1:
        fail(f"{len(found)} registers named {wanted} in the {label} netlist")
    return found[0]


def cone(design, net):
    """Gates from the inputs to net in evaluation order, and its inputs by source name."""
    gates = []
    inputs = {}
    seen = set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            gates.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("1'b"):
            continue
        if current in design.sources:
            inputs[design.sources[current]] = current
            continue
        if current not in design.driver:
            inputs[f"undriven:{current}"] = current
            continue
        master, name, pin, pins = design.driver[current]
        stack.append((current, True))
        if master == "assign":
            stack.append((pins["A"][0], False))
        else:
            for input_pin in design.functions[master][pin][0]:
                stack.append((pins[input_pin][0], False))
    return gates, inputs


def truth_patterns(count):
    """Input i of a truth table over count inputs, as an integer of 2 ** count bits."""
    size = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        if block >= 8:
            chunk = b"\x00" * (block // 8) + b"\xff" * (block // 8)
            patterns.append(int.from_bytes(chunk * (size // (2 * block)), "little"))
        elif size >= 8:
            byte = {1: 0xAA, 2: 0xCC, 4: 0xF0}[block]
            patterns.append(int.from_bytes(bytes([byte]) * (size // 8), "little"))
        else:
            patterns.append(sum(1 << position for position in range(size) if position >> index & 1))
    return patterns, (1 << size) - 1


def affine_form(functions, master, pin):
    """(constant, input pins that it is the parity of), or None for a cell that is not a parity."""
    names, evaluate = functions[master][pin]
    patterns, mask = truth_patterns(len(names))
    table = evaluate(dict(zip(names, patterns))) & mask
    constant = table & 1
    used = [name for index, name in enumerate(names) if (table >> (1 << index) & 1) != constant]
    expected = mask if constant else 0
    for name in used:
        expected ^= patterns[names.index(name)]
    return (constant, used) if expected == table else None


def parity(design, gates, inputs, forms):
    """Each net of the cone as a constant and a set of inputs, or None if a gate is not a parity."""
    by_net = {net: (0, frozenset([source])) for source, net in inputs.items()}
    by_net.update({"1'b0": (0, frozenset()), "1'b1": (1, frozenset())})
    for net in gates:
        master, name, pin, pins = design.driver[net]
        if master == "assign":
            by_net[net] = by_net[pins["A"][0]]
            continue
        key = (master, pin)
        if key not in forms:
            forms[key] = affine_form(design.functions, master, pin)
        if forms[key] is None:
            return None
        constant, used = forms[key]
        sources = frozenset()
        for input_pin in used:
            input_constant, input_sources = by_net[pins[input_pin][0]]
            constant ^= input_constant
            sources ^= input_sources
        by_net[net] = (constant, sources)
    return by_net


def enumerate_cone(design, net, inputs, order, patterns, mask):
    design.mask = mask
    design.values = {inputs[source]: patterns[order.index(source)] for source in inputs}
    return design.value(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True, help="points.txt of sign-off's equiv check")
    parser.add_argument("--synth", required=True, help="the synthesized netlist that the check read")
    parser.add_argument("--final", required=True, help="the final netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held at 0")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.points):
        fail(f"{arguments.points} is missing")
    undecided = []
    with open(arguments.points) as stream:
        for line in stream:
            if not line.strip():
                continue
            match = re.fullmatch(r"undecided registers (\S+)", line.strip())
            if not match:
                fail(f"a point that is not an undecided register: {line.strip()}")
            undecided.append(match.group(1))
    if not undecided:
        print(f"PASS equiv_undecided: no undecided register in {arguments.points}")
        return

    functions, sequential, outputs = read_functions(arguments.liberty)
    mask = (1 << PATTERN_BITS) - 1
    synth = Design(read_netlist(arguments.synth), functions, sequential, outputs, mask)
    final = Design(read_netlist(arguments.final), functions, sequential, outputs, mask)
    forms = {}
    status = 0
    for wanted in undecided:
        nets = []
        cones = []
        for design, label in ((synth, "synthesized"), (final, "final")):
            register = find_register(design, wanted, label)
            net = design.registers[register][1]["D"][0]
            nets.append(net)
            cones.append(cone(design, net))
        held = [f"port:{port}" for port in arguments.hold]
        for gates, inputs in cones:
            for source in held:
                if source in inputs:
                    fail(f"{wanted} depends on held port {source[5:]}")
        sources = sorted(set(cones[0][1]) | set(cones[1][1]))
        forms_of = [parity(design, gates, inputs, forms)
                    for design, (gates, inputs) in zip((synth, final), cones)]
        if all(forms_of):
            results = [form[net] for form, net in zip(forms_of, nets)]
            method = f"parity of {len(results[0][1])} inputs"
        elif len(sources) <= ENUMERATED_INPUTS:
            patterns, full = truth_patterns(len(sources))
            results = [enumerate_cone(design, net, inputs, sources, patterns, full)
                       for design, net, (gates, inputs) in zip((synth, final), nets, cones)]
            method = f"all {1 << len(sources)} values of {len(sources)} inputs"
        else:
            print(f"FAIL equiv_undecided: {wanted} has {len(sources)} inputs and is not a parity tree")
            status = 1
            continue
        if results[0] == results[1]:
            print(f"PASS equiv_undecided: {wanted} next state equal ({method})")
        else:
            print(f"FAIL equiv_undecided: {wanted} next state differs ({method})")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
