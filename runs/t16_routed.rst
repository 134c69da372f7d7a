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

The router then stopped twice with DRT-1231, each time on a pin of a net
that the repair had not touched, and the stage destroyed that net's wire
and started the route again, as it is written to do::

    Routed repair: wire of net17493 destroyed for pin u_request.copy_stamp\[2\]$_DFF_P_/SE
    Routed repair: wire of net16308 destroyed for pin u_request.g_slot\[32\].row_dest\[5\]$_DFF_P_/D
    Routed repair: detailed route took 130 min
    Routed repair end: setup 1.1 ps, TNS 0.0 ps (slow), hold 5.3 ps (fast), 0 max slew and 0 max capacitance violations

Each restart begins with the pass over the whole block again (about 35
minutes). The third route fell from 1,986 to 564 violations in three
passes and then reported 564 in every later pass, and the stage went on to
fill and GDS. By kind (from ``5_3_fillcell_drc.rpt``): 277 shorts, 176
end-of-line keep-outs, 60 metal spacing, 22 end-of-line spacing, 8 cut
spacing, 5 cut shorts and 16 rechecks, 313 of them on M2 and 215 on M3,
many on the supply rails. Sign-off's ``routing`` check, which runs the
router's checker afresh on the final database with the technology LEF's
rules and then traces every net for opens and shorts, found none of them
(``routing/violations.txt`` is empty, 5 of 5 items passed). So the markers
of the repair's route were not violations of the final wiring. We did not
find out why the router kept reporting them, and the white crosses in the
picture are those markers, stored in the database.

Sign-off
--------

``signoff run signoff/iqm.toml -j 8 --record`` at d95947d, beside the
sign-off of revision B on run t15 (``-j 6``), passed 25 checks before the
session ended with its ``rtl`` check still running. A second full run at
f989c8b (``-j 7 --record``), beside the first sign-off of revision B on
run t16, passed 26 checks and failed ``rtl`` after 137 minutes::

    FAIL  rtl          3 of 6 items passed, 8208 s
        fail outputs: 2 of 603 outputs differ from the RTL: xb_err, reg_rdata[30]
        fail registers: 312 of 11504 registers' next states differ from the RTL: u_credit.copy_avail_data[0], ...
        note: 7 registers of the RTL have no partner: u_link.chase_bank[0], u_regport.read_data[30], ...
    SIGNOFF FAIL iqm (not signed off): 26 passed; failed: rtl

The same check on the same netlist and RTL, run alone earlier that day
(``--only rtl -j 3`` while the ECO routed), passed all 7 items in 22
minutes, with 54 of 38,232 compare points resting on 20,000 random
cycles. Its log folder holds only the reads of the written netlist, while
the failing run went on to reads of the optimised netlist after those,
and it was in these that registers were left without a partner. So the
failure came with the two sign-off runs sharing the machine. We did not find which limit the check hit. Both revisions were
then signed off again, one run at a time, as below.

Run alone (``signoff run signoff/iqm.toml -j 12 --record`` at a66f8e2,
43 minutes, after revision B's run alone), every check passed and the
figures in ``runs/signoff.csv`` were recorded::

    PASS  slack        36 of 36 items passed
    PASS  routing      5 of 5 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 1757 s
    PASS  rtl          7 of 7 items passed, 2458 s
    SIGNOFF PASS iqm: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check had nothing to compare in that checkout, and passed
when run on its own (``--only lock``) in the project's checkout.

Setup at SS
in ``func`` (``timing/func/SS/sta.tsv``)::

    slack	max	setup	0	0.001124	u_egress.current_dest[2]$_DFFE_PP_/D	u_egress.grant_valid$_SDFF_PN0_/QN

IR drop was 1.44% on VDD and 1.78% on VSS, as in run t15.

Own checks on run t16 (``make own_checks``): ``make scan_sim`` passed
(11,459 flops, 1,774 cycles), ``make reset_sim`` passed, ``make
final_targets`` passed (74,624 cells, 10,725 um2, 51.4% utilization, 13.3%
SLVT), and ``make clock_check`` failed at SS only::

    FAIL clock_tree slow: 11409 registers and 28 macro clock pins, insertion 332.6 ps (limit 350, at u_slice1.capture_data[92]$_DFF_P_/CLK), skew 98.2 ps (limit 80, earliest u_check.u_bank0.u_ram/clk)
    PASS clock_tree fast: 11409 registers and 28 macro clock pins, insertion 213.8 ps (limit 350, at u_slice1.capture_data[92]$_DFF_P_/CLK), skew 70.3 ps (limit 80, earliest u_check.u_bank0.u_ram/clk)

Hold buffers (``scripts/hold_buffers.py``): 4,077 in 2,310 chains, of
which 2,698 on logic inputs, 690 on flop data inputs, 496 on macro write
data and 193 on scan inputs and the scan enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - t15
     - t16
   * - setup at SS in ``func`` (sign-off)
     - -16.5 ps, 20 endpoints
     - +1.1 ps, no endpoint misses
   * - flow's setup after the routed repair
     - +3.2 ps (timed without uncertainty at the macros)
     - +1.1 ps (timed as sign-off)
   * - router markers after the routed repair, sign-off routing
     - 0, clean
     - 564, clean
   * - clock skew at SS, FF (``make clock_check``)
     - 107.1 ps, 77.0 ps
     - 98.2 ps, 70.3 ps
   * - insertion at SS
     - 336.3 ps
     - 332.6 ps
   * - cells, hold buffers
     - 74,884, 4,064
     - 74,624, 4,077

Run t16 is the best routed database of revision A. Setup, the purpose of
this attempt, is met at sign-off with the same worst slack that the flow
reads, so the flow and sign-off now agree on the macro paths. Clock skew at
SS (98.2 ps) is the one target it misses. Revision B was made on run t15
before run t16 had finished, and must be made again from this database.
