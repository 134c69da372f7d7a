Run t24: make signoff at 327fa8c, and repair rounds in sessions of their own
===========================================================================

Run t24 is ``make signoff`` in a fresh clone at 327fa8c with an empty build
folder and 12 threads, started at 03:45 UTC. It was meant to show the repair
rounds of 96b14c6 inside the flow. It stopped with an error in the first
round, before revision A's final views, so neither revision was built and
no sign-off check ran. The rounds now run after the route stage, each in a
session of its own, and that was tested on run t23's block (last section).

Up to the first repair round
----------------------------

Synthesis, placement, the tree, routing, the routed repair and the clock trim
gave run t22's and run t23's figures again::

    Routed repair start: setup -9.3 ps, TNS -20.5 ps (slow), hold -3.5 ps (fast), 819 max slew and 0 max capacitance violations
    Routed repair: changed nets estimated from placement (EST-0005)
    Routed repair: 564 cells added, 46 resized, 0 removed, 1160 nets to route again
    Routed repair: detailed route took 71 min
    Routed repair end: setup -7.8 ps, TNS -12.5 ps (slow), hold 8.0 ps (fast), 150 max slew and 0 max capacitance violations
    Clock trim after routing: SS insertion 332.2 ps, skew 73.8 ps; FF insertion 210.4 ps, skew 60.5 ps

The detailed route of the routed repair stopped twice on DRT-1231 (pins of
``u_credit.copy_avail_data[4]`` and ``u_slice1.rank2_data[46]``), recovered
as in runs t21 to t23, and took 71 minutes against 57 in run t23.

The first round
---------------

The first round, inside the route stage's session since 96b14c6, estimated
every net from the router's global routes before it repaired. Unlike the
first repair, which found no global route in that session (EST-0005) and fell
back to placement, it now found routes, but they did not match the block::

    [WARNING EST-0026] Missing route to pin hold22734/Y in net net22732.
    ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place13025/Y' and net 'net13023' at grid (210615, 87495): found route to 2 pins, expected 3
    Error: fillcell.tcl, 16 RSZ-0074

The session's router held global routes only for what it had routed
incrementally for the first repair, and 282 warnings name pins of that
repair's own new hold, wire and slew buffers with no route. The repair then
met a net whose routes reached two of its three pins and stopped. The
round tested on run t23's block had run in a session that read the written
database, whose saved guides cover every net, and there the estimate held
routes for everything but three clock leaf nets. We did not trace inside the
router why the incremental routes lost those pins. The same session state
may also explain the 79 violations that the router's report listed after
each round inside the flow in runs t22 and t23, which no written database
showed.

The fix
-------

The rounds no longer run inside the route stage. The route stage's hook
(``flow/hooks/pre_fillcell.tcl``) keeps the routed repair and the clock trim,
and the Makefile's ``final`` target then runs ``flow/routed_round.tcl`` up
to three times, each in a new session. A round reads ``5_3_fillcell.odb``,
removes the fill, extracts it, and stops without writing if nothing misses
setup, hold, slew or capacitance. Otherwise it repairs with
``flow/routed_fix.tcl``, routes the changed nets, fills, and writes
``5_3_fillcell.odb`` again. The sum of the database that the rounds ended on
is kept beside it (``5_3_fillcell.rounds.sha256``), so a later ``make``
runs them again only when the route stage writes new content. Each round's
log is ``5_4_round_N.log``.

Test on run t23's block
-----------------------

``make final`` with a work folder holding a copy of run t23's revision A
(its ``5_3_fillcell.odb`` after the three rounds inside the flow, 83 slew
misses), so that only the new rounds and the final stage ran:

::

    5_4_round_1.log:
    Routed fix start: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 83 max slew and 0 max capacitance violations
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    Routed fix: 3 cells added, 0 resized, 6 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    Routed fix: detailed route took 32 min
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations
    Routed fix: round written
    5_4_round_2.log:
    Routed fix start: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations
    Routed fix: nothing to repair

The first round did what the round by itself of run t23 did (3 buffers, no
slew miss left, setup and hold kept), and its router ended with no
violation. The second round found nothing to repair, so the loop ended, and
the flow's final stage made the final views from the repaired block.

Sign-off's ``electrical`` and ``slack`` checks on those final views, in a
clone at d6e15a9 (folder ``elec_a``)::

    pass slew/func/SS 0 pins over; worst place14759/A 0.3199 ns (at most 0.32)
    pass slew/func/TT 0 pins over; worst u_queue.before_last[0][4]$_DFFE_PP_/SE 0.3052 ns (at most 0.32)
    pass slew/func/FF 0 pins over; worst u_credit.give_pool_data[10]$_SDFF_PN0_/SE 0.3184 ns (at most 0.32)
    FAIL  electrical   13 of 14 items passed, 277 s
            fail pending/*: nothing fails under the pending row iqm:electrical: remove the row
    PASS  slack        36 of 36 items passed, 277 s
    figures: period_ns=1 setup_slack_ns=0.000399 hold_slack_ns=0.008011

Every slew and capacitance item passed at SS, TT and FF in both modes, and
the check failed only because the pending list still held the slew row,
which is removed from the list with this record. The worst slew at SS is
0.1 ps inside the limit, since the repair buffers up to the limit and no
further.

This tests the rounds and the Makefile on one block, not a run of the flow
from synthesis. The next ``make signoff`` from a fresh clone has to show
them after the routed repair.

Revision B on the tested block
------------------------------

``make eco`` in the test clone at d6e15a9 then made revision B on those
final views (the ECO script now reads the database through the procedure
that the rounds use)::

    cone_patch: 3 changed endpoints, 1 new and 0 removed registers
    cone_patch: all 15781 endpoints match revision B
    ECO: detailed route took 29 min
    ECO end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 8 cells added, 4 removed, 0 resized, 0 moved, 20 nets rerouted

Sign-off's quicker checks on revision B (folder ``quick_b``)::

    PASS  frozen       6 of 6 items passed, 144 s
    FAIL  electrical   13 of 14 items passed, 190 s
            fail pending/*: nothing fails under the pending row iqm_eco:electrical: remove the row
    PASS  slack        36 of 36 items passed, 192 s
    OPEN  equiv        5 of 6 items passed, 236 s
            error registers: 1 of 11970 registers' next states are undecided: u_slice0.rank2_check[4] [open: tool: ...]
    figures: period_ns=1 setup_slack_ns=0.0004 hold_slack_ns=0.008012

    PASS equiv_undecided: u_slice0.rank2_check[4] next state equal (parity of 26 inputs)

Every slew and capacitance item passed, so revision B's slew row leaves the
pending list as well. The other sign-off checks and own checks were not run
on this pair.

Other findings
--------------

A ``make final`` in a second fresh clone whose build folder held that
tested copy started again from synthesis: the flow's make rules judge its
stages by file date, and a clone's files are newer than any earlier result.
It was stopped in global routing, and the tested final views were left
as they were (the repeated stages do not overwrite them before the route
stage). The synthesized netlist and the scan chain list that it wrote again,
which the ECO reads, equal run t23's apart from the source paths in the
netlist's attributes. Only the sources copy, the ECO and the repair rounds go by content.

Revision B's ``equiv`` check was run again on run t23's databases with
``patience`` at 40 instead of 4. The proof's command line kept its conflict
limit (``&fraig -x -C 50000; &sat -a -z -C 50000``), and the verdict was the
same: ``u_slice0.rank2_check[4]`` undecided, 11,969 of 11,970 registers
proved, in 105 s. The pending row that names it as a limit of the command
stays.
