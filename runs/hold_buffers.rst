Hold buffers
============

The plan budgeted about 3,000 hold buffers, most of them for shift mode.
Run t10 had 11,558 at the tree and 12,107 in the end, 5,824 of them on scan
inputs, because the tree builder's skew and the flow's 20 ps hold margin met
every shift step.

Causes and fixes
----------------

1. Skew between neighbours in a chain. The chains are now ordered by clock
   arrival after the tree (``flow/scan/order_chains.tcl``): each flop
   shifts into one that its clock reaches earlier, so a shift path gains the
   skew instead of losing it. Run t15's log::

       [INFO FLW-0916] Ordered the scan chains by falling clock arrival: 11454 flops moved, 17 idle buffers removed.

2. The flow's margin. On run t10, the flow's hold slack near the margin was
   at most 11 ps above sign-off's for 99% of register endpoints, and up to
   28 ps at the macro inputs. The flow margin went from 20 ps to 10 ps
   (b107fbb), and the macro clock pins got an 18 ps hold uncertainty in the
   flow constraints, so the macro inputs keep their larger margin. The
   repair of run t10 re-run at 10 ps gave 4,800 buffers in place of 11,550.
3. The tree. Our own register tree (t11 on) spreads the arrivals less, and
   the macro clock pins hang on taps chosen to clock each macro about 30 ps
   ahead of the registers that launch into it.

Count by endpoint class
-----------------------

``scripts/hold_buffers.py`` follows each chain of hold buffers to the pins
it ends on. Run t15 after global routing (``5_1_grt.odb``), with 3,736
buffers from the repair after the tree and 64 from global routing::

    3800 hold buffers in 2265 chains
    endpoint class                            chains  buffers
    logic input                                 1063     2287
    flop data input                              512      768
    macro wd input                               488      542
    flop scan input                              199      199
    logic input and macro wd input                 2        2
    flop scan input and logic input                1        2

"Logic input" is a chain that ends at a gate on the way to a register or a
macro pin, where the repair found it cheapest to delay. The cell kinds by
unit (``make unit_placement``) put 3,252 of the 3,800 in the four slices,
which hold the macro write data and the capture registers behind the
macros. The routed repair added 264 more, for 4,064 in the final database
(2,303 chains, 218 buffers on scan inputs). The count is now about the
plan's 3,000 plus a third, and 5% of the cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - On scan inputs
     - Cells in all
   * - t10
     - 12,107
     - 5,824
     - 84,196
   * - t12
     - 8,907 at the tree
     - not counted
     - 79,810
   * - t15, global routing
     - 3,800
     - 199
     -
   * - t15, final
     - 4,064
     - 218
     - 74,884
