# Bowfell-IQM

Bowfell-IQM is the shared-buffer ingress queue manager of one x16 station of
a PCIe Gen5 switch, built on ASAP7 at 1.0 GHz. It stores TLPs from the data
link layer as 64-byte cells in a 1024-cell buffer of 24 SRAM macros, keeps
them in per-queue linked lists by port, VC and class, advertises
flow-control credits, requests each TLP from the central arbiter and sends a
granted TLP to the crossbar as back-to-back cells, one cell each way every
cycle. The design is flat, with `NUM_VC` = 1.

![Layout](runs/layout_t8.png)

The picture is run t8 after global routing (cells and macros, no wires):
five macro columns, data banks of
slices 0 and 1 on the west, the check and link macros in the control column,
slices 2 and 3 on the east, logic in the channels.

## Status

The design is not signed off. Run t8 (commit 7926317, RTL of 23fb9c3)
is the first pass through the whole flow: synthesis, scan, floorplan,
placement, a clock tree with the macros hung on it, timing repair at both
corners and global routing with no overflow. Detailed routing was stopped
after seven iterations with 281 violations left, almost all rect-only ones
on M4 and M5 from the double-width clock trunk rule, which has since been
narrowed (`runs/t8_first_pass.rst`). See the table and the list
of open items for how far it got and what it missed. The misses of the
sign-off command are rows of `signoff/pending`.

**RTL freeze** is declared at commit 23fb9c3. Run t8 measured 11,370 um2
of standard cells after global routing (84,144 cells with 11,558 hold
buffers) beside 26,404 um2 of macros. At 52% utilization and 1.8:1 that
gives a core of 361.584 x 200.88 um and a die of 365.904 x 205.2 um
(75,084 um2, with the 2.16 um margin). Run t8 used a core of 362.07 x
201.15 um, 0.3% larger. From now on an RTL change needs a reason from a
report, a review or a failing test.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s (RTL bench) | sign-off bench, bbaf1cd |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles (RTL bench) | sign-off bench, bbaf1cd |
| Setup at SS, `func` | 0 ps | -16.6 ps, TNS -159.5 ps (flow, global route estimate) | t8 |
| Hold at FF | 0 ps | met with 20 ps margin in the flow after 11,558 hold buffers; sign-off not run | t8 |
| Insertion delay | at most 350 ps | 381 to 596 ps at SS, 232 to 346 ps at FF (registers, after repair) | t8 |
| Skew | at most 80 ps | 215 ps at SS, 114 ps at FF (registers) | t8 |
| Utilization | 52% | 52.3% after global routing (`scripts/check_floorplan.py`) | t8 |
| SLVT share | at most 32% of cells | 10.9% (`scripts/count_cells.py`) | t8 |
| Placed cells | about 50,000 | 84,144 with 11,558 hold buffers and 10,594 taps apart | t8 |
| Routing | M1 to M7, no overflow, clean | no global-route overflow, M7 0.6% used; 281 router violations when stopped | t8 |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |
| Coverage, mutants | 90%; 85% and 70% | pass; 29 of 30 and 19 of 20 caught | sign-off, bbaf1cd |

Own checks (`make own_checks`, also run by `make signoff`):

| Check | What it measures | Result |
| --- | --- | --- |
| `make reset_sim` | four-state Icarus run, no control output unknown after each reset | pass on 23fb9c3 (failed on fe06ea5, which led to the register port fix) |
| `make scan_sim` | shift through all 16 chains of a flow netlist | pass on run t8's netlist after the tree and hold repair, with the chains in their re-ordered order (11,458 flops, 1,774 shift cycles); not run on the final netlist |
| `make clock_check` | insertion and skew over registers and macro clock pins, SS and FF | not run on a routed database |
| `scripts/check_floorplan.py` | utilization, halos, keep-outs, orientation, pin sides, layers, chains | 6 of 6 on run t8's global-routed database (chains checked on the placed one in CI) |
| `scripts/count_cells.py` | cell counts and SLVT share | 10.9% SLVT, run t8 |

What is closed: the specification and interface, with the own request slot
per queue, flow-control restart at enable and stamp release marks; the
review table with the six later cases (R16 to R22); the Murphi models
(`make model`, all runs and planted faults as expected); the Python
reference model; the RTL (frozen); the testbench (12 runs, 20 tests, all
pass); the constraints by mode; the flow through global routing with scan
stitched and ordered, the macro clock hookup and repair at both corners;
coverage and mutants in CI.

What is open:
- A routed database: detailed routing, GDS, fill, the full `signoff run` in
  both modes, the drop run, the clock check on extracted parasitics and the
  hand-off views. The next run starts from the tree with the narrowed trunk
  rule and the shift period on scan inputs.
- The clock tree misses both targets. The tree builder pads branches with
  delay buffers behind 112 clock gates, the clock pin arrives late from the
  specification's BUFx2 driver, and some gated groups run the length of a
  channel (runs t6 and t7). A tree of our own above the gates is needed.
- The macro clock lead is 1 to 22 ps at FF for 21 macros and behind for
  three, against the plan's 25 to 35 ps.
- 11,558 hold buffers, 5,824 of them ending on scan inputs: the flow's
  20 ps hold margin applies to every shift step.
- A disable can wait without bound for the cycle that cuts the open TLP
  (review R22).
- Two mutants survive with written reasons; revision B.

## Building and testing

The project needs the machine's EDA tools (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout) and the `signoff`
command, which is the project's sign-off tool. `make reset_sim` needs Icarus Verilog. Only `SIGNOFF PASS` from it
counts as signed off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: function checks with mutants and coverage, the reset simulation, the flow through detailed placement, the early constraint checks and the floorplan and scan targets (about 20 minutes; run t9 passed on a clean clone of 97650b6) |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/iqm` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the two Murphi models |
| `make signoff` | the whole flow, the full `signoff run` and the own checks |
| `make handoff` | GDS, abstract LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make reset_sim`, `make scan_sim` | the four-state reset simulation and the scan shift simulation |

`build/` is scratch space and is never committed. Run records are in `runs/`.
