Revision B: the ECO to GDS
==========================

``make eco`` applies the patches in ``eco/`` to a copy of the sources,
synthesizes the patched RTL with revision A's settings, and runs
``flow/eco/eco.tcl`` on revision A's routed database, followed by the
flow's final report and GDS steps on the ``eco`` variant. It ran to GDS
twice: once on run t15's database, to try the route, fill and GDS steps
that the earlier trial had left out, and once on run t16's, which is the
revision B that ships.

On run t15
----------

``make eco NUM_CORES=8`` at 1c0fe57, on run t15's routed database. The
script's own lines::

    cone_patch: 3 changed endpoints, 1 new and 0 removed registers
    cone_patch: 5 new gates, 1 new flops, 0 rare nets rebuilt
    Removed 3 unused instances and 3 unused nets.
    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_8_1_out of u_alloc.bitmap\[0\]\[156\]$_SDFF_PN1_
    ECO: u_egress.xb_err$_SDFF_PN0_ in scan chain 5 after u_alloc.bitmap\[0\]\[156\]$_SDFF_PN1_
    cone_patch: all 15271 endpoints match revision B
    ECO: 15 nets and 104 cells open to repair
    ECO start: setup -16.5 ps, TNS -177.2 ps (slow), hold 2.9 ps (fast), 0 max slew and 0 max capacitance violations
    ECO: detailed route took 72 min
    ECO end: setup -16.4 ps, TNS -177.1 ps (slow), hold 2.9 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 16 nets rerouted

The router ended with no violation after four passes (109, 8, 6, 0) and no
antenna violation, and peaked at 41.1 GB on 8 threads. Although it had 16
nets to route, its first pass went over the whole block (37 minutes), as
in the routed repair. The setup misses are revision A's, since the ECO
opens only the nets that the patch made or changed to repair, and none of
those paths touches them.

What the router touched, from ``scripts/route_changes.py`` on the two
final databases::

    route_changes: 78037 nets before, 78040 after
    route_changes: 6 nets added, 3 removed; 5 nets without wire before, 5 after
    route_changes: 3 clock nets rerouted
    route_changes: 12 signal nets rerouted
    route_changes: wire length of rerouted nets changed by 0.5 um
    route_changes: clock net rerouted clknet_0_clk_reg
    route_changes: clock net rerouted clock_gated_leaf_842_out
    route_changes: clock net rerouted clock_leaf_2_1_8_1_out

The new flop's leaf was routed again, as it should be, and the router also
moved the wiring of two clock nets next to the patch. The clock tree's
cells and connections are judged by sign-off's ``[frozen]`` items, which
were not run on this database.

Own checks on that database: ``make eco_frozen_check`` passed (24 macros,
both supply nets with 189,466 shapes, both power pins as in revision A),
``make scan_sim`` passed through the new flop (11,460 flops, chain 5 now
760 long, 1,776 cycles), ``make reset_sim`` on the patched RTL passed, and
``make final_targets`` passed (74,887 cells, 11,460 flops, 13.3% SLVT).
Sign-off of that database (``signoff run signoff/iqm_eco.toml -j 6
--record`` at d95947d, after run t16 had finished routing) passed the 25
checks that had finished when this record was written: lock, placement,
size, structure, design, grid, crossings, frozen (6 of 6, with the one
clock tree change that ``except`` allows, and 6 cells added and 3 removed
against the goal of 300), bench, parasitics, electrical, corners, lvs,
coverage, power, exceptions, constrained, clocks, sdc, macros, routing,
gatesim, ir, mutants and drc. Slack is open with revision A's misses::

    fail setup/func/SS: -0.016448 ns (at least 0), _122096_/QN to u_link.u_bank0.u_ram/raddr_in[0]; 20 of 26212 endpoints miss, by 0.1771 ns in all

The same 20 endpoints miss in revision A of run t15, by 0.1772 ns in all,
so the patch added no failing path. The ``rtl`` check was still running,
so the run's verdict is not in this record. That revision B was not
handed off, since it carries run t15's misses.

On run t16
----------

``make eco NUM_CORES=12`` at f989c8b, on run t16's routed database (the
``eco`` variant beside it in the same build folder). The patch and the
placement of the new flop came out as on run t15, with a neighbouring
bitmap flop as the leaf and chain reference::

    cone_patch: 3 changed endpoints, 1 new and 0 removed registers
    cone_patch: 5 new gates, 1 new flops, 0 rare nets rebuilt
    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_8_1_out of u_alloc.bitmap\[0\]\[158\]$_SDFF_PN1_
    ECO: u_egress.xb_err$_SDFF_PN0_ in scan chain 5 after u_alloc.bitmap\[0\]\[158\]$_SDFF_PN1_
    cone_patch: all 15271 endpoints match revision B
    ECO: 15 nets and 92 cells open to repair
    ECO start: setup 1.1 ps, TNS 0.0 ps (slow), hold 5.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO: wire of net17493 destroyed for pin u_request.copy_stamp\[2\]$_DFF_P_/SE
    ECO: detailed route took 69 min
    ECO end: setup 1.1 ps, TNS 0.0 ps (slow), hold 5.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 16 nets rerouted

