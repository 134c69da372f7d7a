Run t21: the clock trim on the routed, extracted block
=====================================================

Run t21 is ``make signoff`` in a fresh clone at 96251f5 with an empty build
folder, started at 10:49 UTC. It is the first run with the RTL that returns
the charged credits (review B1) and gives the cut priority (review R22),
with the M7 clock wire estimate at the tree stage and the clock trim in the
routed repair. It did not finish in one invocation. The same clone went on
twice from its routed database, at fd5ab1c and at 152594c, so it is not the
one-command rebuild that a release needs.

Stages up to routing
--------------------

Synthesis gave 70,502 cells (11,969 flops) against 68,967 in run t19. The
tree stage's report, now on the M7 estimate, put the registers at 238.5 to
349.4 ps at SS and 144.9 to 214.8 ps at FF, and the tree's repair added
3,388 hold buffers. Global routing ended with no overflow and +0.47 ps of
setup after its repair (286 hold buffers). Detailed routing took 44 min
(27,559, 4,118, 2,838, 84, 11, 4, 3, 3 and 0 violations).

The routed repair stopped in ``repair_design``::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_request.g_slot\[32\].u_gate.u_cell_clone_2/ENA' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_request.g_slot\[32\].u_gate.enable

The repair held every cell that drives a clock net, clock gates included,
and this run's enable net of a gate with clones needed a buffer. Gates are
no longer held (fd5ab1c). Every ICG is barred from use, so the repair
cannot resize one.

Routed repair and trim
----------------------

The routed repair at fd5ab1c started from the same routed database::

    Routed repair start: setup -9.3 ps, TNS -20.5 ps (slow), hold -3.5 ps (fast), 819 max slew and 0 max capacitance violations
    Clock trim start: SS insertion 339.5 ps, skew 110.0 ps; FF insertion 212.2 ps, skew 71.0 ps
    Clock trim after the latest groups: SS insertion 332.3 ps, skew 102.8 ps; FF insertion 210.5 ps, skew 69.3 ps
    Clock trim after the earliest groups: SS insertion 332.3 ps, skew 74.0 ps; FF insertion 210.5 ps, skew 60.6 ps
    Clock trim: 53 drivers changed
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Routed repair: changed nets estimated from placement (EST-0005)
    Routed repair: 564 cells added, 46 resized, 0 removed, 1160 nets to route again
    Routed repair: detailed route took 53 min
    Routed repair end: setup -7.8 ps, TNS -12.5 ps (slow), hold 8.0 ps (fast), 150 max slew and 0 max capacitance violations
    Clock trim after routing: SS insertion 332.2 ps, skew 73.8 ps; FF insertion 210.4 ps, skew 60.5 ps

The trim predicted the routed window to 0.2 ps at SS and 0.1 ps at FF.
Sixteen leaf buffers of the latest groups went to SLVT, ten leaf roots and
seven leaf buffers were slowed, fourteen macro clock buffers were resized
and six got a delay cell and a second buffer. No clock gate changed. ``make clock_check`` on this database passed at both corners::

    PASS clock_tree slow: 11919 registers and 28 macro clock pins, insertion 332.2 ps (limit 350, at u_slice0.capture_check[4]$_DFF_P_/CLK), skew 73.8 ps (limit 80, earliest u_slice2.u_bank3.u_ram/clk)
    PASS clock_tree fast: 11919 registers and 28 macro clock pins, insertion 210.4 ps (limit 350, at u_slice0.capture_check[4]$_DFF_P_/CLK), skew 60.5 ps (limit 80, earliest u_ingress.id2[1]$_DFF_P_/CLK)

The rest of the block missed. With the trim's new nets waiting in the
incremental global route, the estimate from global routes refused to run,
so the repair judged its changed nets on placement estimates. After their
route the block had 150 slew violations on the scan enable nets (up to 385
ps against 320) and -7.8 ps of setup, at the enable pins of the link slot
clock gates (``u_link.g_slot[2].u_gate.u_cell_clone_1/ENA``), whose
registers the trim had slowed. The run was stopped in revision B's
synthesis, since sign-off would fail on both.

Hold buffers by endpoint (``scripts/hold_buffers.py``):

.. list-table::
   :header-rows: 1

   * - Endpoint class
     - after the tree
     - after the routed repair
   * - logic input
     - 2,155
     - 2,835
   * - flop data input
     - 562
     - 562
   * - macro write data input
     - 477
     - 486
   * - flop scan input
     - 191
     - 293
   * - logic and macro input
     - 3
     - 3
   * - total (chains)
     - 3,388 (2,155)
     - 4,179 (2,377)

Second repair
-------------

A second repair on the routed, extracted block (``flow/routed_fix.tcl``,
152594c) now follows the routed repair wherever the block still misses
setup, hold, slew or capacitance. On run t21 it was run by itself on the
first routed repair's database, with the fill removed and placed again::

    Routed fix start: setup -7.8 ps, TNS -12.5 ps (slow), hold 8.0 ps (fast), 150 max slew and 0 max capacitance violations
    Routed fix: 7 cells added, 2 resized, 17 nets to route again
    Routed fix: detailed route took 23 min
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations

The repair buffered the seven scan enable nets and resized two cells on
the gate enable paths. Then ``make final`` wrote revision A's final views,
and the sign-off command and the own checks ran on them, by hand in the
order of ``make signoff`` but without revision B::

    SIGNOFF PASS iqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, revision A
     - run t19 (release 1.1)
     - run t21
   * - setup, ``func`` SS / ``shift`` SS
     - +1.124 ps / +204.8 ps
     - +0.4 ps / +178.2 ps
   * - hold, FF
     - +8.49 ps
     - +8.01 ps
   * - ``make clock_check`` SS, insertion / skew
     - 332.6 / 98.2 ps (fail)
     - 332.2 / 73.8 ps (pass)
   * - ``make clock_check`` FF, insertion / skew
     - 213.8 / 70.3 ps
     - 210.4 / 60.5 ps
   * - sign-off clock skew, latency (registers), slew at TT
     - 76.3 ps, 267.0 ps, 39.1 ps
     - 68.5 ps, 264.9 ps, 42.4 ps
   * - static IR drop, worst rail
     - 1.78%
     - 1.77%
   * - placed cells, flops, SLVT share
     - 74,624, 11,459, 13.3%
     - 76,992, 11,969, 10.7%
   * - utilization
     - 51.4%
     - 51.9%
   * - throughput, grant latency
     - 510.3 Gb/s, 5 cycles
     - 510.3 Gb/s, 5 cycles

The own checks (``make own_checks``) all passed: ``scan_sim`` through 16
chains and 11,969 flops, ``reset_sim`` for each reset, ``clock_check`` at
SS and FF, and ``final_targets`` (7 floorplan and scan checks, SLVT 10.7%).

Not run: revision B on this database (the ECO, its sign-off and its own
checks), ``signoff run --release`` and the hand-off views. The sign-off
figures of this run are quoted here and not recorded in
``runs/signoff.csv``, which stays that of release 1.1. The second repair
ran by itself on the first routed repair's result, while ``make signoff``
now runs it inside the routed repair, so a fresh ``make signoff`` at the
head has not been run.
