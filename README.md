# Bowfell-IQM

Bowfell-IQM is the shared-buffer ingress queue manager of one x16 station of
a PCIe Gen5 switch, built on ASAP7 at 1.0 GHz. It stores TLPs from the data
link layer as 64-byte cells in a 1024-cell buffer of 24 SRAM macros, keeps
them in per-queue linked lists by port, VC and class, advertises
flow-control credits, requests each TLP from the central arbiter and sends a
granted TLP to the crossbar as back-to-back cells, one cell each way every
cycle. The design is flat, with `NUM_VC` = 1.

![Layout](runs/layout_t10.png)

Run t10 after routing, as the flow's final report draws it: five macro
columns (data banks of slices 0 and 1 on the west, check and link macros in
the control column, slices 2 and 3 on the east), logic in the channels and
the strips along the north and south edges, pins on their interface's edge.

## Status

The design is not signed off. Run t10 is the first routed block with a GDS
and the first full `signoff run` on it: run t8's placement (commit 7926317,
RTL 23fb9c3) taken from the clock tree to GDS with the files of 73ca6ec.
Its verdict is `SIGNOFF OPEN`: 23 checks pass, and routing, IR drop,
slack, clocks and electrical are open. Each miss is a row of
`signoff/pending` with its figure (`runs/t10_routed.rst`), and the run's
figures are in `runs/signoff.csv`, written by `signoff run --record`. Later commits
change the floorplan and offer our own clock tree. Run t12 (a17c4dc with
our own tree, from synthesis) routed with no router error and setup at
-13.6 ps, but a naming fault of the tree script spoilt its netlist for
sign-off, so it must be repeated with the fix (`runs/t10_routed.rst`).

**RTL freeze** is declared at commit 23fb9c3. Run t8 measured 11,370 um2
of standard cells after global routing (84,144 cells with 11,558 hold
buffers) beside 26,404 um2 of macros. At 52% utilization and 1.8:1 that
gives a core of 361.584 x 200.88 um and a die of 365.904 x 205.2 um
(75,084 um2, with the 2.16 um margin). The runs use a core of 362.07 x
201.15 um, 0.3% larger. From now on an RTL change needs a reason from a
report, a review or a failing test.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s | t10 sign-off (bench) |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles | t10 sign-off (bench) |
| Setup at SS, both modes | 0 ps | -40.4 ps in `func`, 102 endpoints, TNS -1.465 ns; `shift` met | t10 sign-off |
| Hold at SS and FF, both modes | 0 ps | met | t10 sign-off |
| Insertion delay | at most 350 ps | 536 ps at SS, 325 ps at FF (`make clock_check`, extracted) | t10 |
| Skew | at most 80 ps | 211 ps at SS, 127 ps at FF (`make clock_check`) | t10 |
| Insertion and skew, own tree | as above | 279 to 385 ps at SS, 167 to 261 ps at FF, before routing | t12 (global routing) |
| Utilization | 52% | 52.3% (`make final_targets`) | t10 |
| SLVT share | at most 32% of cells | 10.9% (`make final_targets`) | t10 |
| Placed cells | about 50,000 | 84,196 (11,458 flops, 12,107 hold buffers); 79,810 in run t12 | t10, t12 |
| Routing | M1 to M7, clean | no overflow; 13 router errors at the macro abutments | t10 sign-off (routing) |
| Static IR drop | 3% per rail | 3.28% VDD, 3.21% VSS, at the link macros | t10 sign-off (ir) |
| DRC, LVS | no class beyond a stock block's | pass | t10 sign-off (drc, lvs) |
| Power | none stated | 238.5 mW on the workload's activity (estimate: typical-only macro views) | t10 sign-off (power) |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | pass; 29 of 30 and 19 of 20 caught; 24 of 24 | t10 sign-off |

Own checks (`make own_checks`, also run by `make signoff`), on run t10:

| Check | What it measures | Result |
| --- | --- | --- |
| `make reset_sim` | four-state Icarus run, no control output unknown after each reset | pass (the first version failed on fe06ea5, which led to the register port fix) |
| `make scan_sim` | shift through all 16 chains of the final netlist | pass: 11,458 flops, 1,774 shift cycles, every flop matched |
| `make clock_check` | insertion and skew over registers and macro clock pins, SS and FF, extracted | fail, figures above |
| `make final_targets` | utilization, halos, keep-outs, orientation, pin sides, layers, chains, SLVT share | pass, 7 of 7 and 10.9% SLVT |

What is closed: the specification and interface; the review table (R1 to
R22); the Murphi models (`make model`); the Python reference model; the
RTL (frozen); the testbench (12 runs, 20 tests); the constraints by mode;
the flow to GDS with scan stitched and ordered, the macro clock hookup and
repair at both corners; a full sign-off run in which equivalence, crossings,
the gate-level bench, DRC, LVS, power and the port budgets pass.

What is open (rows of `signoff/pending`, from run t10):
- Setup: -40.4 ps on 102 paths into the credit state. No repair stage runs
  on the routed database yet.
- Slew: 416 scan input and scan enable pins over 320 ps at SS after
  extraction, and clock slew up to 144 ps at TT on 502 register pins
  against 60 ps.
- The clock tree: insertion and skew far over their limits with the tree
  builder's tree. Our own tree (`IQM_CLOCK_TRUNK=1`, run t11) cuts the
  spread from 215 to 117 ps and the hold buffers by a quarter, and still
  misses both limits before routing. Port registers lie up to 99 ps from
  the mean arrival (limit 50 ps).
- IR drop 3.2 to 3.3% at the link macros.
- 13 router errors where stacked macros abut; the floorplan leaves a gap
  from a17c4dc on, not yet routed.
- A disable can wait without bound for the cycle that cuts the open TLP
  (review R22). Two mutants survive with written reasons.
- Revision B (the ECO) is not started.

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
| `make clock_check`, `make final_targets` | insertion and skew from the extracted routed block; floorplan, scan and SLVT targets |
| `make final IQM_CLOCK_TRUNK=1` | the flow with our own register clock tree in place of the tree builder's |

`build/` is scratch space and is never committed. Run records are in `runs/`.
