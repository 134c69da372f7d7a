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

The head holds revision A's RTL with changes after its freeze (23fb9c3),
each with its failing case and test in `doc/design_review.rst`, last
section:

- A TLP now returns exactly the data credits charged at its admission,
  carried with its descriptor, never a decode of its first cell as read
  back from the banks (fa77766). This fixes review B1 in both revisions:
  an uncorrectable error in a header word no longer moves a queue's
  credits. The `header_error` test and `errors` at `+seed=14` cover it.
- A disabled port's open TLP is cut within 436 cycles of `reg_ack` whatever
  dropped traffic the other ports send, since only a cell that ends a
  stored TLP takes the end slot (13e1ab4, review R22). An earlier step of
  the same fix is ff5adc8.
- Three faults mended in 07b2166 and a49330b (E1 to E3). A stale grant in
  the cycle of a queue's request, or the cycle before, took that request
  (`stale_edge`). The first TLP after a port's enable was dropped when the
  port had been dropping a TLP whose link went down before its `in_eop`
  (`reenable_cut`). A core reset during a register read could reload the
  read data while `clk_reg` captured it (`make regport_sweep`, which
  sweeps clock phases, reset starts and lengths). The benches of both
  revisions pass with these tests at 90c6c73, with the throughput (510.3
  Gb/s) and the grant latency (5 cycles) as before, and the mutant draw
  on revision A catches 29 of 30 and 20 of 20. The survivor is listed
  under weaknesses.

The clock tree is now closed after routing. The tree stage estimates clock
wires as M7, which put 86% of run t19's sinks within 10 ps of their
extracted arrival (the M5 estimate before put none), and the routed repair
trims the last clock drivers on the extracted parasitics
(`flow/clock/trim.tcl`, `runs/clock_tree.rst`).

