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
