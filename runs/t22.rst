Run t22: make signoff from a fresh clone, and a second repair round
==================================================================

Run t22 is ``make signoff`` in a fresh clone at 8b41532 with an empty build
folder, started at 15:20 UTC with the default of 12 threads. Its RTL and
flow are those of run t21, with the second repair on the extracted block
inside the routed repair. Every stage up to the routed repair gave the same
log figures as run t21, so the flow repeats at a fixed thread count.

Routed repair
-------------

The routed repair, the trim and the detailed route repeated run t21
exactly::

    Routed repair start: setup -9.3 ps, TNS -20.5 ps (slow), hold -3.5 ps (fast), 819 max slew and 0 max capacitance violations
    Clock trim start: SS insertion 339.5 ps, skew 110.0 ps; FF insertion 212.2 ps, skew 71.0 ps
    Clock trim after the earliest groups: SS insertion 332.3 ps, skew 74.0 ps; FF insertion 210.5 ps, skew 60.6 ps
    Routed repair: 564 cells added, 46 resized, 0 removed, 1160 nets to route again
    Routed repair: detailed route took 53 min
    Routed repair end: setup -7.8 ps, TNS -12.5 ps (slow), hold 8.0 ps (fast), 150 max slew and 0 max capacitance violations
    Clock trim after routing: SS insertion 332.2 ps, skew 73.8 ps; FF insertion 210.4 ps, skew 60.5 ps

The second repair then ran inside the flow, with the fill still absent,
where run t21 had run it by itself after fill removal. It added one hold
buffer more than in run t21, and the changed nets routed differently::

    Routed fix: 8 cells added, 2 resized, 19 nets to route again
    Routed fix: detailed route took 25 min
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 107 max slew and 0 max capacitance violations

Revision A's sign-off run failed on slew alone::

    FAIL  electrical   7 of 13 items passed, 198 s
    slew/func/SS: 73 pins over; worst u_credit.queue_state[599]$_SDFFE_PN1P_/SE 0.3513 ns (at most 0.32)
    slew/func/FF: 107 pins over; worst u_credit.queue_state[599]$_SDFFE_PN1P_/SE 0.3704 ns (at most 0.32)
    SIGNOFF FAIL iqm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did the own checks (``scan_sim`` through 16
chains and 11,969 flops, ``reset_sim``, ``clock_check`` at 332.2 / 73.8 ps SS
and 210.4 / 60.5 ps FF, ``final_targets``). The run was stopped before
revision B's sign-off, since revision B starts from this database.

Cause
-----

The misses are scan enable pins in ``u_credit`` on three nets of 70 to 77
SE pins each, driven by BUFx24 buffers that the second repair itself had
inserted. On the net of the worst pin the driver's output slew is 25 ps,
and the wire adds 114 ps of delay and brings the slew to 344 ps at the far
pins. The repair judged these new nets on placement estimates, which give
about the same wire capacitance as extraction (18.6 against 19.2 fF) but
leave out the resistance of the vias down to each pin, so a net that the
estimate puts under the limit can miss after routing. One round has no
chance to see that.

Fix
---

The second repair now runs again on the new extraction while setup, hold,
slew or capacitance still miss, up to three rounds (94c4309). On run t22's
block, round 2 was run by itself from the same database with the committed
``flow/routed_fix.tcl``, with the fill removed and placed again::

    Routed fix start: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 107 max slew and 0 max capacitance violations
    [INFO RSZ-0034] Found 5 slew violations.
    Routed fix: 5 cells added, 0 resized, 10 nets to route again
    Routed fix: detailed route took 22 min
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations

Then ``make final`` wrote revision A's final views from it.
Revision A after round 2
------------------------

The sign-off command and the own checks ran on those views, each alone::

    PASS  electrical   13 of 13 items passed, 197 s
    SIGNOFF PASS iqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure, revision A
     - run t22, one round
     - run t22, round 2
   * - sign-off ``electrical``
     - fail, 73 pins over at SS, 107 at FF (worst 351.3 and 370.4 ps)
     - pass
   * - setup, ``func`` SS / ``shift`` SS
     - +0.403 ps / +178.2 ps
     - +0.400 ps / +178.2 ps
   * - hold, FF
     - +8.01 ps
     - +8.01 ps
   * - ``make clock_check`` SS, insertion / skew
     - 332.2 / 73.8 ps
     - 332.2 / 73.8 ps
   * - ``make clock_check`` FF, insertion / skew
     - 210.4 / 60.5 ps
     - 210.4 / 60.5 ps
   * - sign-off clock skew, latency, slew at TT; port skew
     - 68.5 ps, 264.9 ps, 42.4 ps; 43.0 ps
     - 68.5 ps, 264.9 ps, 42.4 ps; 43.0 ps
   * - static IR drop, worst rail
     - 1.77%
     - 1.77%
   * - placed cells, flops, SLVT share
     - 76,993, 11,969, 10.7%
     - 76,998, 11,969, 10.6%
   * - utilization, cell area
     - 51.9%, 11,099.7 um2
     - 51.9%, 11,101.8 um2
   * - throughput, grant latency
     - 510.3 Gb/s, 5 cycles
     - 510.3 Gb/s, 5 cycles

The own checks all passed after round 2: ``scan_sim`` (1,842 cycles, 17,519
scan output compares), ``reset_sim`` for each reset, ``clock_check`` at SS
and FF, and ``final_targets`` (7 floorplan and scan checks, SLVT 10.6%).
The hold buffers by endpoint class (``scripts/hold_buffers.py``) are those
of run t21 with one more on a logic input: 4,180 buffers in 2,377 chains
(2,836 on logic inputs, 562 on flop data inputs, 486 on macro write data
inputs, 293 on scan inputs, 3 on both). The clock tree of the final report
is ``runs/clock_tree_t22.png``, scaled down from the flow's picture.

Revision B after round 2
------------------------

``make eco`` built revision B on that database and the sign-off command ran
on it alone::

    ECO done: 8 cells added, 4 removed, 0 resized, 0 moved, 20 nets rerouted
    ECO end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations
    FAIL  equiv        5 of 6 items passed, 2206 s
    equiv registers: 195 of 11985 registers' next states differ from the synthesised netlist: u_egress.current_dest[0], u_egress.current_dest[1], u_egress.current_dest[2], u_egress.current_dest[3], u_egress.current_dest[4] and 190 more
    note: 33 registers of the synthesised netlist have no partner: _124045_, _124046_, _124051_, _124052_, _124053_ and 28 more
    FAIL  record       19 of 23 items passed, 0 s
    SIGNOFF FAIL iqm_eco (not signed off): 29 passed; failed: equiv, record; not applicable: antenna, rebuilt, levels

Every other check passed (setup +0.401 ps, hold +8.01 ps, IR 1.77%,
77,002 cells, 12 instances changed). ``record`` compares with
``runs/signoff.csv``, which still holds release 1.1, whose RTL is older.
The own checks passed: ``scan_sim`` through 11,970 flops (the new flop in
chain 7), ``reset_sim`` on the patched RTL, ``clock_check`` (332.2 / 73.8 ps
SS, 210.4 / 60.5 ps FF) and ``final_targets``, and ``eco_frozen_check``.
The ECO's own comparison of the patched cones had reported all 15,781
endpoints matching revision B, so the ``equiv`` miss and the 33 registers
without a partner have not been explained yet, and the check's points file
was not read in this run.

Not run: ``signoff run --release``, the hand-off views and a fresh
``make signoff`` with the repair rounds. ``runs/signoff.csv`` stays that of
release 1.1.
