# Bowfell-IQM

Bowfell-IQM is the shared-buffer ingress queue manager of one x16 station of
a PCIe Gen5 switch, built on ASAP7 at 1.0 GHz. It stores TLPs from the data
link layer as 64-byte cells in a 1024-cell buffer of 24 SRAM macros, keeps
them in per-queue linked lists by port, VC and class, advertises
flow-control credits, requests each TLP from the central arbiter and sends a
granted TLP to the crossbar as back-to-back cells, one cell each way every
cycle. The design is flat, with `NUM_VC` = 1. Two revisions ship: `iqm`
(revision A) and `iqm_eco` (revision B), an ECO on revision A's routed
database that makes the uncorrectable-error flag sticky to the TLP's last
cell.

![Layout](runs/layout_t16.png)

Run t16 after routing, as the flow's final report draws it: five macro
columns (data banks of slices 0 and 1 on the west, check and link macros in
the control column, slices 2 and 3 on the east), logic in the channels and
the strips along the north and south edges, pins on their interface's edge.

## Status

The design is not signed off. Revision A was rebuilt from synthesis to GDS
in run t16, all at commit 1c0fe57, with our own register clock tree and a
repair stage on the routed, extracted block. Run t16 fixed the cause of
run t15's setup misses: the flow constraints had given the macro clock
pins a hold uncertainty only, which took away their setup uncertainty in
every stage, so paths into the macros were timed 30 ps better than
sign-off times them (`runs/t16_routed.rst`). @@STATUS_A@@

Revision B, the ECO, ran to GDS on run t15's routed database
(`runs/eco_routed.rst`). It has not yet been made from run t16's database,
so the revision B figures below belong to run t15's revision A and its
setup misses. The open items are the rows of `signoff/pending`.

RTL freeze is at commit 23fb9c3. The one change after it is the fix of
review R22 (ff5adc8): a disabled port's open TLP is cut at most 436 cycles
after `reg_ack`, where before it could wait without bound.

@@TABLES@@

## Release

Release 1.0 has not been named. It waits for revision B made by the ECO
on the revision A database that it ships with (run t16 or later) and for
the sign-off of that pair.

## Building and testing

The project needs the machine's EDA tools (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout, Icarus Verilog) and the
`signoff` command, which is the project's sign-off tool. Only
`SIGNOFF PASS` from it counts as signed off. `make model` also needs the
Debian package `rumur`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: function checks of both revisions with mutants and coverage, the reset simulation, the flow through detailed placement, the early constraint checks and the floorplan and scan targets |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/iqm` |
| `make final` | revision A to GDS, with the repair stage on the routed database ahead of fill |
| `make eco` | revision B from revision A's routed database (`eco/` patches, `flow/eco` script) |
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both revisions in `build/handoff` |
| `make bench`, `make model` | the testbench runs through `signoff`; the two Murphi models |
| `make reset_sim`, `make scan_sim` | the four-state reset simulation and the scan shift simulation |
| `make clock_check`, `make final_targets`, `make eco_frozen_check` | insertion and skew from the extracted routed block; floorplan, scan and SLVT targets; macros and grid of revision B against revision A |
| `make unit_placement` | where each unit's cells lie on the placed block |

`build/` is scratch space and is never committed. Run records are in `runs/`.
