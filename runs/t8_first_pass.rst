Run t8: first pass through the whole flow
=========================================

Run t8 is ``make final`` on commit 7926317 (RTL of 23fb9c3) with 8
threads, from synthesis on an empty build folder. It is the first run with
the macro clock hookup, the post-tree chain order and repair at both
corners.

Placement
---------

::

    [INFO FLW-0915] Stitched 11458 flops into 16 chains (lengths 759 ... 758 ... 74)
    Placement gate: 24 macros legal, check_setup clean
    Design area 36782 um^2 51% utilization.

Clock tree and repair
---------------------

The tree is the builder's, balanced, with leaves of 16 sinks within 20 um
(trial D of run t7). The post-tree hook hung the 28 macro clock pins,
ordered the chains and repaired both corners::

    [INFO FLW-0916] Ordered the scan chains by falling clock arrival: 11440 flops moved, 21 idle buffers removed.
    [INFO RSZ-0094] Found 1662 endpoints with setup violations.
        final | ... |    0.026 |   -20520.0 |        0.0 |      0 | u_credit.queue_state\[329\]$_SDFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 11558 hold buffers.

``4_clock_arrivals.rpt`` after repair (estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Spread
   * - SS
     - 380.9 to 595.8 ps, mean 474.8 ps
     - 214.9 ps
   * - FF
     - 231.9 to 345.8 ps, mean 286.9 ps
     - 113.9 ps

At FF, 21 of the 24 macros arrive 1 to 22 ps ahead of the registers
around them and three arrive 1, 12 and 39 ps after them, against the plan's
lead of 25 to 35 ps. The hookup picks among the ungated tree nets within
80 um of each macro, and their arrivals are too coarse for a 10 ps window.

Of the 8,483 chains of hold buffers, 5,824 end on scan inputs, 1,011 on
macro inputs, 976 on data inputs and the rest on gate inputs. Before the
chain order, run t6 needed more than 10,600 on the way to a -138.6 ps worst
slack. With the order, the shift steps that still need a buffer are those
between flops clocked within a few picoseconds of each other, where a
direct SDFH-to-SDFH step gives less than the flow's 20 ps hold margin.

The worst setup slack the flow reported after the tree stayed at -45 ps on
scan inputs (``u_regport.read_data[16]/SI``). The flow's constraints leave
``scan_en`` free, so shift steps are timed at the 1 GHz functional clock;
sign-off times them at 100 MHz in ``shift`` and not at all in ``func``. The
repair spent many passes on them.

Global routing
--------------

::

    M2   27.15%   M3   38.09%   M4   20.24%   M5   17.35%   M6   14.21%   M7   0.57%
    Total          8142436       1682152           20.66%             0 /  0 /  0
    wns max -16.62
    tns max -159.51

No layer overflowed. After the global-route repair the flow's setup
estimate was -16.6 ps (TNS -159.5 ps), and hold was met with its margin.
``scripts/check_floorplan.py`` passed 6 of 6 on the database (utilization
52.3%), ``scripts/count_cells.py`` counted 84,144 cells, 11,370 um2 and
10.9% SLVT, and the early sign-off run on it passed lock, placement,
exceptions, constrained and sdc. The scan shift simulation passed on the
netlist written after the tree, with the chains in their new order.

Detailed routing
----------------

The router's violation counts fell from 32,149 after iteration 0 to 5,760,
4,525, 590, 355, 327, 293 and 281, using about 35 GB. Iterations 0 to 2
took 20 to 40 minutes each on 8 threads, the later ones about 5. We stopped
it after iteration 7, because what was left did not move::

    Viol/Layer          M4     M5     M6     M7
    Metal Spacing       17      2      0      1
    Rect Only           51    207      3      0

From iteration 3 on, almost every violation was a rect-only one on M4 and
M5, which are the layers of the clock tree's trunk rule. That rule doubled
both the width and the spacing of the root and trunk nets, and the wide
wires' joins and via landings on those layers are not rectangles. The rule
now keeps the double spacing and the default width. The next run starts
from the tree again with that rule and with the shift period on scan inputs.

What was not run
----------------

Detailed routing did not finish, so the GDS, fill, the final report, the
full sign-off run, the drop run, the hand-off views and the clock check on
extracted parasitics were not run.

Run t9: CI on a clean clone
---------------------------

``.ci/run`` on a fresh clone of 97650b6 with an empty HOME took about 20
minutes and passed all six steps: lock, design, bench, coverage and
mutants (213 s), the reset simulation, placement, the unmatched-constraint
scan, the early sign-off run (lock, placement, exceptions, constrained,
sdc) and the floorplan and scan targets (7 of 7, utilization 50.5% placed).

