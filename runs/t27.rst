Run t27: make signoff from an empty build folder at eb178b5
===========================================================

Run t27 is ``make signoff`` in a fresh clone at eb178b5 with an empty build
folder and 12 threads, started at 03:20 UTC on 2026-12-28, on a machine of
the same kind (15 cores, 47 GB) with another processor (AMD EPYC) than runs
t25 and t26. Its RTL, constraints, flow and scripts are those of 750b90e,
from which eb178b5 differs only in documents, run records and the emptied
pending list. It asks whether one ``make signoff`` from an empty build
folder gives what runs t25 and t26 gave in two parts.

So far
------

Every figure that the flow printed up to the routed repair equals run
t25's (``runs/t25.rst``)::

    global route report: wns max -3.18, tns max -8.24 (run t25: WNS -3.18 ps, TNS -8.24 ps)
    Routed repair start: setup -8.0 ps, TNS -17.1 ps (slow), hold 0.0 ps (fast), 540 max slew and 0 max capacitance violations
    Clock trim start: SS insertion 343.3 ps, skew 107.5 ps; FF insertion 223.4 ps, skew 80.1 ps
    Clock trim after the earliest groups: SS insertion 336.7 ps, skew 74.0 ps; FF insertion 220.5 ps, skew 70.5 ps
    Routed repair: 445 cells added, 59 resized, 0 removed, 936 nets to route again
    [ERROR DRT-1231] Pin u_request.g_slot\[29\].row_second\[1\]$_DFF_P_/SE does not have access point
    Routed repair: wire of net22153 destroyed for pin u_request.g_slot\[29\].row_second\[1\]$_DFF_P_/SE

This machine ran faster: synthesis through global routing took 47 minutes
(run t25: 62), and detailed routing 47 minutes with 8 hours 20 minutes of
CPU (run t25: 88 minutes)::

    [INFO DRT-0267] cpu time = 08:19:47, elapsed time = 00:46:40, memory = 32274.40 (MB), peak = 38410.89 (MB)

The routed repair's detailed route ended as in run t25, with 48 violations
that its last iterations did not clear, and the route stage wrote its
database at 06:12, 2 hours 52 minutes after the start (run t25: 4 hours
58 minutes)::

    Routed repair: detailed route took 63 min
    Routed repair end: setup -2.4 ps, TNS -2.4 ps (slow), hold 0.3 ps (fast), 25 max slew and 0 max capacitance violations
    Clock trim after routing: SS insertion 336.4 ps, skew 74.8 ps; FF insertion 220.2 ps, skew 70.3 ps

Round 1 began as run t26's did::

    Routed fix start: setup -2.4 ps, TNS -2.4 ps (slow), hold 0.3 ps (fast), 25 max slew and 0 max capacitance violations
    Routed fix start: 48 router violations on 40 signal nets
    Routed fix: 7 cells added, 1 resized, 14 nets to route again
    Routed fix: wires of 38 nets with router violations destroyed

It ended as run t26's did, with its detailed route 12 minutes shorter, and
round 2 found nothing::

    Routed fix: detailed route took 41 min
    Routed fix end: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations
    Routed fix start: 0 router violations on 0 signal nets
    Routed fix: nothing to repair

The ECO repeated run t26's, with its detailed route 13 minutes shorter
(63, 7, 7 and 0 violations after its iterations)::

    ECO start: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_10_3_out of u_alloc.bitmap\[2\]\[102\]$_SDFF_PN1_, 1.7 um away, worst slack on the leaf 17.2 ps (1 leaves tried)
    ECO: detailed route took 38 min
    ECO: 0 router violations left
    ECO end: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 16 nets rerouted

Sign-off
--------

The sign-off command's run on revision A began at about 08:22.
It ended at 08:54 as run t26's did::

    SIGNOFF PASS iqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its record left ``runs/signoff.csv`` as run t26 wrote it: the clone's
working tree showed no change after it, so the 20 rows of revision A have
the same figures. Revision A's own checks that ``make signoff`` runs after
it then passed, with run t26's figures::

    SCAN SIM PASS: 11998 flops in 16 chains (...), 1846 cycles, 17554 scan output compares, every flop matched, build 103 s, run 0 s
    REGPORT SWEEP PASS
    PASS clock_tree slow: 11948 registers and 28 macro clock pins, insertion 336.4 ps (limit 350, ...), skew 74.8 ps (limit 80, ...)
    PASS clock_tree fast: 11948 registers and 28 macro clock pins, insertion 220.2 ps (limit 350, ...), skew 70.3 ps (limit 80, ...)
    PASS SLVT share 11.4% of cells, limit 32%
    PASS equiv_undecided: no undecided register in build/signoff/iqm/equiv/points.txt

``make reset_sim`` and ``make final_targets`` passed too. The sign-off run
on revision B had begun when the run was stopped at 08:58 for the end of
the working session.

Not run or not read: the end of revision B's sign-off run and its own
checks, ``make eco_frozen_check``, the hand-off views, ``make
handoff_check`` and ``signoff run --release`` on either revision.
The database files of runs t26 and t27 were not compared byte for byte,
since run t26's build folder was lost with its machine; the comparison
above is of the figures that both runs printed.

