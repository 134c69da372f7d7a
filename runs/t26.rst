Run t26: run t25 continued from the repair rounds
=================================================

Run t26 is ``make signoff`` in a fresh clone at 67c2657, later brought to
750b90e, linked to run t25's kept build folder, with 12 threads, started at
21:39 UTC. The RTL, constraints and flow up to the route stage are those of
run t25 (RTL of a49330b, ``runs/t25.rst``): the clone's flow calls gave
unchanged tracked files their dates from run t25's manifest, and the flow
found ``5_3_fillcell.odb`` of the route stage up to date. A first
continuation at 49453b9 was stopped after 8 minutes, in its first round,
when the change below was ready.

What changed in the flow
------------------------

The route stage of run t25 left 48 router violations that its last 53
iterations did not clear: shorts and spacing between signal nets beside
repair cells, cut spacing on V5 over macros, and spacing between
``VSS`` and the ``clk_reg`` root net ``clknet_0_clk_reg`` (non-default
rule) at the pins of its leaf buffers at the west edge. The pins of that
net were the same as after detailed routing (5_2_route.odb), so the router
itself had moved its wires in the routed repair's search and repair.

A repair round (``flow/routed_round.tcl``) now reads the violation report
kept beside ``5_3_fillcell.odb``, counts an unclean route as something to
repair, and destroys the wires of the signal nets that it names along with
the nets that the repair changed, so that the round's detailed route routes
them afresh from their global routes (67c2657). The report parser stops on
a missing report, on a violation without sources and on a net that is not
in the block; each was tried once on a bad file against run t25's block::

    bad input bad1.rpt: net nosuch of bad1.rpt not in the block
    bad input bad2.rpt: unparsed violations in bad2.rpt
    bad input none.rpt: no detailed route report none.rpt

The ECO does the same after its own detailed route, at most twice
(750b90e).

The repair rounds
-----------------

Round 1 repaired the slew misses and routed the violating nets again::

    Routed fix start: setup -2.4 ps, TNS -2.4 ps (slow), hold 0.3 ps (fast), 25 max slew and 0 max capacitance violations
    Routed fix start: 48 router violations on 40 signal nets
    Routed fix: 7 cells added, 1 resized, 14 nets to route again
    Routed fix: wires of 38 nets with router violations destroyed
    Routed fix: detailed route took 53 min
    Routed fix end: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations

Its detailed route went from 574 violations after the first iteration to
45, 25, 2, 2 and 0 after the sixth. Round 2 found nothing::

    Routed fix start: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations
    Routed fix start: 0 router violations on 0 signal nets
    Routed fix: nothing to repair

Final views, ECO and sign-off
-----------------------------

The flow's last steps wrote revision A's final views at 22:56. The ECO
(``make eco``) then built revision B on that database::

    ECO start: setup 2.0 ps, TNS 0.0 ps (slow), hold 0.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_10_3_out of u_alloc.bitmap\[2\]\[102\]$_SDFF_PN1_, 1.7 um away, worst slack on the leaf 17.2 ps (1 leaves tried)
    ECO: detailed route took 51 min
    ECO: 0 router violations left
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 16 nets rerouted

Its detailed route went from 63 violations after the first iteration to 7,
7 and 0, so the new retry of violating nets did not run. The sign-off
command then ran on each revision, each alone, and the own checks after
it::

    SIGNOFF PASS iqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqm_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Revision B's ``equiv`` check decided every register this time (11,999 of
11,999 next states proved) and said of the pending row::

    note: nothing fails under the pending row iqm_eco:equiv in signoff 1.6d: remove the row if its fault is mended

so the row was removed (c5da187). ``make signoff`` ended with no failed step at
01:48, about 10 hours after run t25 started, of which 2 hours 9 minutes
were this run.

