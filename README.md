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

![Layout](runs/layout_t15.png)

Run t15 after routing, as the flow's final report draws it: five macro
columns (data banks of slices 0 and 1 on the west, check and link macros in
the control column, slices 2 and 3 on the east), logic in the channels and
the strips along the north and south edges, pins on their interface's edge.

## Status

The design is not signed off. Revision A was rebuilt from synthesis to GDS
in run t15 (flow of commit 7688e09, sign-off at 4897ec8), with our own
register clock tree and a repair stage on the routed, extracted block. Its
full `signoff run` passes every check but setup at SS, which misses by
16.5 ps on 20 paths into the link macros' read address. The project's own
clock check misses skew at SS (107.1 ps against 80). Revision B, the ECO,
ran on run t15's routed database up to its repair, but was not routed, so
it has no database and no sign-off yet. The open items are the rows of
`signoff/pending`. Figures are from run t15 (`runs/t15_routed.rst`, and
`runs/signoff.csv` written by `signoff run --record`). That run ended
`SIGNOFF FAIL` only because four rows of the earlier pending list (routing,
IR drop, clock slew and port skew, slew) no longer failed, and those rows
were removed. A run of those checks with the new list (`--only
lock,routing,ir,clocks,electrical,slack`) passed them all and left setup
open, so with the full run's other 23 passes the verdict of revision A is
`SIGNOFF OPEN`, with setup as its one open check.

RTL freeze is at commit 23fb9c3. The one change after it is the fix of
review R22 (ff5adc8): a disabled port's open TLP is cut at most 436 cycles
after `reg_ack`, where before it could wait without bound.

| Target | Limit | Measured (revision A) | Run |
| --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s | t15 sign-off (bench) |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles | t15 sign-off (bench) |
| Setup at SS, both modes | 0 ps | -16.5 ps in `func`, 20 endpoints, TNS -0.177 ns; `shift` met | t15 sign-off |
| Hold at SS and FF, both modes | 0 ps | met | t15 sign-off |
| Insertion delay | at most 350 ps | 336.3 ps at SS, 216.7 ps at FF (`make clock_check`, extracted) | t15 |
| Skew | at most 80 ps | 107.1 ps at SS (miss), 77.0 ps at FF | t15 |
| Port register skew, clock slew | 50 ps from the mean; 60 ps | met | t15 sign-off (clocks) |
| Slew, capacitance | Liberty and SDC limits | met | t15 sign-off (electrical) |
| Utilization | 52% | 51.4% (`make final_targets`) | t15 |
| Outline | 74,333 to 75,834 um2 | 75,282 um2 (366.39 x 205.47 um) | t15 sign-off (goals) |
| SLVT share | at most 32% of cells | 13.3% (`make final_targets`) | t15 |
| Placed cells | about 50,000 (estimate) | 74,884 (11,459 flops, 4,064 hold and 6,924 repair buffers); the corrected plan is in the specification | t15 |
| Routing | M1 to M7, clean | no overflow, 0 router violations | t15 sign-off (routing) |
| Static IR drop | 3% per rail | 1.44% VDD, 1.78% VSS (estimate: macro powers from the specification) | t15 sign-off (ir) |
| DRC, LVS | no class beyond a stock block's | pass | t15 sign-off (drc, lvs) |
| Power | none stated | 236.6 mW on the workload's activity (estimate: typical-only macro views) | t15 sign-off (power) |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | pass; 30 of 30 and 20 of 20 caught; 24 of 24 | t15 sign-off |

Own checks (`make own_checks`, also run by `make signoff`), on run t15:

| Check | What it measures | Result |
| --- | --- | --- |
| `make reset_sim` | four-state Icarus run, no control output unknown after each reset | pass |
| `make scan_sim` | shift through all 16 chains of the final netlist | pass: 11,459 flops, 1,774 shift cycles, every flop matched |
| `make clock_check` | insertion and skew over registers and macro clock pins, SS and FF, extracted | fail at SS (skew 107.1 ps), pass at FF |
| `make final_targets` | utilization, halos, keep-outs, orientation, pin sides, layers, chains, SLVT share | pass, 7 of 7 and 13.3% SLVT |

Revision B (`iqm_eco`, the sticky error flag) on its own
configuration, `signoff/iqm_eco.toml`:

| Item | Result | Run |
| --- | --- | --- |
| Bench, 12 runs with the sticky error tests | pass, 510.3 Gb/s, grant latency 5 | `--only lock,design,bench` on the patched copy |
| Coverage, mutants | pass; 30 of 30 and 20 of 20 caught | `--only coverage,mutants` on the patched copy |
| ECO on the routed revision A | patch of 5 gates and 1 flop, 3 cells removed, every register input equal to revision B's; stopped before routing | t15 ECO trial |
| Macros and grid against revision A (`scripts/check_frozen.py`) | pass on the trial database | t15 ECO trial |
| Routing, sign-off, own checks | not run | |

What is closed: the specification, interface and integration notes; the
review table (R1 to R22, and B1 to B7 for revision B); the Murphi models
(`make model`); the reference model; the RTL and its revision B patch; the
testbench of both revisions; the constraints by mode; the flow to GDS with
scan stitched and ordered by clock arrival, our own register clock tree,
the macro clock hookup, repair at both corners and a repair stage on the
routed, extracted block; routing, DRC, LVS, IR drop, slew and the port
budgets at sign-off.

What is open (rows of `signoff/pending`):
- Setup at SS in `func`: -16.5 ps on 20 paths from the requester's walker
  into the read address of the link macros of banks 0 and 2, whose read
  clock arrives 66 ps ahead of the launching register. The flow reads
  +3.2 ps on the same block.
- Clock skew at SS: 107.1 ps against 80 ps. The spread lies below the clock
  gates (`runs/clock_tree.rst`). Three attempts (equal stage counts, and a
  balance by downsizing before and after legalization) did not reach the
  limit.
- Revision B has not been routed, so it has no sign-off, no own checks and
  no hand-off views. Revision A's LEF and Liberty at SS, TT and FF were
  written from run t15 by the hand-off script, but `make handoff` as a
  whole waits for revision B.
- Weaknesses: the bench's `errors` test fails on revision A at
  `+seed=14`, which no run uses, because an uncorrectable error in the
  first header word returns a wrong credit count (review B1); the
  `cut_bound` test's request allowance is the bench's own figure.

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
