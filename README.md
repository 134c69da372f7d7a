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

![Layout](runs/layout_cells_t26.png)

Revision A of run t26 after routing, as `make layout_picture` draws it with
M5 to M9, the wires and the fill hidden: five macro columns (data banks of
slices 0 and 1 on the west, check and link macros in the control column,
slices 2 and 3 on the east), the cells in the channels and in the strips
along the north and south edges, and the pins on their interface's edge. Drawn
from run t27's database of release 1.3, the picture is the same file
byte for byte (`runs/t28.rst`).

## Status

Both revisions of the head's RTL end `SIGNOFF PASS`, with every own check
passing, from one `make signoff` that began in a fresh clone with an empty
build folder (run t25, at a457293 with the RTL of a49330b) and went on from
that build folder in a new clone at 750b90e (run t26), where the repair
rounds also route again the nets that the router left in violation
(`runs/t25.rst`, `runs/t26.rst`). The figures below come from run t26.
Run t27, one `make signoff` from an empty build folder at eb178b5 (the
flow of 750b90e) on a faster machine, printed the same figures as runs t25
and t26 at every step: the route stage, both repair rounds, the ECO, and
revision A's `SIGNOFF PASS iqm: 28 passed` and own checks; it was stopped
during revision B's sign-off at the end of a working session
(`runs/t27.rst`). Run t28 went on from run t27's build folder: on those
databases `signoff run --release` ended `SIGNOFF PASS iqm_eco: 31 passed`
and `SIGNOFF PASS iqm: 29 passed`, each run alone, revision B's own checks
and `make eco_frozen_check` passed, and the hand-off views passed `make
handoff_check`, all with run t26's figures (`runs/t28.rst`). Release 1.3
holds those databases (see Release).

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
  sweeps clock phases, reset starts and lengths). The survivor of the
  mutant draw is listed under weaknesses.

The clock tree is closed after routing. The tree stage estimates clock
wires as M7, which put 86% of run t19's sinks within 10 ps of their
extracted arrival (the M5 estimate before put none), and the routed repair
trims the last clock drivers on the extracted parasitics
(`flow/clock/trim.tcl`, `runs/clock_tree.rst`).

Revision B's `equiv` check, which left one parity register undecided on
the databases of runs t22 and t23 (a row of `signoff/pending` that began
with `tool:`), decided every register on run t26's databases, so the row
was removed as the command asks. `make equiv_undecided` stays among the own
checks and found no undecided point on either revision.

| Target | Limit | Revision A, run t26 | Revision B, run t26 |
| --- | --- | --- | --- |
| Throughput, sustained workload | at least 504 Gb/s | 510.3 Gb/s | 510.3 Gb/s |
| Grant to first crossbar cell | at most 6 cycles | 5 cycles | 5 cycles |
| Setup at SS, `func` | 0 ps | +2.0 ps | +2.0 ps |
| Setup at SS, `shift` | 0 ps | +201.5 ps | +201.5 ps |
| Hold, both modes, every corner | 0 ps | +10.1 ps (FF) | +10.1 ps (FF) |
| Insertion delay (`make clock_check`) | at most 350 ps | 336.4 ps SS, 220.2 ps FF | 335.9 ps SS, 220.2 ps FF |
| Skew (`make clock_check`) | at most 80 ps | 74.8 ps SS, 70.3 ps FF | 74.3 ps SS, 70.3 ps FF |
| Port register skew, clock slew | 50 ps from the mean; 60 ps | 40.6 ps; 43.0 ps | 40.2 ps; 43.0 ps |
| Slew, capacitance | Liberty and SDC limits | met | met |
| Routing | M1 to M7, clean | 0 violations | 0 violations |
| DRC, LVS | no class beyond a stock block's | pass | pass |
| Static IR drop | 3% per rail | 1.77% worst rail | 1.77% worst rail |
| Utilization | 52% | 52.0% | 52.0% |
| Outline | 74,333 to 75,834 um2 | 75,282 um2 | 75,282 um2 |
| SLVT share | at most 32% of cells | 11.4% | 11.4% |
| Placed cells | about 50,000 (estimate); 74,624 planned from run t16 | 77,741 | 77,744 |
| Power, sustained workload | estimate | 237.0 mW | 237.0 mW |
| ECO changes | at most 300 instances | | 9 |
| Macros, grid, clock tree, pins | frozen in revision B | | unchanged (sign-off `frozen`, `make eco_frozen_check`) |
| Coverage, mutants, gate-level bench | 90%; 85% and 70%; all runs | 99.6% lines, 99.4% branches; 29 of 30 and 20 of 20; pass | 99.6% lines, 99.4% branches; 29 of 30 and 20 of 20; pass |
| Equivalence | every register | 11,998 of 11,998 proved | 11,999 of 11,999 proved |

Each figure comes from the sign-off command's run inside `make signoff`
(its report, and `runs/signoff.csv`, which it recorded), apart from
insertion, skew and the SLVT share, which come from the own checks in the
same `make signoff`. IR drop and power figures are estimates, because the
macro powers are the specification's figures and the macro views are
typical only. The figures of earlier runs are in `runs/`.

Own checks (`make own_checks`, also run by `make signoff`), run t26:

