Run t16: revision A from synthesis with the macro setup uncertainty restored
============================================================================

Why the flow read setup 20 ps better than sign-off
--------------------------------------------------

Run t15 ended with the flow's final report at +3.2 ps of setup slack and
sign-off at -16.5 ps on the same routed block. We first suspected the
extraction, but the flow's ``6_final.spef`` and sign-off's
``parasitics/SS.spef`` differ only in their date line, and an extraction
of our own with the via resistances set by hand gave the same file again
(the database already holds the platform's via resistances). We then read
the same database and the same SPEF with each constraint file in one
OpenSTA session (SS libraries, propagated clocks)::

    constraints/func.sdc   worst slack max -16.4528   tns max -177.2111
    constraints/flow.sdc   worst slack max   3.1785   tns max    0.0000

The worst path is the same in both, u_request.served_valid to
u_link.u_bank0.u_ram/raddr_in[6], and the two reports differ in one line.
Sign-off's has ``-30.0000 clock uncertainty`` at the capture clock, and the
flow's has none. ``flow.sdc`` sets ``set_clock_uncertainty -hold 18`` on
the macro clock pins, to repair macro input hold with 10 ps more than the
registers get. An uncertainty given on a pin replaces the clock's for that
pin, for setup as well as hold, so every setup path into a macro was timed
with no uncertainty in every stage of the flow from the tree on. That is
the whole gap, since the 20 ps misses carry 30 ps of uncertainty and the
flow saw them at +3 to +14 ps.

The fix (1c0fe57) gives the macro clock pins their setup uncertainty of
30 ps next to the hold figure. With it, ``flow.sdc`` reads the same
-16.4528 ps on run t15's block. The routed repair, run on run t15's
routed database with the fixed constraints and stopped before its route
(``IQM_REPAIR_DEVELOPMENT_STOP``), saw the true misses and repaired them::

    Routed repair start: setup -34.7 ps, TNS -243.3 ps (slow), hold -8.2 ps (fast), 605 max slew and 0 max capacitance violations
        final |       0 |      25 |        4 |      0 |     4 |    +0.0% |    0.095 |   -20410.3 |        0.0 |      0 | u_link.u_bank0.u_ram/raddr_in[6]
    Routed repair: 297 cells added, 23 resized, 0 removed, 676 nets to route again

So the misses are in reach of the repair once the flow times them as
sign-off does. Since the constraints of every stage from the tree on
changed, run t16 starts again from synthesis.

The run
-------

``make grt`` and then ``make final`` with ``NUM_CORES=12``, in an empty
build folder, all at 1c0fe57. Detailed routing waited 22 minutes after
global routing for the ECO on run t15 to leave the machine. Times:
synthesis 5 minutes, floorplan 3, placement 23, tree and repair 12, global
routing 18, detailed routing 1 hour 27 minutes (peak 39.1 GB), the routed
repair and the final steps as below.

With the macro setup uncertainty in place, the repair after the tree found
1,030 setup endpoints to mend, against 396 in run t15, and ended at
+0.21 ps (worst endpoint u_link.u_bank0.u_ram/raddr_in[5]). Global routing
had no overflow and its repair ended at +0.26 ps. Detailed routing fell to
zero::

    [INFO DRT-0199]   Number of violations = 27862.
    [INFO DRT-0199]   Number of violations = 4093.
    [INFO DRT-0199]   Number of violations = 2754.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Routed repair
-------------

The repair on the extracted routed block started from much smaller misses
than in run t15, since the earlier stages had already timed the macro paths
as sign-off does::

    Routed repair start: setup -5.3 ps, TNS -19.9 ps (slow), hold -5.7 ps (fast), 648 max slew and 0 max capacitance violations
    Routed repair: 116 cells added, 6 resized, 0 removed, 252 nets to route again
