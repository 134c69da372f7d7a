include = ["signoff/iqm_eco.limits.toml", "signoff/iqm_common.toml"]
design = "design_eco.json"
patience = 4

# Revision B is the ECO of flow/eco on revision A's routed database. make eco_sources puts the
# patched RTL and bench in build/eco/src, and make eco_synth synthesizes that RTL. The ECO writes
# that netlist again with revision A's names for the anonymous register clones (6_0_synth.v),
# since the two syntheses number anonymous names independently.
[files]
synth = "build/iqm/results/asap7/iqm/eco/6_0_synth.v"
odb = "build/iqm/results/asap7/iqm/eco/6_final.odb"
gds = "build/iqm/results/asap7/iqm/eco/6_final.gds"

[frozen]
start = "build/iqm/results/asap7/iqm/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_egress.xb_err$_SDFF_PN0_"]
reason = "revision A's synthesis merged xb_err with the equal count_uncorrectable; in revision B they differ, so the ECO adds the xb_err flop on an existing clock leaf net and scan chain, and the clock tree gains that one sink"

# Instances added, removed, resized and moved by the ECO, fill included
[[goal]]
figure = "eco_instance_changes"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 300

# A macro moved in the ECO database must fail the project's check of macros and grid
[[fault]]
name = "moved_macro"
build = "openroad -no_init -exit tests/cases/move_macro.tcl"
command = "make eco_frozen_check"
says = "macro u_slice0.u_bank0.u_ram moved from"

# A moved input of a parity tree must fail the project's decision of the points that equiv leaves
# undecided
[[fault]]
name = "parity_input_swap"
build = "python3 tests/cases/parity_input_swap.py"
command = "make equiv_undecided EQUIV_POINTS=tests/cases/undecided_parity.txt EQUIV_SYNTH=build/iqm/results/asap7/iqm/eco/6_0_synth.v EQUIV_FINAL=build/iqm/results/asap7/iqm/eco/6_final.v"
says = "u_slice0.rank2_check[4] next state differs"
needs = ["build/iqm/results/asap7/iqm/eco/6_final.v", "build/iqm/results/asap7/iqm/eco/6_0_synth.v"]
