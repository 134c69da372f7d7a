Run t15: revision A from synthesis to GDS, with the routed repair
=================================================================

Run t15 built revision A from synthesis with ``make final NUM_CORES=12``.
Synthesis to placement ran at 857ebcc, the tree and global routing at
fe94755 (the balance pass removed, see ``clock_tree.rst``), and detailed
routing, the routed repair and the final steps at 7688e09. The flow files
that those commits change come after the stages that read them, so the run
is the flow of 7688e09. Sign-off ran at 4897ec8, which changes no flow
input. Times on 12 threads: synthesis 5 minutes, floorplan 3, placement 20,
tree and repair 10, global routing 16, detailed routing 1 hour 37 minutes
(peak 39.2 GB), the routed repair 59 minutes (peak 42.0 GB, 50 of them in
its detailed route), final report and GDS 10.

Routing
-------

Detailed routing fell to zero with no errors left at the stacked macros,
so the gap that a17c4dc leaves between them works::

    [INFO DRT-0199]   Number of violations = 27751.
    [INFO DRT-0199]   Number of violations = 4264.
    [INFO DRT-0199]   Number of violations = 2810.
    [INFO DRT-0199]   Number of violations = 102.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow. Sign-off's ``routing`` and ``drc`` checks
pass, so the routing row of ``signoff/pending`` (13 errors in run t10) was
removed.

Routed repair
-------------

The fill step's hook (``flow/hooks/pre_fillcell.tcl``) extracts the routed
block in a session of its own, reads the parasitics into both corners,
holds the clock tree, repairs slew, capacitance, setup and hold, legalizes
only the new and resized cells with every other cell locked, destroys the
wires of the changed nets and routes again::

    Routed repair start: setup -13.3 ps, TNS -38.6 ps (slow), hold -8.2 ps (fast), 605 max slew and 0 max capacitance violations
    Routed repair: 293 cells added, 3 resized, 0 removed, 600 nets to route again
    Routed repair: detailed route took 50 min
    Routed repair end: setup 3.2 ps, TNS 0.0 ps (slow), hold 2.9 ps (fast), 0 max slew and 0 max capacitance violations

The router went over the whole block again (1,694 violations after its
first pass, 0 after five), which is why the step takes as long as it does.

Verdict
-------

The full run at 4897ec8 ended ``SIGNOFF FAIL`` with 23 checks passing,
because four rows of run t10's pending list (routing, IR drop, clocks and
electrical) no longer failed. With those rows removed, a run of the six
checks concerned (``--only lock,routing,ir,clocks,electrical,slack``) gave::

    PASS  electrical   13 of 13 items passed, 351 s
    OPEN  slack        35 of 36 items passed, 353 s
    PASS  ir           2 of 2 items passed, 1045 s
    PASS  routing      5 of 5 items passed, 1350 s
    PASS  clocks       16 of 16 items passed, 1493 s

So setup at SS is the one open check of revision A's sign-off.

Setup
-----

Sign-off (``signoff run signoff/iqm.toml -j 12 --record``) reads::

    fail setup/func/SS: -0.016453 ns (at least 0), u_request.served_valid$_SDFF_PN0_/QN to u_link.u_bank0.u_ram/raddr_in[6]; 20 of 26210 endpoints miss, by 0.1772 ns in all

Every miss ends at a read address of a link macro (banks 0 and 2). The
path is the walker's next read: 0.88 ns of logic from the requester's
``served_valid`` through the descriptor choice to the address. The macro's
read clock arrives at 232 ps, and the launching register's at 298 ps, so
the path loses 66 ps to the tree. The macro hookup clocks each macro about
30 ps ahead of the registers that launch into it, to meet its 50 ps input
hold without hold buffers, and this macro's neighbours arrive later than
the launching register of this path. The flow's own timing after the
routed repair read +3.2 ps, so the sign-off figure is 20 ps worse on these
paths. The misses stay in ``signoff/pending``. The next step is a setup
margin of 20 ps in the routed repair for paths into the macros, or a
macro hookup that takes the walker's launching registers into its choice.

.. list-table::
   :header-rows: 1

   * - Figure
     - t10 (sign-off)
     - t12 (flow)
     - t15 (sign-off)
   * - setup at SS in ``func``
     - -40.4 ps, 102 endpoints, -1.465 ns
     - -13.6 ps, 16 endpoints, -96.6 ps
     - -16.5 ps, 20 endpoints, -0.177 ns
   * - hold, every mode and corner
     - met
     - -1.8 ps at FF
     - met
   * - slew, capacitance, at every corner
     - 416 pins over the slew limit at SS, 613 at FF
     - not judged
     - met
   * - clock slew and port skew
     - 502 register pins over 60 ps at TT; port registers 99 ps from the
       mean
     - port registers 55 ps from the mean
     - met
   * - static drop
     - 3.28% VDD, 3.21% VSS
     - not judged
     - 1.44% VDD, 1.78% VSS
   * - routing, DRC
     - 13 router errors
     - clean
     - clean

