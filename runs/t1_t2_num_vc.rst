Runs t1 and t2: first synthesis and the choice of NUM_VC
========================================================

We synthesized the full RTL (flat, ``SYNTH_ARGS = -noabc``, empty adder
map, LVT, RVT and SLVT) once at each of two ``NUM_VC`` values, on the
working tree that became commit 13d5095, with ``make synth`` and
``VERILOG_TOP_PARAMS``. The counts are Yosys's ``synth_stat.txt``, with
buffers and ties included and the 24 macros left out.

.. list-table::
   :header-rows: 1

   * - Run
     - ``NUM_VC``
     - Cells
     - Flops
     - Buffers
     - SLVT
     - Chip area with macros
   * - t1
     - 2
     - 76,638
     - 12,634
     - 7,676
     - 21%
     - 35,976 um2
   * - t2
     - 1
     - 59,647
     - 10,215
     - 5,447
     - 19%
     - 33,735 um2

The plan expected about 45,000 synthesized cells at ``NUM_VC`` = 2. The
credit unit (about 13,000 cells on its own) and the requester with its
descriptor table (about 13,000) account for most of the excess. A VC costs
about 17,000 cells here, not 5,000. Placement adds the tree, the repair
buffers and the scan flops' growth, so ``NUM_VC`` = 1 is the setting
nearest 50,000 placed cells, and it is now the default in the RTL.
