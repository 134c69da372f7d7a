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

Revision A was rebuilt from synthesis to GDS in run t16, all at commit
1c0fe57, with our own register clock tree and a repair stage on the routed,
extracted block. Run t16 fixed the cause of run t15's setup misses: the
flow constraints had given the macro clock pins a hold uncertainty only,
which took away their setup uncertainty in every stage, so paths into the
macros were timed 30 ps better than sign-off times them
(`runs/t16_routed.rst`). Its full `signoff run` (at d95947d, `-j 8 --record`) passed each of
the 25 checks that had finished, setup and hold at every corner, routing, DRC,
LVS, IR drop, clocks and mutants among them. Its `rtl` check, which run t15
finished last, was still running when this README was written, so the
verdict of revision A is not yet known. The project's own clock check still misses skew at SS
(98.2 ps against 80), so the design is not signed off.

Revision B, the ECO, ran to GDS on run t15's routed database
(`runs/eco_routed.rst`), before run t16 had finished. It carries run t15's
setup misses and has not yet been made from run t16's database, so the
revision B column below belongs to run t15. The open items are the rows
of `signoff/pending`.

RTL freeze is at commit 23fb9c3. The one change after it is the fix of
review R22 (ff5adc8): a disabled port's open TLP is cut at most 436 cycles
after `reg_ack`, where before it could wait without bound.

Revision A is given for run t16, its best routed database, and for run t15
(flow of 7688e09, sign-off at 4897ec8). Revision B is the ECO on run t15's
database (sign-off at d95947d).

| Target | Limit | Revision A, t16 | Revision A, t15 | Revision B on t15 |
| --- | --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s | 510.3 Gb/s | 510.3 Gb/s |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles |
| Setup at SS, both modes | 0 ps | met, +1.1 ps in `func` | -16.5 ps in `func`, 20 endpoints | -16.4 ps in `func`, the same 20 endpoints |
| Hold at SS and FF, both modes | 0 ps | met | met | met |
| Insertion delay (`make clock_check`) | at most 350 ps | 332.6 ps SS, 213.8 ps FF | 336.3 ps SS, 216.7 ps FF | 336.3 ps SS, 216.7 ps FF |
| Skew (`make clock_check`) | at most 80 ps | 98.2 ps SS (miss), 70.3 ps FF | 107.1 ps SS (miss), 77.0 ps FF | 107.1 ps SS (miss), 77.0 ps FF |
| Port register skew, clock slew | 50 ps from the mean; 60 ps | met | met | met |
| Slew, capacitance | Liberty and SDC limits | met | met | met |
| Routing | M1 to M7, clean | 0 violations at sign-off | 0 | 0 |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass |
| Static IR drop | 3% per rail | 1.44% VDD, 1.78% VSS | 1.44% VDD, 1.78% VSS | 1.44% VDD, 1.78% VSS |
| Utilization | 52% | 51.4% | 51.4% | 51.4% |
| Outline | 74,333 to 75,834 um2 | 75,282 um2 | 75,282 um2 | 75,282 um2 |
| SLVT share | at most 32% of cells | 13.3% | 13.3% | 13.3% |
| Placed cells | about 50,000 (estimate) | 74,624 | 74,884 | 74,887 |
| ECO changes | at most 300 instances | | | 6 added, 3 removed |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | pass | pass | pass |

IR drop and power figures are estimates, because the macro powers are the
specification's figures and the macro views are typical only.

Own checks (`make own_checks`, also run by `make signoff`):

| Check | Revision A, t16 | Revision A, t15 | Revision B on t15 |
| --- | --- | --- | --- |
| `make reset_sim` (four-state, no unknown control output after each reset) | pass | pass | pass |
| `make scan_sim` (shift through all 16 chains) | pass, 11,459 flops | pass, 11,459 flops | pass, 11,460 flops with the new one in chain 5 |
| `make clock_check` (insertion and skew, extracted, SS and FF) | fail at SS | fail at SS | fail at SS |
| `make final_targets` (floorplan, scan and SLVT targets) | pass | pass | pass |
| `make eco_frozen_check` (macros and grid against revision A) | | | pass |

What is closed: the specification, interface and integration notes; the
review table (R1 to R22, and B1 to B7 for revision B); the Murphi models
(`make model`); the reference model; the RTL and its revision B patch; the
testbench of both revisions; the constraints by mode; the flow to GDS with
scan, our own register clock tree, the macro clock hookup and a repair
stage on the routed, extracted block; the ECO script to GDS; every check
of revision A's sign-off on run t16.

What is open (rows of `signoff/pending`):
- Clock skew at SS, 98.2 ps (t16) against 80 ps, after three attempts
  (equal stage counts, and a balance by downsizing before and after
  legalization). The spread lies below the clock gates
  (`runs/clock_tree.rst`).
- Revision B has been made on run t15 only, so it carries that run's setup
  misses. It must be made again from run t16's database, and the hand-off
  views (`make handoff`) of that pair were not built.
- Weaknesses: the routed repair's route restarts the whole block on each
  DRT-1231 stop (130 minutes in run t16), and its markers did not clear
  although sign-off found the wiring clean; the bench's `errors` test
  fails on revision A at `+seed=14`, which no run uses, because an
  uncorrectable error in the first header word returns a wrong credit
  count (review B1); the `cut_bound` test's request allowance is the
  bench's own figure.

## Release

Release 1.0 has not been named. It waits for revision B made by the ECO
on run t16's database and for the sign-off of that pair.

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
