#!/usr/bin/env python3
"""Deliberate test fault for scripts/equiv_undecided.py: in revision B's final netlist, written back in
place, one input of the gate that drives u_slice0.rank2_check[4] moves to the output of
u_slice0.rank2_check[5]. tests/cases/undecided_parity.txt names the register as undecided."""

import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/iqm/results/asap7/iqm/eco/6_final.v"
with open(path) as stream:
    text = stream.read()


def instance(register):
    match = re.search(r"\\" + re.escape(register) + r"\$\S*\s*\((.*?)\);", text, flags=re.S)
    if not match:
        sys.exit(f"parity_input_swap: {register} not found in {path}")
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(1))}


data = instance("u_slice0.rank2_check[4]")["D"]
other = instance("u_slice0.rank2_check[5]")["QN"]
driver = re.search(r"\n\s*\w+\s+\S+\s*\(([^;]*?)\.Y\(\s*" + re.escape(data) + r"\s*\)", text)
if not driver:
    sys.exit(f"parity_input_swap: no gate drives {data}")
first_input = re.search(r"\.A\(([^()]*)\)", driver.group(0))
if not first_input:
    sys.exit(f"parity_input_swap: the gate on {data} has no input A")

# An escaped name ends at white space.
moved = driver.group(0).replace(first_input.group(0), f".A({other} )")
with open(path, "w") as stream:
    stream.write(text[:driver.start()] + moved + text[driver.end():])
