Run t28: revision B's sign-off, the release runs and the hand-off views on run t27's databases
===============================================================================================

Run t28 goes on from run t27's build folder (``runs/t27.rst``), which was
kept on the same machine, with 12 threads, on 2026-12-28: a fresh clone at
the same path as run t27's, linked to that folder. 8430ac2 differs from
eb178b5, at which run t27 built both revisions from an empty build folder,
only in documents and run records, so the databases are run t27's. A
``make signoff`` started at 14:15 in the clone at ecacafb was stopped about
2 minutes later, in the flow's GDS merge of the finish stage, which it had
begun again; the merged GDS of run t27 was not written again (its date
stayed 07:17). The clone was brought to 8430ac2 and the checks below were
run one by one, with each sign-off run alone.

Release runs
------------

``signoff run signoff/iqm_eco.toml --release -j 12`` on revision B, from
14:23 to 14:47::

    PASS  record       23 of 23 items passed, 0 s
    figures: bench_throughput_gbps=510.3 ... power_mw=236.97 period_ns=1 setup_slack_ns=0.002048 hold_slack_ns=0.010075 timed_endpoints=55970 exceptions=8 excepted_endpoints=1968 max_delays_ns=1 eco_instance_changes=9
    SIGNOFF PASS iqm_eco: 31 passed; not applicable: antenna, rebuilt, levels

The draw of mutants left the survivor that runs t26 and t27 left::

    note: survivor 3 (all): .../eco/src/rtl/iqm_regport.v:115: 'rewrite & ~access_valid' stuck at 0, in the logic of u_regport.rewrite

``signoff run signoff/iqm.toml --release -j 12`` on revision A, from
14:47 to 15:12::

    PASS  record       22 of 22 items passed, 0 s
    figures: bench_throughput_gbps=510.3 ... power_mw=236.97 period_ns=1 setup_slack_ns=0.002048 hold_slack_ns=0.010075 timed_endpoints=55966 exceptions=8 excepted_endpoints=1968 max_delays_ns=1
    SIGNOFF PASS iqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same survivor in ``rtl/iqm_regport.v``. Each ``record`` check
compared every figure with its row in ``runs/signoff.csv``, and every
figure equalled the recorded one; the clone's working tree showed no
change after both runs.

Own checks of revision B
------------------------

Revision B's own checks (``make own_checks`` with revision B's results,
simulation folder and patched RTL, as ``make signoff`` calls them) and
``make eco_frozen_check`` ran on 3 cores beside revision A's release run,
from 14:47 to 14:51, and all passed::

    SCAN SIM PASS: 11999 flops in 16 chains (...), 1846 cycles, 17553 scan output compares, every flop matched, build 66 s, run 0 s
    RESET SIM PASS: PASS first=both, ...; PASS first=core, ...; PASS first=reg, ... (4 s)
    regport_sweep: 116812 cases in 33 s, failures a 0 of 116865 captures, b 0 of 116812 reads, c 0 of 233677 handshakes, d 0 of 58406 writes
    REGPORT SWEEP PASS
    PASS clock_tree slow: 11949 registers and 28 macro clock pins, insertion 335.9 ps (limit 350, at u_slice1.capture_data[50]$_DFF_P_/CLK), skew 74.3 ps (limit 80, earliest u_slice2.rank2_data[8]$_DFF_P_/CLK)
    PASS clock_tree fast: 11949 registers and 28 macro clock pins, insertion 220.2 ps (limit 350, at u_credit.read_data[9]$_DFF_P_/CLK), skew 70.3 ps (limit 80, earliest u_credit.queue_state[486]$_SDFFE_PN0P_/CLK)
    PASS utilization: utilization 52.0% of a 72830 um2 core, against 50 to 54%
    PASS scan chains: 16 chains stitched through 11999 flops, clk_reg alone in chain 15 (74 flops), core chains 795 to 795
    PASS SLVT share 11.4% of cells, limit 32%
    PASS equiv_undecided: no undecided register in build/signoff/iqm_eco/equiv/points.txt
    PASS frozen check: 24 macros, 2 supply nets with 189466 shapes and 2 power pins as in .../base/6_final.odb

The other floorplan targets of ``make final_targets`` (halos, keep-outs,
orientation, pin sides, routing layers) passed as well.

Hand-off views
--------------

``make handoff_views`` wrote both revisions' views from run t27's
databases (each corner's Liberty in a session of its own), and ``make
handoff_check`` timed each revision's hand-off netlist, SPEF and
functional SDC alone, on 3 cores beside revision A's release run, from
14:53 to 15:07::

    PASS handoff_check iqm_func.sdc setup at SS: +2.048 ps against +2.048 ps (difference +0.000, tolerance 0.100)
    PASS handoff_check iqm_func.sdc hold at FF: +10.075 ps against +10.075 ps (difference -0.000, tolerance 0.100)
    PASS handoff_check iqm_eco_func.sdc setup at SS: +2.048 ps against +2.048 ps (difference +0.000, tolerance 0.100)
    PASS handoff_check iqm_eco_func.sdc hold at FF: +10.075 ps against +10.075 ps (difference -0.000, tolerance 0.100)

Layout picture
--------------

``make layout_picture`` on run t27's revision A database, at 15:14, wrote
a picture that is byte for byte the same file as
``runs/layout_cells_t26.png`` (``cmp`` found no difference).

Not run or not read
-------------------

The database files of runs t26 and t27 were not compared byte for byte,
since run t26's build folder was lost with its machine. The evidence that
they are the same layout is the figures that both runs printed and that
the release runs' ``record`` checks compared with ``runs/signoff.csv``.