The repair had nothing to mend, since revision A meets every target but
skew and the patch's paths have slack. The router stopped once with
DRT-1231, on the same scan enable pin that had stopped the routed repair
of run t16, and went on after that net's wire was destroyed. The pin lies
at least 64 um from every cell that the ECO added, so a changed neighbour
does not explain this stop. It recurs on a net that an earlier
incremental route had routed. The route then fell to 24 markers in four
passes (156, 73, 58, 24) and reported 24 in every later pass, as the
routed repair's route did with its 564. Peak memory was 42.9 GB on 12
threads. The 24 markers are 16 shorts, 6 end-of-line keep-outs, one
end-of-line spacing and one metal spacing, most of them beside the patch
(new nets, the new flop and its clock leaf).

What the router touched (``scripts/route_changes.py``)::

    route_changes: 77777 nets before, 77780 after
    route_changes: 6 nets added, 3 removed; 5 nets without wire before, 5 after
    route_changes: 3 clock nets rerouted
    route_changes: 16 signal nets rerouted
    route_changes: wire length of rerouted nets changed by 0.3 um
    route_changes: clock net rerouted clk_reg
    route_changes: clock net rerouted clknet_0_clk_reg
    route_changes: clock net rerouted clock_leaf_2_1_8_1_out

Besides the new flop's leaf, the router moved wiring of the register
clock's root net and first tree net on the west side, where the routed
repair's stored markers lie, far from the patch.

Sign-off of this revision B was started three times beside revision A's
second full run before it ran alone. The first run was stopped after its
slack check failed only on the stale pending row of run t15's revision B,
which was then removed (a66f8e2). The second was ended by the kernel's
out-of-memory killer (the sign-off process held 15.8 GB, beside revision A's
run and a script of ours that had a database loaded). The third (``-j 6``)
was stopped after its ``rtl`` check had spent 100 minutes on reads of the
optimised netlist, as revision A's did before it failed. Run alone (``signoff run
signoff/iqm_eco.toml -j 12 --record`` at a66f8e2, 43 minutes), it passed::

    PASS  frozen       6 of 6 items passed, 458 s
        note: clock_tree: frozen.except allows 1 changes
    PASS  slack        36 of 36 items passed, 380 s
    PASS  routing      5 of 5 items passed, 1431 s
    PASS  rtl          7 of 7 items passed, 2544 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS iqm_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The ``lock`` check had nothing to compare in that checkout, and passed
when run on its own (``--only lock``) in the project's checkout. The 24
markers of the ECO's route are not violations of the final wiring, since
the routing check (the router's checker run afresh, and a trace of every
net) and LVS pass. Setup at SS in ``func`` is +1.126 ps at
u_egress.current_dest[2], revision A's endpoint, and hold is +8.5 ps at FF.
The goal on instance changes reads 9 (6 added, 3 removed) against 300.

Own checks on this database (``make own_checks`` with the ``eco``
results, the patched RTL and its own simulation folder, and ``make
eco_frozen_check``): ``make scan_sim`` passed through the new flop (11,460
flops, chain 5 now 760 long, 1,776 cycles), ``make reset_sim`` passed on
the patched RTL, ``make final_targets`` passed (74,627 cells, 10,726 um2,
13.3% SLVT), ``make eco_frozen_check`` passed (24 macros, both supply nets
with 189,466 shapes, both power pins as in revision A), and ``make
clock_check`` failed at SS with revision A's figures (insertion 332.6 ps,
skew 98.2 ps), since the tree is frozen.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, run t16
     - Revision B, ECO on run t16
   * - setup at SS, ``func`` (sign-off)
     - +1.124 ps
     - +1.126 ps
   * - hold at FF (sign-off)
     - +8.5 ps
     - +8.5 ps
   * - cells, flops
     - 74,624, 11,459
     - 74,627, 11,460
   * - cell area
     - 10,725 um2
     - 10,726 um2
   * - power (sign-off estimate)
     - 236.5 mW
     - 236.5 mW
   * - clock skew at SS, FF
     - 98.2 ps, 70.3 ps
     - 98.2 ps, 70.3 ps

The hand-off views of both revisions (``make handoff_iqm`` and ``make
handoff_iqm_eco``) were built from these two databases. Each corner's
Liberty view was written in its own session, and the clock-to-output of
``xb_valid`` reads 515 ps at SS, 380 ps at TT and 303 ps at FF in revision
A's views.
