Runs t3 and t4: first placement of the full design
==================================================

Both runs placed the design at ``NUM_VC`` = 1 on the designed floorplan
(core 345.6 x 192.24 um) with 8 threads, ``make place`` on the working tree
of commit 610d990 before ``NUM_VC`` became the default.

Run t3 stopped in our placement gate after global placement::

    [WARNING PSM-0039] Unconnected instance _086670_/VDD at location (29.087um, 10.671um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The gate ran ``check_power_grid`` on a database whose standard cells are
not yet legalized, so every cell off its rail reads as unconnected. The
gate now passes ``-floorplanning``, which checks the grid and the macros,
and the connection of the rows is left to detailed placement. The rest of
the gate (``check_setup`` clean, 24 macros fixed, inside the core and apart)
passed, and the 16 scan chains were stitched (682 or 683 flops each, 74
``clk_reg`` flops alone in chain 15).

Run t4 took the same database through resizing and detailed placement. The
slow-corner figures below come from ``scripts/report_placed.tcl`` on
``3_place.odb`` with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow SDC
     - ``func`` SDC
   * - worst setup slack
     - -1825.5 ps
     - -18.0 ps
   * - total negative slack
     - -6,627,296 ps
     - -18.0 ps
   * - worst hold slack (fast corner not loaded)
     - 12.4 ps
     - 12.4 ps

With the flow SDC, every failing endpoint was a scan-enable pin of a flop
(``u_alloc.bitmap[1][243]$_SDFF_PN1_/SE``), because ``scan_en`` was timed
against the 1 ns core clock while it drives 10,306 flops and 136 clock
gates. It is held by case analysis in both sign-off modes and only switches
at the shift clock, so the flow SDC now gives it 5 ns. In ``func`` the one
failing path ends at ``u_egress.read_eop`` (-18.0 ps), followed by the link
macros' read addresses (+3.5 ps). That is within the 50 ps aimed at for the
trial.

Placed counts: 61,454 cells, 10,306 flops, 8,940 um2 of cell area, 16.8%
SLVT (``scripts/count_cells.py``), 8,807 taps. The floorplan check
(``scripts/check_floorplan.py``) passed 7 of 7, with utilization at 53.6%.
The picture is ``runs/placed_trial.png``: the control logic spreads from the
control channel into the channel of slice 1, and the channels of slices 2
and 3 are lightly used, which the outline at RTL freeze will take up.