No layout of the head's RTL has been finished. Run t25 (`runs/t25.rst`)
is `make signoff` in a fresh clone at a457293 (RTL of a49330b) with an
empty build folder. On this machine it took about twice as long as runs
t21 to t24 on theirs (detailed routing 88 minutes against 44 in run t21),
so a whole `make signoff` takes longer than a working session here. It
routed the block with 0 global-route overflow and ended the route stage
with setup -2.4 ps and hold +0.3 ps on the extracted block, clock skew
74.8 ps at SS and 70.3 ps at FF and insertion 336.4 and 220.2 ps (the
trim's figures), 25 slew misses and 48 violations that the router could
not clear, most of them on M1 and M2 at the west edge around the `clk_reg`
root net. It was stopped in its first repair round. Its build folder was
kept with a manifest of the source dates, so that a checkout of the same
RTL, flow and constraints continues from the repair rounds.

Before the mends, run t23 (`runs/t23.rst`) and run t24 (`runs/t24.rst`)
were `make signoff` at 0121601 and 327fa8c. Run t23's rounds inside the
flow left the scan enable nets of `u_credit` over the slew limit, and run
t24 stopped in its first round with RSZ-0074. The rounds now run after the
route stage, each in a session of its own that reads the written database
(d6e15a9). On a copy of run t23's block they repaired 3 nets, leaving no
slew miss with setup +0.4 ps and hold +8.0 ps, and sign-off's
`electrical` and `slack` checks passed on both revisions made from it.
The figures in the tables below come from commit 456e582 and the runs it
names, with the RTL from before the mends.

Revision B's `equiv` miss of run t22 is explained and fixed. The two
syntheses number their anonymous register clones independently, and a
clone's output net in revision B's synthesis carried the name of an
unrelated register output in revision A, so the check paired wrong
registers. The ECO now writes revision B's synthesis with revision A's
names for the clones (80c905d). On run t22's databases the check then left
one register undecided, `u_slice0.rank2_check[4]`, whose next state is the
parity of 26 registers that the two syntheses built as XOR trees of
different shape. This is listed in `signoff/pending` as a limit of the
command, and our `make equiv_undecided` decides the point equal from both
netlists. Inside the flow of run t23 the ECO wrote that synthesis, and
the check again left only that register undecided. Run again on run t23's
databases with `patience` at 40 instead of 4, the check gave the same
verdict: its proof keeps a conflict limit of 50,000.

So the design is not signed off, release 1.1 (run t19) stays the latest
release, and the next step is to finish `make signoff` at the head, from
run t25's repair rounds on.

| Target | Limit | Revision A, run t23 | Revision B, run t23 | Revision A, run t22 round 2 | Revision B, run t22 round 2 |
| --- | --- | --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | not run | not run | 510.3 Gb/s | 510.3 Gb/s |
| Grant to first crossbar cell | at most 6 cycles | not run | not run | 5 cycles | 5 cycles |
| Setup at SS, `func` | 0 ps | +0.4 ps | +0.4 ps | +0.4 ps | +0.4 ps |
| Setup at SS, `shift` | 0 ps | +178.2 ps | pass (`slack`) | +178.2 ps | +178.2 ps |
| Hold at SS and FF, both modes | 0 ps | +8.0 ps (FF) | +8.0 ps (FF) | +8.0 ps (FF) | +8.0 ps (FF) |
| Insertion delay | at most 350 ps | 332.2 ps SS, 210.4 ps FF (flow's trim report) | not run (tree of revision A) | 332.2 ps SS, 210.4 ps FF | 332.2 ps SS, 210.4 ps FF |
| Skew | at most 80 ps | 73.8 ps SS, 60.5 ps FF (flow's trim report) | not run (tree of revision A) | 73.8 ps SS, 60.5 ps FF | 73.8 ps SS, 60.5 ps FF |
| Port register skew, clock slew | 50 ps from the mean; 60 ps | not run | not run | 43.0 ps; 42.4 ps | 43.0 ps; 42.4 ps |
| Slew, capacitance | Liberty and SDC limits | slew missed at 59 pins SS (402.0 ps), 83 FF (426.2 ps); capacitance met | slew missed as in revision A (59 pins SS, 83 FF); capacitance met | met | met |
| Routing | M1 to M7, clean | 0 violations at sign-off | 0 violations at sign-off | 0 violations at sign-off | 0 violations at sign-off |
| DRC, LVS | no class beyond a stock block's | not run | not run | pass | pass |
| Static IR drop | 3% per rail | not run | not run | 1.77% worst rail | 1.77% worst rail |
| Utilization | 52% | 52% (flow report) | not run | 51.9% | 51.9% |
| Outline | 74,333 to 75,834 um2 | 75,282 um2 | not run | 75,282 um2 | 75,282 um2 |
| SLVT share | at most 32% of cells | not run | not run | 10.6% | 10.7% |
| Placed cells | about 50,000 (estimate); 74,624 planned from run t16 | not run | not run | 76,998 | 77,002 |
| ECO changes | at most 300 instances | | 12 (8 added, 4 removed, ECO log) | | 12 (8 added, 4 removed) |
| Macros, grid, clock tree, pins | frozen in revision B | | unchanged (sign-off `frozen`, `make eco_frozen_check`) | | unchanged (sign-off `frozen`, `make eco_frozen_check`) |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | not run | not run | 99.6% lines, 30 of 30, 20 of 20; pass | 99.6% lines, 30 of 30, 20 of 20; pass |
| Equivalence | every register | not run | 1 of 11,970 registers undecided (`tool:` row), decided by `make equiv_undecided`; none differ | pass | fails, 195 registers (names of anonymous clones, since fixed) |

The run t23 columns come from that run's databases: revision A from
sign-off's `electrical`, `slack` and `routing` checks, the flow's reports
and the trim's own clock figures, and revision B from sign-off's `equiv`,
`electrical`, `slack`, `routing`, `frozen`, `goals` and `faults` checks and
the own checks in the table below (`runs/t23.rst`). The other checks were
not run on run t23. The run t22 columns come from the sign-off runs
and own checks on the databases of run t22 after round 2 (`runs/t22.rst`),
made in the run's clone at 8b41532 with round 2 at 94c4309. Release 1.1
(run t19, 573aa4e) had the old RTL and 98.2 ps of skew at SS. The figures
of earlier runs are in `runs/`. IR drop and power figures are estimates,
because the macro powers are the specification's figures and the macro
views are typical only.

Own checks (`make own_checks`, also run by `make signoff`):

| Check | Revision B, run t23 | Revision A, run t22 round 2 | Revision B, run t22 round 2 |
| --- | --- | --- | --- |
| `make reset_sim` (four-state, no unknown control output after each reset) | not run | pass | pass, on the patched RTL |
| `make scan_sim` (shift through all 16 chains) | pass, 11,970 flops | pass, 11,969 flops | pass, 11,970 flops with the new one in chain 7 |
| `make clock_check` (insertion and skew, extracted, SS and FF) | not run | pass | pass |
| `make final_targets` (floorplan, scan and SLVT targets) | not run | pass | pass |
| `make equiv_undecided` (points that sign-off's `equiv` leaves undecided) | pass, `u_slice0.rank2_check[4]` equal (parity of 26 inputs) | pass, no point | pass, `u_slice0.rank2_check[4]` equal (parity of 26 inputs), with the renamed synthesis |
| `make eco_frozen_check` (macros and grid against revision A) | pass | | pass |

The own checks of revision A were not run in run t23, which was stopped
after revision A's final views. `make equiv_undecided` was written after
run t22, and its run t22 entries come from runs made afterwards on those
databases.

What is closed: the specification, interface and integration notes; the
review table (R1 to R22, B1 to B7 for revision B, and the reviews of the
changes after RTL freeze, C1 to C3 and D1 to D5); the Murphi models
(`make model`); the reference model; the RTL and its revision B patch; the
testbench of both revisions; the constraints by mode; the flow to GDS with
scan, our own register clock tree, the macro clock hookup and a repair
stage on the routed, extracted block; the ECO script to GDS; every check
of the sign-off command on both revisions of run t22 round 2, apart from
revision B's `equiv`; the hand-off views of release 1.1 (`make handoff`).

What is open:
- A `make signoff` of the head's RTL to the end, with the release runs and
  the hand-off views from it. Run t25 reached the repair rounds with 48
  router violations, 25 slew misses and setup -2.4 ps open. On this
  machine the whole run does not fit in one working session, so it has to
  continue from a kept build folder. The rounds in sessions of their own
  (d6e15a9) have run from synthesis only in run t25, which was stopped in
  its first round.
- Revision B's `equiv` check leaves one parity register undecided at the
  command's conflict limit (`iqm_eco:equiv`, a row that starts with
  `tool:`). `make equiv_undecided` stands in for that point. While the row
  stays, `signoff run --release` cannot pass on revision B.
- Weaknesses: the router on the whole block can stop with DRT-1231 on a
  pin of an untouched net, and the flow then destroys that net's wire and
  routes again (twice in each routed repair of runs t21 to t23). Repair
  rounds inside the route stage's session went wrong (runs t22 to t24);
  in sessions of their own they have run only on run t23's block. The
  flow's make rules judge its stages by file date. Before each call,
  `scripts/source_dates.py` gives tracked files whose content is unchanged
  the dates they had at the last call, so a new checkout next to an old
  build folder runs only the stages behind changed content. This was
  tried on synthesis only: a second checkout found nothing to do, and an
  edited RTL file started synthesis again. Sign-off's
  `rtl` check passes with the note that 54 to 64 compare points
  (check-bit registers of the slices) rest on 20,000 random cycles rather
  than a proof (runs t19 and t22). `make equiv_undecided` pairs the inputs
  of a cone by name, so a renamed input register makes it fail, and it
  decides only parity trees and cones of up to 24 inputs. The cut bound
  assumes link partners that obey flow control. A link entry has no check
  bits, so a flipped bit can also change the credits it carries (review
  C1). Two full sign-off runs side by side on this machine made the `rtl`
  check fail, so a verdict needs each run alone, as `make signoff` runs
  them. One mutant of the draw survives on the head's RTL: `rewrite &
  ~access_valid` stuck at 0 in `u_regport` only lets the core acknowledge
  of a write redone after a core reset fall one `clk_core` cycle sooner,
  which no behaviour that the interface specifies shows at the pins.

## Release

Release 1.2 is not made yet. It needs a `make signoff` of the head's RTL
from a fresh clone, ending `SIGNOFF PASS` on revision A and on revision B
apart from the `tool:` row, with every own check passing, then `signoff run
--release` where the pending list allows it, and the hand-off views from
those databases. On this machine that run spans more than one working
session, and continues from its kept build folder.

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
| `bash .ci/run` | the test command: function checks of both revisions with mutants and coverage, the reset simulation, the register port sweep, the flow through detailed placement, the early constraint checks and the floorplan and scan targets |
| `make place` | synthesis, floorplan, power grid, placement and scan stitching into `build/iqm` |
| `make final` | revision A to GDS, with the repair on the routed database ahead of fill and up to three repair rounds after it, each in a session of its own, which also route again the signal nets named in violations that the router left |
| `make eco` | revision B from revision A's routed database (`eco/` patches, `flow/eco` script) |
| `make signoff` | both revisions to GDS, the full `signoff run` of each and the own checks, at 12 threads, the count of the delivered pair |
| `make handoff` | GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF and a stand-alone SDC of each mode for both revisions in `build/handoff` (`make handoff_iqm`, `make handoff_iqm_eco` for one) |
| `make handoff_check` | times each revision's hand-off netlist, SPEF and functional SDC with only the kit's Liberty, against the worst slacks in `runs/signoff.csv` |
| `make layout_picture` | the routed block with the upper metals, wires and fill hidden, in `build/picture` |
| `make bench`, `make model` | the testbench runs through `signoff`; the two Murphi models |
| `make reset_sim`, `make scan_sim` | the four-state reset simulation and the scan shift simulation |
| `make regport_sweep` | the register port alone across core resets, over clock phases, reset starts and lengths, with the time of every read data change against every capture edge |
| `make clock_check`, `make final_targets`, `make eco_frozen_check` | insertion and skew from the extracted routed block; floorplan, scan and SLVT targets; macros and grid of revision B against revision A |
| `make unit_placement` | where each unit's cells lie on the placed block |

`build/` is scratch space and is never committed. Run records are in `runs/`.