Figures of run t26 (sign-off's report; insertion, skew and the SLVT share
from the own checks):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, SS ``func``; SS ``shift``
     - +2.0 ps; +201.5 ps
     - +2.0 ps; +201.5 ps
   * - Hold, worst (FF)
     - +10.1 ps
     - +10.1 ps
   * - Insertion, skew (``make clock_check``, SS / FF)
     - 336.4 / 220.2 ps; 74.8 / 70.3 ps
     - 335.9 / 220.2 ps; 74.3 / 70.3 ps
   * - Port register skew; clock slew
     - 40.6 ps; 43.0 ps
     - 40.2 ps; 43.0 ps
   * - Router violations; DRC; LVS
     - 0; pass; pass
     - 0; pass; pass
   * - IR drop, worst rail; power
     - 1.77%; 237.0 mW
     - 1.77%; 237.0 mW
   * - Utilization; placed cells; SLVT share
     - 52.0%; 77,741; 11.4%
     - 52.0%; 77,744; 11.4%
   * - Coverage; mutants
     - 99.6% lines, 99.4% branches; 29 of 30, 20 of 20
     - 99.6% lines, 99.4% branches; 29 of 30, 20 of 20
   * - Throughput; grant latency
     - 510.3 Gb/s; 5 cycles
     - 510.3 Gb/s; 5 cycles
   * - ECO changes
     -
     - 9 instances

The surviving mutant is the same on both revisions::

    note: survivor 3 (all): rtl/iqm_regport.v:115: 'rewrite & ~access_valid' stuck at 0, in the logic of u_regport.rewrite

Own checks of both revisions passed: ``make reset_sim`` (three reset
orders), ``make scan_sim`` (16 chains, 11,998 and 11,999 flops),
``make regport_sweep`` (116,812 cases, no failure),
``make clock_check``::

    PASS clock_tree slow: 11948 registers and 28 macro clock pins, insertion 336.4 ps (limit 350, at u_slice1.capture_data[50]$_DFF_P_/CLK), skew 74.8 ps (limit 80, earliest u_slice2.rank2_data[8]$_DFF_P_/CLK)
    PASS clock_tree fast: 11948 registers and 28 macro clock pins, insertion 220.2 ps (limit 350, at u_credit.read_data[9]$_DFF_P_/CLK), skew 70.3 ps (limit 80, earliest u_credit.queue_state[486]$_SDFFE_PN0P_/CLK)

``make final_targets`` (utilization 52.0%, SLVT share 11.4%),
``make equiv_undecided`` (no undecided register on either revision) and
``make eco_frozen_check`` (24 macros, 2 supply nets with 189,466 shapes
and 2 power pins as in revision A).

Hand-off views
--------------

``make handoff_views`` wrote both revisions' views from these databases
(each corner's Liberty in a session of its own: the rising
clock-to-output of ``xb_valid`` at the smallest load is 393.4 ps in the
slow view, 289.4 ps in the typical and 230.4 ps in the fast), and
``make handoff_check`` timed each revision's hand-off netlist, SPEF and
functional SDC alone::

    PASS handoff_check iqm_func.sdc setup at SS: +2.048 ps against +2.048 ps (difference +0.000, tolerance 0.100)
    PASS handoff_check iqm_func.sdc hold at FF: +10.075 ps against +10.075 ps (difference -0.000, tolerance 0.100)
    PASS handoff_check iqm_eco_func.sdc setup at SS: +2.048 ps against +2.048 ps (difference +0.000, tolerance 0.100)
    PASS handoff_check iqm_eco_func.sdc hold at FF: +10.075 ps against +10.075 ps (difference -0.000, tolerance 0.100)

The layout picture of revision A (``make layout_picture``) is
``runs/layout_cells_t26.png``.

A side run of sign-off's timing and routing groups on revision A, started
while the ECO routed, was stopped when its routing check was killed for
memory (the ECO's router held 40 GB); its results were not used.

Not shown: that a ``make signoff`` at 750b90e from an empty build folder
gives the same databases. The stages up to the route stage ran at a457293,
whose scripts for them have the same content at 750b90e, apart from a new
procedure in ``flow/routed.tcl`` that the route stage does not call.

Release runs
------------

With the pending list empty, ``signoff run --release -j 12`` ran on each
revision alone, one after the other, in the run's clone at c5da187 (the same
databases, ``runs/signoff.csv`` as recorded by run t26). Revision A::

    SIGNOFF PASS iqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Revision B's run started at 02:30 UTC on 2026-12-28 and had passed its
``ir`` check at 02:55 when the machine was restarted, which ended it before
its verdict. The build folder was lost with that machine, so it was not run
again; revision B has no ``--release`` verdict on these databases.
