Routing the changed nets with every other net held
==================================================

The cause
---------

Both incremental routes of the flow, the routed repair of revision A and
the ECO of revision B, called ``detailed_route`` on the whole routed
block after destroying the wires of the changed nets. The router then
ripped up and rerouted every net of the block in its first two passes,
however few nets had changed. In run t16 each pass took 20 to 26 minutes
at 12 threads and about 40 GB::

    Routed repair (run t16), 252 changed nets
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0267] cpu time = 04:04:39, elapsed time = 00:22:04, memory = 37844.39 (MB), peak = 41256.25 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0267] cpu time = 04:51:01, elapsed time = 00:26:21, memory = 38309.36 (MB), peak = 41279.31 (MB)

    ECO on run t16, 16 changed nets
    [INFO DRT-0267] cpu time = 03:47:27, elapsed time = 00:20:34, memory = 39087.65 (MB), peak = 42490.64 (MB)
    [INFO DRT-0267] cpu time = 03:44:30, elapsed time = 00:20:29, memory = 39528.17 (MB), peak = 42906.62 (MB)

The rerouted nets also included untouched ones, such as the ``clk_reg``
root nets in the ECO, and the router stopped with DRT-1231 on pins of
nets that the repair had not changed (``u_request.copy_stamp[2]/SE``
twice). The stage then destroyed that net's wire and started again, so
the routed repair of run t16 took 130 minutes, and most of the 8 hours
of a full ``make signoff`` went into these routes.

The pins in question have their access points stored in the routed
database (we read them back from ``5_2_route.odb`` and ``6_final.odb``),
so the stops come from the router's handling of an existing wire on a
reloaded net, which we could not look into further without its sources.

The fix
-------

``route_changed_nets`` in ``flow/routed.tcl`` (7915c8b) now writes the
block as DEF and routes in a session of its own (``flow/held_route.tcl``).
There every net that did not change is made a special net, with each shape
of its wiring (segments, vias and patches) as special wiring, which the
router keeps as fixed obstacles. Only the changed nets are global and
detail routed, and their wires are copied back into the flow's block
opcode by opcode, with layers, vias, pins and rules found by name.

Two rules came from the trials below. The router stops after 20 passes,
since a marker against held wiring cannot be removed by rerouting the
changed nets alone, and the held nets named in the markers are then freed
and routed with the changed nets in a second round (at most three). And
every signal net that has no wires when the route starts is routed too,
since the repair's incremental global route can leave nets without wires
although their pins did not change.

Trials
------

The copy was checked first. Every wire of run t16's final database
(77,772 nets) was copied into a second copy of the same database and back
with ``copy_wire``, and the opcodes and operands of all of them came out
identical. Then the wires of 49 nets of that database were destroyed and
routed with all other nets held: 10 minutes at 8 threads, 11 GB peak, and
0 markers after five passes.

The routed repair was then run again on run t16's routed database
(``5_2_route.odb``), at 12 threads, from the same repair (116 cells added,
6 resized, 252 nets to route, identical to run t16's). At 45676dd the
route kept 2 M2 shorts against held wiring through every pass after the
fifth, and at b72052c the second round removed them::

    Routed repair: round 1 left 2 markers, and 2 held nets in them are routed again
    Routed repair: 254 nets routed with every other net held, in 2 rounds and 41 min, 0 markers left
    Routed repair end: setup 0.9 ps, TNS 0.0 ps (slow), hold -11.3 ps (fast), 0 max slew and 0 max capacitance violations

The 41 minutes were spent beside the early stages of a full run on the
same machine. The hold miss came from three nets that had no wires at
all in the final database (``_008265_``, ``_008280_``, ``_008573_``),
although their pins were unchanged. ``_008265_`` showed the pin
capacitance alone (2.1 fF against 5.5 fF in run t16) and gave a -14.2 ps
hold miss at ``u_slice0.u_bank2.u_ram/wd_in[109]`` in the flow's final
report. The whole-block route had routed such nets with all the others, and
the held route left them out, so 7915c8b routes every net
without wires as well.

At 7915c8b the same repair on the same database routed the three nets as
well, and ended clean in two rounds::

    Routed repair: 3 more nets without wires are routed too
    Routed repair: round 1 left 2 markers, and 2 held nets in them are routed again
    Routed repair: 257 nets routed with every other net held, in 2 rounds and 71 min, 0 markers left
    Routed repair end: setup 0.9 ps, TNS 0.0 ps (slow), hold 4.1 ps (fast), 0 max slew and 0 max capacitance violations

Run t16's routed repair had ended at +1.1 ps of setup and +5.3 ps of hold
on the same figures, after rerouting the whole block. The flow's final
report on the new database read +0.89 ps of setup and -1.64 ps of hold at
FF, on the same macro input path (``u_slice0.u_bank2.u_ram/wd_in[109]``)
where run t16's final report read -0.46 ps and sign-off +8.5 ps. The 71 minutes
again shared the machine with the placement, tree and global route of
run t17, and each round's first two passes took most of it. The
router's report holds no marker, against 564 stored markers after run
t16's repair. This database was not signed off, since it joins run t16's
placement and route with a later repair script, and a full run from a
fresh clone at 7915c8b (run t17) was started in its place.

Run t17, ``make signoff NUM_CORES=12`` from a fresh clone at 7915c8b,
repeated run t16 exactly through detailed routing (the same global route,
and the same counts of router violations pass by pass, 27,862 down to 0).
Its routed repair therefore started from the same database, and on a
machine of its own the held route took 37 minutes for both rounds, with
the same end figures (setup +0.9 ps, hold +4.1 ps, 0 markers). The run
was stopped in the final report step that follows.

Not done
--------

The held route was not tried on the ECO, because run t17's detailed route
needs nearly all of the machine's memory while it runs. Run t17's ECO
will be its first use there.

Withdrawn
---------

Run t17 showed that the router does not report corner spacing,
end-of-line or short faults against held wiring, and sign-off found 75 of
them after the routed repair and 86 after the ECO. A check of the wiring
after each round did not converge, so the held route was removed and both
routes run the router on the whole block again (``runs/t17.rst``).