| Check | Revision A | Revision B |
| --- | --- | --- |
| `make reset_sim` (four-state, no unknown control output after each reset) | pass | pass, on the patched RTL |
| `make scan_sim` (shift through all 16 chains) | pass, 11,998 flops | pass, 11,999 flops |
| `make regport_sweep` (register port across core resets) | pass, 116,812 cases | pass, 116,812 cases |
| `make clock_check` (insertion and skew, extracted, SS and FF) | pass | pass |
| `make final_targets` (floorplan, scan and SLVT targets) | pass | pass |
| `make equiv_undecided` (points that sign-off's `equiv` leaves undecided) | pass, no point | pass, no point |
| `make eco_frozen_check` (macros and grid against revision A) | | pass |
| `make handoff_check` (hand-off netlist, SPEF and SDC timed alone) | pass, +2.048 ps setup at SS, +10.075 ps hold at FF | pass, +2.048 ps, +10.075 ps |

What is closed: the specification, interface and integration notes; the
review table (R1 to R22, B1 to B7 for revision B, the reviews of the
changes after RTL freeze, C1 to C3 and D1 to D5, and the faults E1 to E3);
the Murphi models (`make model`); the reference model; the RTL and its
revision B patch; the testbench of both revisions; the constraints by
mode; the flow to GDS with scan, our own register clock tree, the macro
clock hookup, a repair stage on the routed, extracted block and repair
rounds after it; the ECO script to GDS; every check of the sign-off
command and every own check on both revisions of run t26, and again on
the databases of runs t27 and t28 with `signoff run --release` on both;
the hand-off views of runs t26 and t28 (`make handoff`).

What is open:
- Nothing in `signoff/pending` or `tb/pending`.
- Weaknesses: the router on the whole block can stop with DRT-1231 on a
  pin of an untouched net, and the flow then destroys that net's wire and
  routes again (once in run t25's routed repair). The router can also end
  with violations that its last iterations do not clear (48 after run
  t25's routed repair); the next repair round, or the ECO, routes the nets
  they name again, which cleared them in run t26, but nothing bounds how
  many rounds that takes, and the flow stops after three. On the machine
  of runs t25 and t26 a whole `make signoff` took about 10 hours, longer
  than a working session, and so was run in two parts; on the faster
  machine of run t27 the flow reached revision A's sign-off in 5 hours. The flow's make rules judge its
  stages by file date; before each call, `scripts/source_dates.py` gives
  tracked files whose content is unchanged the dates they had at the last
  call, so that a new checkout next to an old build folder runs only the
  stages behind changed content (run t26 went on from run t25's route
  stage that way). Sign-off's `rtl` check passes with the note that 54
  compare points (check-bit registers of the slices) rest on 20,000 random
  cycles rather than a proof. `make equiv_undecided` pairs the inputs of a
  cone by name, so a renamed input register makes it fail, and it decides
  only parity trees and cones of up to 24 inputs. The cut bound assumes
  link partners that obey flow control. A link entry has no check bits, so
  a flipped bit can also change the credits it carries (review C1). Two
  full sign-off runs side by side on this machine made the `rtl` check
  fail, so a verdict needs each run alone, as `make signoff` runs them.
  One mutant of the draw survives on both revisions: `rewrite &
  ~access_valid` stuck at 0 in `u_regport` only lets the core acknowledge
  of a write redone after a core reset fall one `clk_core` cycle sooner,
  which no behaviour that the interface specifies shows at the pins.
  Setup at SS has 2.0 ps of margin and hold 10.1 ps.

## Release

Release 1.3 is commit 450eea7. It holds both
revisions as run t27 built them by one `make signoff` at 12 threads from a
fresh clone at eb178b5 with an empty build folder, which printed run t26's
figures at every step (`runs/t27.rst`).
On those databases, in a clone at 8430ac2 with the pending list empty,
`signoff run --release` ended `SIGNOFF PASS iqm: 29 passed` on revision A
and `SIGNOFF PASS iqm_eco: 31 passed` on revision B, each run alone and
each with its record matching `runs/signoff.csv` (run t28,
`runs/t28.rst`). Revision A's own checks passed in run t27 and revision B's,
with `make eco_frozen_check`, in run t28; the hand-off views of `make
handoff_views` built from those databases passed `make handoff_check` in
run t28. Its RTL is that of a49330b and its flow, constraints and scripts
those of 750b90e; eb178b5 and 8430ac2 differ from 750b90e only in
documents, run records and the emptied pending list. Next to release 1.2
it has corrected integration notes, whose clock, hand-off and IR drop
sections now refer to this README's figures of the released layout, and a
`--release` verdict on revision B.

Release 1.2 is commit fedb0d4. It holds both revisions as runs t25 and t26 built them: one `make
signoff` at 12 threads that began in a fresh clone at a457293 with an empty
build folder and went on from that build folder in a clone at 750b90e,
ending `SIGNOFF PASS` on both revisions with every own check passing, and
the hand-off views of `make handoff_views` built from those two databases,
which `make handoff_check` times alone against `runs/signoff.csv`. Its RTL
is that of a49330b; its flow, constraints and scripts are those of 750b90e,
whose scripts for the stages up to the route stage have the same content as
at a457293 apart from a procedure that those stages do not call. The
release commit adds the run records, this README and the emptied pending
list. That a `make signoff` at 750b90e from an empty build folder gives the
same databases was not shown for the whole run: run t27 repeated its
figures from an empty build folder up to revision A's sign-off and own
checks and revision B's ECO (`runs/t27.rst`).

On those databases, with the pending list empty, `signoff run --release`
ran on revision A alone and ended `SIGNOFF PASS iqm: 29 passed`, its record
included. It then ran on revision B alone and was cut off by a restart of
the machine after its `ir` check, before its verdict; the build folder was
lost with that machine, so it was not run again. Revision B's sign-off in
this release is therefore the `SIGNOFF PASS iqm_eco: 30 passed` of `make
signoff`'s own run (`runs/t26.rst`), not a `--release` run.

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
