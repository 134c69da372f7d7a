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

![Layout](runs/layout_cells_t21.png)

Revision A of run t21 after routing, as `make layout_picture` draws it with
M5 to M9, the wires and the fill hidden: five macro columns (data banks of
slices 0 and 1 on the west, check and link macros in the control column,
slices 2 and 3 on the east), the cells in the channels and in the strips
along the north and south edges, and the pins on their interface's edge.

## Status

The head holds revision A's RTL with two changes after its freeze (23fb9c3),
each reviewed as the plan was (`doc/design_review.rst`, last section):

- A TLP now returns exactly the data credits charged at its admission,
  carried with its descriptor, never a decode of its first cell as read
  back from the banks (fa77766). This fixes review B1 in both revisions:
  an uncorrectable error in a header word no longer moves a queue's
  credits. The `header_error` test and `errors` at `+seed=14` cover it.
- A disabled port's open TLP is cut within 436 cycles of `reg_ack` whatever
  dropped traffic the other ports send, since only a cell that ends a
  stored TLP takes the end slot (13e1ab4, review R22). An earlier step of
  the same fix is ff5adc8.

The clock tree is now closed after routing. The tree stage estimates clock
wires as M7, which put 86% of run t19's sinks within 10 ps of their
extracted arrival (the M5 estimate before put none), and the routed repair
trims the last clock drivers on the extracted parasitics
(`flow/clock/trim.tcl`, `runs/clock_tree.rst`).

Run t22 (`runs/t22.rst`) is `make signoff` in a fresh clone at 8b41532
with an empty build folder. It repeated run t21 up to the routed repair,
but its one round of the second repair left 73 scan enable pins over the
slew limit at SS (up to 351 ps against 320 ps, 107 pins at FF), and
revision A's sign-off run failed on the `electrical` check alone. The
repair had judged the nets of its own new buffers on placement estimates,
which leave out the vias of a routed net. The second repair now runs
again on the new extraction while anything still misses, up to three
rounds (94c4309). Round 2, run by itself on run t22's block with the
committed repair script, inserted 5 buffers and cleared every slew
violation, and revision A then ended `SIGNOFF PASS` (29 checks) with every
own check passing. Revision B, made by `make eco` on that database, ended `SIGNOFF FAIL` (29 passed): the `equiv` check found 195 of 11,985 registers whose next states differ from the synthesized patched RTL (the first are `u_egress.current_dest[0..4]`), with 33 registers of that netlist left without a partner, and `record` differs from the figures of release 1.1 in `runs/signoff.csv`. Its own checks all pass. The cause of the `equiv` miss has not been read yet. So the design is not
signed off: `make signoff` with the repair rounds has not run from a fresh
clone, and release 1.1 (run t19) stays the latest release.

| Target | Limit | Revision A, run t22 round 2 | Revision B, run t22 round 2 | Revision A, run t19 (release 1.1) |
| --- | --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s | 510.3 Gb/s | 510.3 Gb/s |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles | 5 cycles | 5 cycles |
| Setup at SS, `func` | 0 ps | +0.4 ps | +0.4 ps | +1.1 ps |
| Setup at SS, `shift` | 0 ps | +178.2 ps | +178.2 ps | +204.8 ps |
| Hold at SS and FF, both modes | 0 ps | +8.0 ps (FF) | +8.0 ps (FF) | +8.5 ps (FF) |
| Insertion delay (`make clock_check`) | at most 350 ps | 332.2 ps SS, 210.4 ps FF | 332.2 ps SS, 210.4 ps FF | 332.6 ps SS, 213.8 ps FF |
| Skew (`make clock_check`) | at most 80 ps | 73.8 ps SS, 60.5 ps FF | 73.8 ps SS, 60.5 ps FF | 98.2 ps SS (miss), 70.3 ps FF |
| Port register skew, clock slew | 50 ps from the mean; 60 ps | 43.0 ps; 42.4 ps | 43.0 ps; 42.4 ps | met |
| Slew, capacitance | Liberty and SDC limits | met | met | met |
| Routing | M1 to M7, clean | 0 violations at sign-off | 0 violations at sign-off | 0 violations at sign-off |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass |
| Static IR drop | 3% per rail | 1.77% worst rail | 1.77% worst rail | 1.78% worst rail |
| Utilization | 52% | 51.9% | 51.9% | 51.4% |
| Outline | 74,333 to 75,834 um2 | 75,282 um2 | 75,282 um2 | 75,282 um2 |
| SLVT share | at most 32% of cells | 10.6% | 10.7% | 13.3% |
| Placed cells | about 50,000 (estimate); 74,624 planned from run t16 | 76,998 | 77,002 | 74,624 |
| ECO changes | at most 300 instances | | 12 (8 added, 4 removed) | |
| Macros, grid, clock tree, pins | frozen in revision B | | unchanged (sign-off `frozen`, `make eco_frozen_check`) | |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | 99.6% lines, 30 of 30, 20 of 20; pass | 99.6% lines, 30 of 30, 20 of 20; pass; equivalence fails (195 registers) | pass |

