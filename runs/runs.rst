Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area
     - Record
   * - t1
     - before 13d5095
     - synthesis, ``NUM_VC`` = 2
     -
     -
     -
     -
     -
     - about 9,600 um2
     - t1_t2_num_vc.rst
   * - t2
     - before 13d5095
     - synthesis, ``NUM_VC`` = 1
     -
     -
     -
     -
     -
     - about 7,360 um2
     - t1_t2_num_vc.rst
   * - t3
     - 610d990
     - global placement, stopped in the gate
     -
     -
     -
     -
     -
     -
     - t3_t4_placement.rst
   * - t4
     - 610d990
     - detailed placement
     - -18.0 ps (``func``, SS)
     - -18.0 ps
     - +12.4 ps (SS only)
     - not routed
     - not run
     - 8,940 um2
     - t3_t4_placement.rst
   * - t5
     - 1dfd562
     - detailed placement (``.ci/run``)
     - +4.9 ps (``func``, SS)
     - 0 ps
     - +12.3 ps (SS only)
     - not routed
     - not run
     - 8,950 um2
     - t5_ci.rst
   * - t6
     - fe06ea5
     - clock tree, stopped in hold repair
     - -31.0 ps (flow, placement estimate)
     - -20.9 ns
     - -138.6 ps after 10,626 buffers
     - not routed
     - not run
     -
     - t6_t7_clock_tree.rst
   * - t7
     - fe06ea5 and earlier
     - clock tree trials, no repair
     -
     -
     -
     -
     -
     -
     - t6_t7_clock_tree.rst
   * - t8
     - 7926317 (RTL 23fb9c3)
     - detailed routing, stopped after iteration 7
     - -16.6 ps (flow, global route estimate)
     - -159.5 ps
     - met with 20 ps margin (flow)
     - 0
     - router: 32,149 after iteration 0, 281 after iteration 7 (rect-only on M4 and M5)
     - 11,370 um2
     - t8_first_pass.rst
   * - t9
     - 97650b6
     - detailed placement (``.ci/run``, clean clone)
     -
     -
     -
     - not routed
     - not run
     -
     - t8_first_pass.rst
   * - t10
     - 73ca6ec (placement of t8)
     - GDS and full sign-off run
     - -40.4 ps (``func``, SS, sign-off)
     - -1.465 ns
     - met at every corner (sign-off)
     - 0
     - router: 13 at iteration 64 (macro abutments); deck: pass
     - 11,376 um2
     - t10_routed.rst
   * - t11
     - 1c55e6f (placement of t8)
     - own clock tree, global routing
     - +0.1 ps (flow, global route estimate)
     - 0 ps
     - met with 20 ps margin (flow)
     - 0
     - not routed
     - 11,467 um2
     - t11_clock_trunk.rst
   * - t12
     - a17c4dc with the own tree
     - GDS (from synthesis); sign-off spoilt by a net naming fault
     - -13.6 ps (flow final report)
     - -96.6 ps
     - -1.8 ps at FF, one endpoint (sign-off)
     - 0
     - router: 0 after iteration 7; deck: pass
     - 11,482 um2
     - t10_routed.rst
   * - t13
     - af5e38b (placement of t12)
     - own tree with the net-name fix, global routing
     - +0.27 ps (flow, global route estimate)
     - 0 ps
     - met (flow)
     - 0
     - stopped before detailed routing to free memory
     -
     - clock_tree.rst
   * - fp14
     - ff5adc8 (floorplan trial)
     - placement, slice channels 18 um and control channel 82 um
     - flow, placement estimate
     - -0.28 ns (against -1.49 ns with 26 and 50 um)
     -
     - not routed
     - not run
     -
     - placement_units.rst
   * - t14
     - ff5adc8 to CTS, 3196fcd after
     - global routing (detailed routing ended with the machine)
     - +0.74 ps (flow, global route estimate)
     - 0 ps
     - met (flow), 4,411 hold buffers at the tree and 263 at global routing
     - 0
     - not finished
     -
     - clock_tree.rst
   * - t15
     - 7688e09 from synthesis (857ebcc to placement, fe94755 for the tree)
     - GDS with the routed repair, full sign-off run
     - -16.5 ps (``func``, SS, sign-off); +3.2 ps in the flow
     - -0.177 ns
     - met at every corner (sign-off)
     - 0
     - router: 0 after iteration 5, and 0 after the repair's route; deck: pass
     - 10,761 um2
     - t15_routed.rst
   * - t15 ECO trial
     - 84e0357 on t15's routed database
     - revision B to the end of its repair, stopped before routing
     - +3.2 ps (flow)
     - 0 ps
     - +2.9 ps at FF (flow)
     - not routed
     - not run
     - 6 cells added, 3 removed
     - t15_routed.rst
   * - t15 ECO
     - 1c0fe57 on t15's routed database
     - revision B to GDS (``make eco NUM_CORES=8``)
     - -16.4 ps (sign-off, revision A's 20 endpoints)
     - -0.177 ns
     - +2.9 ps at FF (flow)
     - 0
     - router: 0 after four passes; antennas 0
     - 6 cells added, 3 removed, 12 signal and 3 clock nets rerouted
     - eco_routed.rst
   * - t16
     - 1c0fe57 from synthesis (sign-off at d95947d and f989c8b)
     - GDS with the routed repair, full sign-off run
     - +1.1 ps (``func``, SS, sign-off); +1.1 ps in the flow
     - 0 ps
     - met at every corner (sign-off)
     - 0
     - sign-off routing 0; the repair's route kept 564 markers; deck: pass
     - 10,725 um2
     - t16_routed.rst
   * - t16 ECO
     - f989c8b on t16's routed database (sign-off at a66f8e2)
     - revision B to GDS (``make eco NUM_CORES=12``), full sign-off run
     - +1.1 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.5 ps at FF (sign-off)
     - 0
     - sign-off routing 0; the route kept 24 markers; deck: pass
     - 10,726 um2; 6 cells added, 3 removed
     - eco_routed.rst
   * - t16 repair, held route
     - 45676dd, b72052c and 7915c8b, each on t16's ``5_2_route.odb``
     - routed repair and the flow's final report, no sign-off
     - +0.9 ps (flow, SS)
     - 0 ps
     - -11.3 ps at b72052c (three nets without wires); +4.1 ps after the
       repair and -1.6 ps in the final report at 7915c8b (flow, FF; run
       t16's final report read -0.5 ps)
     - 0
     - router: 2 shorts kept at 45676dd; 0 markers at b72052c and 7915c8b
     - 10,725 um2
     - held_route.rst
   * - t17
     - 7915c8b from synthesis, fresh clone (``make signoff``)
     - GDS with the routed repair by the held route, full sign-off run
     - +0.9 ps (``func``, SS, sign-off)
     - 0 ps
     - +9.8 ps (sign-off)
     - 0
     - sign-off routing 75 and deck 35 corner spacing and end-of-line
       faults; router 0 markers
     - 10,725 um2
     - t17.rst
   * - t17 ECO
     - 7915c8b on t17's routed database, in the same ``make signoff``
     - revision B to GDS, full sign-off run
     - -0.56 ps (``func``, SS, sign-off, one endpoint)
     - -0.56 ps
     - +9.8 ps (sign-off)
     - 0
     - sign-off routing 86 and deck 38 faults, 2 LVS shorts; router 0
       markers
     - 10,726 um2; 6 cells added, 3 removed
     - t17.rst
   * - t17 repair, checked held route
     - uncommitted trial on t17's ``5_2_route.odb``
     - routed repair, stopped in its third round
     -
     -
     -
     - 0
     - router's check after rounds 1 and 2: 78 and 98 new markers
     - 10,725 um2
     - t17.rst
   * - t18
     - 373a75a from synthesis, fresh clone (``make signoff``)
     - detailed routing, second pass; ended there, and its build folder
       was lost with the machine
     -
     -
     -
     - 0 (global route as t17)
     - router 27,862 after the first pass, as t17
     -
     -
   * - t19
     - 573aa4e from synthesis, fresh clone (``make signoff``), same
       scripts and sources as t18
     - GDS with the routed repair, full sign-off run, ``SIGNOFF PASS``
     - +1.1 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.5 ps (sign-off)
     - 0
     - sign-off routing 0; router 0 after the routed repair
     - 10,725 um2
     - t19.rst
   * - t19 ECO
     - 573aa4e on t19's routed database, in the same ``make signoff``
     - revision B to GDS, full sign-off run, ``SIGNOFF PASS``
     - +0.7 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.5 ps (sign-off)
     - 0
     - sign-off routing 0
     - 10,726 um2; 6 cells added, 3 removed
     - t19.rst
   * - t19 clock balance
     - trial on t19's ``3_place.odb`` with the delay cells, before they
       were committed in 40b2754
     - global routing
     - +0.29 ps (flow, after global routing's repair)
     - 0 ps
     - 195 hold buffers at global routing
     - 0
     -
     -
     - clock_tree.rst
   * - t20
     - 40b2754 from synthesis, fresh clone (``make signoff``), the clock
       delay cells
     - routed repair, stopped there
     - -19.0 ps (routed, extracted, before the repair)
     - -95.6 ps
     - -4.4 ps (same)
     - 0
     - router 0 after detailed routing
     -
     - clock_tree.rst
   * - t21
     - 96251f5 from synthesis, fresh clone (``make signoff``), RTL with
       the charged credits and the cut priority, M7 clock estimate, trim
     - routed repair, stopped there (RSZ-3006)
     - +0.47 ps (after global routing's repair)
     - 0 ps
     - 286 hold buffers at global routing
     - 0
     - router 0 after detailed routing
     - 35,098 um2 synthesized
     - t21.rst
   * - t21 repair
     - fd5ab1c on t21's routed database, same clone
     - routed repair with the trim, fill, GDS; stopped in revision B's
       synthesis
     - -7.8 ps (routed, extracted)
     - -12.5 ps
     - +8.0 ps
     - 0
     - router 0; 150 slew violations
     - 37,782 um2 placed
     - t21.rst
   * - t21 fix
     - 152594c, the second repair by itself on t21's routed repair
     - GDS of revision A, full sign-off run of revision A, ``SIGNOFF PASS``
     - +0.4 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.0 ps (sign-off)
     - 0
     - sign-off routing 0
     - 11,100 um2
     - t21.rst
   * - t22
     - 8b41532 from synthesis, fresh clone (``make signoff``), one round
       of the second repair
     - GDS of both revisions, full sign-off run of revision A, ``SIGNOFF
       FAIL`` on slew (73 scan enable pins at SS, 107 at FF)
     - +0.4 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.0 ps (sign-off)
     - 0
     - sign-off routing 0
     - 11,100 um2
     - t22.rst
   * - t22 round 2
     - 94c4309, round 2 of the second repair by itself on t22's block
     - GDS of revision A, GDS of both revisions; revision A ``SIGNOFF PASS``, revision B ``SIGNOFF FAIL`` (``equiv``, ``record``)
     - +0.4 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.0 ps (sign-off)
     - 0
     - sign-off routing 0
     - 11,102 um2
     - t22.rst
   * - t23
     - 0121601 from synthesis, fresh clone (``make signoff``), three rounds
       of the second repair without an estimate; stopped after revision A's
       final views, ECO and revision B's sign-off run after the fix test
     - GDS of both revisions; revision A ``electrical`` fails (59 scan
       enable pins at SS, 83 at FF), ``slack`` passes
     - +0.4 ps (``func``, SS, sign-off)
     - 0 ps
     - +8.0 ps (sign-off)
     - 0
     - router report 79 after each round, as in run t22; sign-off routing 0 on both revisions
     - 37,788 um2 placed
     - t23.rst
   * - t23 fix test
     - 96b14c6, one more round with the estimate on t23's final block, by
       itself
     - routed repair round only
     - +0.4 ps (routed, extracted)
     - 0 ps
     - +8.0 ps
     - 0
     - router report 0; 0 slew misses
     -
     - t23.rst
   * - t24
     - 327fa8c from synthesis, fresh clone (``make signoff``)
     - routed repair and clock trim; stopped in the first repair round
       inside the route stage (RSZ-0074), no final views
     - -7.8 ps (routed repair end, flow)
     - -12.5 ps
     - +8.0 ps (flow)
     - 0
     - router report 0 after the routed repair
     -
     - t24.rst
   * - t24 round test
     - d6e15a9, ``make final`` on a copy of run t23's block: rounds in
       sessions of their own
     - two rounds (3 buffers, then nothing to repair) and final views
     - +0.4 ps (routed, extracted)
     - 0 ps
     - +8.0 ps
     - 0
     - router report 0; 0 slew misses
     -
     - t24.rst
   * - t25
     - a457293 (RTL of a49330b) from synthesis, fresh clone (``make
       signoff``); stopped with the session in the first repair round
     - routed and repaired (route stage written), no final views
     - -2.4 ps (routed repair end, extracted)
     - -2.4 ps
     - +0.3 ps
     - 0
     - router report 48 after the routed repair (west edge, ``clk_reg``
       root and ``VSS``); 25 slew misses
     - 37,066 um2 placed
     - t25.rst
   * - t26
     - 67c2657 and 750b90e (RTL of a49330b), run t25's build folder
       continued from the repair rounds (``make signoff``)
     - both revisions to GDS, ``SIGNOFF PASS`` on both, own checks and
       hand-off views
     - +2.0 ps (sign-off, both revisions)
     - 0
     - +10.1 ps (sign-off, FF)
     - 0
     - 0 router violations after round 1 (48 before it); DRC and LVS pass
     - 77,741 placed cells, 52.0%
     - t26.rst
   * - t27
     - eb178b5 (flow of 750b90e, RTL of a49330b), empty build folder
       (``make signoff``)
     - both revisions to GDS, ``SIGNOFF PASS`` on revision A (as run
       t26) and its own checks; stopped in revision B's sign-off
     - +2.0 ps (extracted, revision A and B)
     - 0
     - +0.3 ps (extracted, FF)
     - 0
     - 0 router violations after round 1 and after the ECO
     - not read
     - t27.rst
   * - t28
     - 8430ac2, run t27's build folder
     - ``signoff run --release`` on both revisions (``SIGNOFF PASS``),
       revision B's own checks, hand-off views of both
     - +2.0 ps (extracted, revision A and B)
     - 0
     - +10.1 ps (extracted, FF)
     - 0
     - 0 router violations; DRC and LVS pass
     - 11,170 um2
     - t28.rst
