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