The run t22 columns come from the sign-off runs and own checks on the
databases of run t22 after round 2 (`runs/t22.rst`), made in the run's
clone at 8b41532 with round 2 at 94c4309. The run t19 column comes from
release 1.1 at 573aa4e, whose RTL is that before the two changes: its
sign-off run (`runs/signoff.csv`) and the own checks on the same database.
The figures of earlier runs are in `runs/`. IR drop and power figures are
estimates, because the macro powers are the specification's figures and
the macro views are typical only.

Own checks (`make own_checks`, also run by `make signoff`):

| Check | Revision A, run t22 round 2 | Revision B, run t22 round 2 | Revision A, run t19 |
| --- | --- | --- | --- |
| `make reset_sim` (four-state, no unknown control output after each reset) | pass | pass, on the patched RTL | pass |
| `make scan_sim` (shift through all 16 chains) | pass, 11,969 flops | pass, 11,970 flops with the new one in chain 7 | pass, 11,459 flops |
| `make clock_check` (insertion and skew, extracted, SS and FF) | pass | pass | fail at SS |
| `make final_targets` (floorplan, scan and SLVT targets) | pass | pass | pass |
| `make eco_frozen_check` (macros and grid against revision A) | | pass | |

What is closed: the specification, interface and integration notes; the
review table (R1 to R22, B1 to B7 for revision B, and the reviews of the
changes after RTL freeze, C1 to C3 and D1 to D5); the Murphi models
(`make model`); the reference model; the RTL and its revision B patch; the
testbench of both revisions; the constraints by mode; the flow to GDS with
scan, our own register clock tree, the macro clock hookup and a repair
stage on the routed, extracted block; the ECO script to GDS; every check
of the sign-off command on both revisions; the hand-off views of both
(`make handoff`).

What is open:
- Revision B's equivalence: 195 registers differ from the synthesized
  patched RTL on the ECO of run t22 round 2 (it passed on run t19's ECO of
  the old RTL). To be read from the check's points file and fixed in the
  ECO script or patch.
- One `make signoff` in a fresh clone at the head, which now runs the
  repair rounds, with the release runs and the hand-off views from it.
  Run t22 reached `SIGNOFF PASS` on revision A only after round 2 was run
  by itself, so the `clock_check` row stays in `signoff/pending` until such
  a run, although the check passes on every database since run t21.
- Weaknesses: the router on the whole block can stop with DRT-1231 on a
  pin of an untouched net, and the flow then destroys that net's wire and
  routes again (twice in each routed repair of runs t21 and t22). A repair
  on the routed block judges its new nets on placement estimates, which
  miss the via resistance of nets with 70 or more scan enable pins, so a
  round can leave slew misses that only the next round sees (run t22).
  Sign-off's `rtl` check passes with the note that 54 of 38,232 compare
  points (check-bit capture registers of slice 0) rest on 20,000 random
  cycles rather than a proof (run t19). The cut bound assumes link
  partners that obey flow control. A link entry has no check bits, so a
  flipped bit can also change the credits it carries (review C1). Two full
  sign-off runs side by side on this machine made the `rtl` check fail, so
  a verdict needs each run alone, as `make signoff` runs them.

## Release

Release 1.2 is not made yet. It needs one `make signoff` at the head from a
fresh clone with an empty build folder, ending `SIGNOFF PASS` on both
revisions with every own check passing, then `signoff run --release` and
the hand-off views from those databases.

Release 1.1 is commit d2f5878. It holds both revisions as run t19 built them, by one `make
signoff NUM_CORES=12` from a fresh clone at 573aa4e, each with `SIGNOFF
PASS`, and the hand-off views of `make handoff` built from those two
databases. Its design, constraints and scripts are those of 573aa4e,
apart from the hand-off target of revision B, which no longer runs the ECO
again where revision B exists (`runs/t19.rst`). Like
release 1.0 it is not signed off, because clock skew at SS misses its limit
on both revisions and stays in `signoff/pending`, so `signoff run
--release`, which needs an empty pending list, was not run.

Release 1.0 is commit d150383. It holds both revisions as run t16 built them: revision A from
synthesis at 1c0fe57 and revision B by the ECO at f989c8b, each with `SIGNOFF
PASS` from the command at a66f8e2, with the hand-off views of `make handoff` built
from those two databases. The design, constraints and scripts of the
release are those of 1c0fe57, apart from a report script and the split
hand-off targets. Release 1.0 is not signed off, because clock skew at SS
misses its limit on both revisions and stays in `signoff/pending`, so
`signoff run --release`, which needs an empty pending list, was not run.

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
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks, at 12 threads, the count of the delivered pair |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and a stand-alone SDC of each mode for both revisions in `build/handoff` (`make handoff_iqm`, `make handoff_iqm_eco` for one) |
| `make handoff_check` | times each revision's hand-off netlist, SPEF and functional SDC with only the kit's Liberty, against the worst slacks in `runs/signoff.csv` |
| `make layout_picture` | the routed block with the upper metals, wires and fill hidden, in `build/picture` |
| `make bench`, `make model` | the testbench runs through `signoff`; the two Murphi models |
| `make reset_sim`, `make scan_sim` | the four-state reset simulation and the scan shift simulation |
| `make clock_check`, `make final_targets`, `make eco_frozen_check` | insertion and skew from the extracted routed block; floorplan, scan and SLVT targets; macros and grid of revision B against revision A |
| `make unit_placement` | where each unit's cells lie on the placed block |

`build/` is scratch space and is never committed. Run records are in `runs/`.
