# Bowfell-IQM

Bowfell-IQM is the shared-buffer ingress queue manager of one x16 station of
a PCIe Gen5 switch, built on ASAP7 at 1.0 GHz. It stores TLPs from the data
link layer as 64-byte cells in a 1024-cell buffer of 24 SRAM macros, keeps
them in per-queue linked lists by port, VC and class, advertises
flow-control credits, requests each TLP from the central arbiter and sends a
granted TLP to the crossbar as back-to-back cells, one cell each way every
cycle. The design is flat, with `NUM_VC` = 1.

![Placed trial database](runs/placed_trial.png)

The picture is the placed trial of run t4: five macro columns, data banks of
slices 0 and 1 on the west, the check and link macros in the control column,
slices 2 and 3 on the east, logic in the channels.

## Status

The design is not signed off. The RTL, testbench, models, constraints and the
flow through detailed placement exist. Clock tree, routing, GDS and the full
`signoff run` have not been run, so most targets below have no figure yet.
RTL freeze has not been declared.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 511.1 Gb/s (RTL bench) | t5, 1dfd562 |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles (RTL bench) | t5, 1dfd562 |
| Setup at SS, `func`, placed, ideal clocks | 0 ps | +4.9 ps | t5, 1dfd562 |
| Hold at FF | 0 ps | not run | |
| Insertion delay, skew | 350 ps, 80 ps | not run | |
| Utilization | 52% | 53.6% placed | t5, 1dfd562 |
| SLVT share | at most 32% of cells | 14.1% placed | t5, 1dfd562 |
| Placed cells | about 50,000 | 61,455 (and 8,807 taps) | t5, 1dfd562 |
| Static IR drop | 3% per rail | not run (hand estimate 0.9%) | |
| Routing layers | M1 to M7 | M7 set, not routed | |
| DRC, LVS, antennas | clean | not run | |

Run t5 is `.ci/run` on a clean clone of commit 1dfd562. Its bench passed
all 12 runs, and mutants caught 28 of 30 and 18 of 20 (three survivors are
listed in `doc/verification.rst`). The placement figures come from
`scripts/report_placed.tcl` and `scripts/count_cells.py` on its
`3_place.odb`. The picture is of run t4, an earlier placement of the same
floorplan.

What is closed: the specification (`doc/specification.rst`,
`doc/interface.rst`), the review table (`doc/design_review.rst`), the Murphi
models (`make model`, all runs pass, `doc/models.rst`), the Python
reference model (`model/iqm_ref.py --self-test`), the RTL of every unit at
full size, the self-checking testbench (`doc/verification.rst`), the
constraints by mode, and the flow through detailed placement on the designed
floorplan with scan stitched.

What is open: three surviving mutants,
the clock tree, routing, GDS, the full sign-off run in both modes, the scan
shift simulation, the four-state reset simulation (Icarus shows the csr's
configuration outputs unknown after reset in a unit bench), the outline at
RTL freeze, the hand-off views, and revision B.

## Building and testing

The project needs the machine's EDA tools (OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout) and the `signoff`
command, which is the project's sign-off tool. Only `SIGNOFF PASS` from it
counts as signed off. `make model` also needs the Debian package `rumur`.

| Command | What it does |
| --- | --- |
| `bash .ci/run` | the test command: function checks with mutants, the flow through detailed placement, the early constraint checks and the floorplan and scan targets (about 18 minutes on 15 cores) |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/iqm` |
| `make bench` | the testbench runs through `signoff` |
| `make model` | the two Murphi models |
| `make signoff` | the whole flow and the full `signoff run` |

`build/` is scratch space and is never committed. Run records are in `runs/`.
