Run t10: the first routed block and the first full sign-off run
===============================================================

Run t10 took run t8's placement (7926317, RTL 23fb9c3) from the clock tree
to GDS with the files of 73ca6ec: the builder's tree with the macro clocks
hung on it, the clock trunk rule narrowed to double spacing, and scan
inputs timed at the shift period in the flow constraints. It ran on 8
threads: tree and repair 12 minutes, global routing 19, detailed routing
2 hours 37 minutes at a peak of 39 GB, fill, final report and GDS 8.

Detailed routing
----------------

The router's count fell quickly and then stalled::

    iteration   0      1      2     3    4    5 to 11   12 to 63
    violations  30467  4952   3670  156  14   10        13 to 16

All that was left sat on M4 where two macros stand one on the other, for
example::

    violation type: Metal Spacing
        srcs: inst:u_slice1.u_bank0.u_ram net:u_slice1.bank1_data\[0\]
        bbox = (99.3700, 103.4400) - (99.3940, 103.4880) on Layer M4

The lowest data pin of each upper macro lies on its bottom edge, and the
macro below ends with M4 blockage on the same line, so no route to that pin
can keep M4 spacing. The floorplan now leaves the smallest step of the row
and track grid between stacked macros (a17c4dc): 0.24 um between data
macros, 1.2 and 1.92 um between check and link macros. The same ten spots
and three end-of-line errors beside them are the ``routing`` misses below.

Sign-off
--------

``signoff run signoff/iqm.toml -j 12 --record`` on the routed block took
27 minutes, most of it in the ``rtl`` check (24 minutes), and ended::

    SIGNOFF OPEN iqm (not signed off): 23 passed; open: routing, ir, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

A first run, before ``signoff/pending`` and the ``[[allow]]`` entries
existed, was stopped in ``rtl`` once every other result was in. Its only
difference was the ``structure`` failure in the table. The run wrote its
figures to ``runs/signoff.csv`` (``--record``), among them 238.5 mW of power
on the workload's activity and a worst hold slack of +4.1 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, goals
     - pass (gatesim: 24 runs on both netlists)
   * - size, equiv, rtl, crossings
     - pass
   * - structure
     - pass; in the first run it failed on 7 constant outputs and 5 unread
       inputs that the configuration leaves so (``NUM_VC`` = 1, register
       widths), which are now listed under ``[[allow]]`` with their reasons
   * - placement, macros, grid, parasitics, corners, power, sdc,
       constrained, exceptions, lvs, drc
     - pass
   * - slack
     - fail: setup in ``func`` at SS -40.4 ps, 102 of 26,108 endpoints,
       -1.465 ns in all, worst from ``u_ingress.accept_queue[2]`` to
       ``u_credit.queue_state[374]``; hold met in both modes at every corner
   * - electrical
     - fail: 416 pins over the 320 ps slew limit at SS (613 at FF), on
       scan inputs and scan enables, worst 450 ps
   * - clocks
     - fail: clock slew at TT up to 144 ps on 502 register pins (limit
       60 ps); port registers up to 99 ps from the mean arrival at SS
       (limit 50 ps), 18 of 1,141
   * - ir
     - fail: 3.28% on VDD and 3.21% on VSS, at the link macros of banks 0
       and 2
   * - routing
     - fail: 12 M4 spacing and 1 end-of-line error at the stacked macros

The flow's own final report gave the same setup figures (WNS -40.44 ps, TNS
-1,465 ps), so the extraction and the sign-off timing agree. The slew
misses appeared after routing: the flow repairs slew at global routing on
estimated wires, and the extracted wires of the scan enable and scan input
nets are longer. The tree builder's leaves drive up to 144 ps edges at TT.

Own checks on the same database: ``make clock_check`` measured insertion
536.2 ps and skew 210.8 ps at SS, 324.9 ps and 126.5 ps at FF, over 11,408
registers and 28 macro clock pins (fail); ``make scan_sim`` shifted all 16
chains of the final netlist (pass); ``scripts/check_floorplan.py`` and
``scripts/count_cells.py`` gave 52.3% utilization, pins on their sides and
10.9% SLVT (pass).

Next: run t12
-------------

Run t12 started from synthesis at a17c4dc with the macro gap and our own
tree (``IQM_CLOCK_TRUNK=1``, run t11) and reached GDS: detailed routing in
43 minutes on 12 threads (37.6 GB) with 0 violations after 8 iterations,
79,810 cells, 52.0% utilization, 11.3% SLVT. The flow's final report gave
setup -13.6 ps (TNS -96.6 ps). ``make clock_check`` measured 317.7 ps of
insertion and 125.4 ps of skew at SS, 198.4 ps and 84.4 ps at FF.

Its sign-off run (``--out build/signoff/t12``, without ``--record``) ended
``SIGNOFF FAIL``. The cause is a fault of ``flow/clock/trunk.tcl``: every
tree buffer had an output net of its own name, and 1,105 such names broke
the written Verilog (Yosys: "Cannot add cell ... because a signal with the
same name") and the parasitics of those nets, so gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics could not run on it, and
``make scan_sim`` could not build. The nets now end in ``_out`` (checked on
a tree trial: no name is both a cell and a net). What the run could judge:
routing and DRC and LVS pass, clock slew passes, port skew 55 ps (5 of
1,136), setup -13.6 ps on 16 endpoints, and one hold miss of -1.8 ps at FF
from ``arb_gnt_queue[2]``. Run t12 must be repeated with the fix before its
figures replace run t10's.

Setup and the slew misses also want a scripted repair stage on the routed
database, and the drop wants denser straps over the control column.
