Run t19: both revisions from one make signoff in a fresh clone
================================================================

Run t19 was ``make signoff NUM_CORES=12`` in a fresh clone at 573aa4e with
an empty build folder, started at 22:42 UTC and finished at 02:34 UTC, in
one invocation. The scripts and sources of 573aa4e are those of 373a75a
(run t18, ended in detailed routing). The routed repair and the ECO route
the whole block again, as in run t16, and the ECO chooses the new flop's
clock leaf by slack. It is the first run in which one command rebuilt both
revisions from synthesis and ended ``SIGNOFF PASS`` on both.

Stages
------

Revision A repeated run t16 exactly: the same global route, the same
detailed routing passes (27,862, 4,093, 2,754, 93, 8, 7, 7 and 0
violations) and the same routed repair::

    Routed repair start: setup -5.3 ps, TNS -19.9 ps (slow), hold -5.7 ps (fast), 648 max slew and 0 max capacitance violations
    Routed repair: 116 cells added, 6 resized, 0 removed, 252 nets to route again
    Routed repair: detailed route took 56 min
    Routed repair end: setup 1.1 ps, TNS 0.0 ps (slow), hold 5.3 ps (fast), 0 max slew and 0 max capacitance violations

The router stopped twice with DRT-1231 on a pin of an untouched net
(``u_request.copy_stamp[2]``, ``u_request.g_slot[32].row_dest[5]``), and the
flow destroyed those nets' wires and routed again, as in run t16.

The ECO placed the new flop on a leaf with slack to spare, and ended with
setup met::

    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_8_2_out of u_alloc.bitmap\[0\]\[152\]$_SDFF_PN1_, 1.4 um away, worst slack on the leaf 16.8 ps (2 leaves tried)
    ECO: u_egress.xb_err$_SDFF_PN0_ in scan chain 5 after u_alloc.bitmap\[0\]\[152\]$_SDFF_PN1_
    ECO: detailed route took 33 min
    ECO end: setup 0.7 ps, TNS 0.0 ps (slow), hold 5.3 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 16 nets rerouted

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis to global routing
     - 28 min
   * - detailed routing
     - 40 min
   * - routed repair (with the whole-block route)
     - 61 min
   * - fill, GDS and final report
     - 7 min
   * - ECO to GDS and its report
     - 47 min
   * - sign-off ``iqm``, own checks
     - 20 min, 3 min
   * - sign-off ``iqm_eco``, own checks, frozen check
     - 22 min, 3 min

Sign-off
--------

::

    SIGNOFF PASS iqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iqm_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - ``iqm``
     - ``iqm_eco``
     - Run t16 and its ECO
   * - setup slack, ``func``, SS
     - +1.124 ps
     - +0.744 ps
     - +1.124 ps, +1.126 ps
   * - hold slack
     - +8.49 ps
     - +8.49 ps
     - +8.49 ps
   * - power
     - 236.481 mW
     - 236.483 mW
     - the same
   * - wire length
     - 901,792 um
     - 901,714 um
     - 901,792 um, 901,710 um
   * - ECO instance changes
     -
     - 9
     - 9

Both ``rtl`` checks passed with the note that 54 of 38,232 compare points
(capture registers of the check bits in ``u_slice0``) rest on 20,000 random
cycles and not on a proof. Both ``drc`` checks ran the deck on 156 of the
777 windows.

Own checks, the same on both revisions: ``make scan_sim`` passes (11,459
and 11,460 flops, the new flop in chain 5), ``make reset_sim`` passes,
``make final_targets`` passes (SLVT 13.3%, utilization 51.4%), ``make
eco_frozen_check`` passes (24 macros, 189,466 supply shapes), and ``make
clock_check`` fails at SS::

    FAIL clock_tree slow: 11409 registers and 28 macro clock pins, insertion 332.6 ps (limit 350, at u_slice1.capture_data[92]$_DFF_P_/CLK), skew 98.2 ps (limit 80, earliest u_check.u_bank0.u_ram/clk)
    PASS clock_tree fast: 11409 registers and 28 macro clock pins, insertion 213.8 ps (limit 350, at u_slice1.capture_data[92]$_DFF_P_/CLK), skew 70.3 ps (limit 80, earliest u_check.u_bank0.u_ram/clk)

So ``make signoff`` exits with an error, from the clock check alone, which
is the open row of ``signoff/pending``.

What it settles
---------------

The whole-block route of the routed repair and the ECO gives databases that
pass routing, DRC and LVS at sign-off, as in run t16, where run t17's held
route failed. The ECO's choice of leaf by slack removed run t17's setup
miss: revision B keeps +0.744 ps. The run took under four hours on this
machine, where run t16's steps had taken about eight.

Hand-off
--------

``make handoff NUM_CORES=12`` in the same clone wrote revision A's views,
and then started the ECO again, because revision B's views depended on the
phony ``eco`` target. It was stopped in the ECO's route, before it wrote a
database (it had rewritten only the ECO's patch files, scan chain list and
log, with the same leaf and chain choice). Revision B's views now come from
its database as it is (``make handoff_iqm_eco``), and the views of both
revisions were written from run t19's databases: GDS, abstract LEF,
Liberty and SPEF at SS, TT and FF, netlist and the SDC of both modes.

The layout pictures are ``runs/layout_t19.png`` and
``runs/layout_eco_t19.png``, from the flow's final reports.