Electrical
----------

The 416 slew misses of run t10 were scan inputs and scan enables whose
extracted wires were longer than the flow's estimate. With the chains
ordered by clock arrival and the repair on the extracted block, sign-off's
``electrical`` check finds no slew or capacitance miss. The scan enable is
still buffered by ``repair_design`` rather than by a distribution of our
own, which was not needed to meet the limit and was not written.

IR drop
-------

The M8 and M9 straps are 2.0 um wide at a pitch of 8.64 um (ff5adc8), fed
at one bump per rail every 50 um on the straps of its rail. Sign-off's
``ir`` check::

    VDD.log:Worstcase IR drop: 1.01e-02 V
    VDD.log:Percentage drop  : 1.44 %
    VSS.log:Worstcase IR drop: 1.24e-02 V
    VSS.log:Percentage drop  : 1.78 %

The maps (``runs/ir_drop_vdd_t15.png``, ``runs/ir_drop_vss_t15.png``, made
by ``scripts/drop_map.py`` from sign-off's pin voltages, 1 um a pixel) show
the most drop along the check and link macros of the control column and in
the slice 1 and slice 2 channels, and the worst points at the macros'
supply pins. Both rails keep more than 1.2 points of margin to 3% and meet
the aim of 2.7%. The macro powers are the specification's figures, so the
drop is an estimate.

Clock tree
----------

``make clock_check`` on the extracted block::

    FAIL clock_tree slow: 11409 registers and 28 macro clock pins, insertion 336.3 ps (limit 350, at u_slice3.capture_data[79]$_DFF_P_/CLK), skew 107.1 ps (limit 80, earliest u_check.u_bank2.u_ram/clk)
    PASS clock_tree fast: 11409 registers and 28 macro clock pins, insertion 216.7 ps (limit 350, at u_request.next[8][1]$_DFFE_PP_/CLK), skew 77.0 ps (limit 80, earliest u_check.u_bank2.u_ram/clk)

Insertion is within its limit at both corners for the first time, and skew
at FF. The SS skew is the open item of ``clock_tree.rst``. The picture of
the tree over the floorplan is ``runs/clock_tree_t15.png`` (the flow's
final report).

Cells
-----

74,884 cells with 11,459 flops, 4,064 hold buffers and 6,924 repair
buffers, 10,761 um2, 51.4% utilization and 13.3% SLVT (``make
final_targets``). The breakdown by unit is in the specification's cell
budget.

Revision B trial
----------------

The ECO script ran on this database up to the end of its repair
(``ECO_STOP_BEFORE_ROUTE=1``)::

    cone_patch: 3 changed endpoints, 1 new and 0 removed registers
    cone_patch: 5 new gates, 1 new flops, 0 rare nets rebuilt
    Removed 3 unused instances and 3 unused nets.
    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_8_1_out of u_alloc.bitmap\[0\]\[156\]$_SDFF_PN1_
    ECO: u_egress.xb_err$_SDFF_PN0_ in scan chain 5 after u_alloc.bitmap\[0\]\[156\]$_SDFF_PN1_
    cone_patch: all 15271 endpoints match revision B
    ECO repaired: setup 3.2 ps, TNS 0.0 ps (slow), hold 2.9 ps (fast), 0 max slew and 0 max capacitance violations

``scripts/check_frozen.py`` passed on that database against revision A
(24 macros, both supply nets with 189,466 shapes, both power pins). The
first try stopped with EST-0104, because the parasitics were estimated
before the incremental route had started, which the script now does first.
The ECO's detailed route, fill and GDS did not run in this session, since
the route takes the whole block again (about 40 GB, an hour) and could not
share the machine with revision A's sign-off. So there is no revision B
database yet, and its sign-off, ``make clock_check``, ``make scan_sim`` and
``make final_targets`` have not run on one.

Hand-off views
--------------

The views of revision A were written from this run with the hand-off
target's script, one session a corner (``scripts/write_views.tcl``): the
abstract LEF and Liberty at SS, TT and FF, each session ending without
error. ``make handoff`` itself needs revision B's database too, so it was
not run as a whole.
