Run t11: a register clock tree of our own
=========================================

The builder's tree of runs t6 to t10 put the registers 381 to 596 ps
behind the ``clk_core`` pin at SS, against 350 ps of insertion and 80 ps of
skew. Run t11 replaces it with a tree built stage by stage in
``flow/clock/trunk.tcl`` (switched on by ``IQM_CLOCK_TRUNK = 1``): a root
buffer above the pin, one buffer per spine, a side buffer for the channels
west of, at and east of the control channel, a branch for each run of up to
five taps in a channel, taps of up to 12 loads, the clock gate (or a leaf
root standing in for one in front of ungated registers), and a leaf buffer
for each group of up to 24 registers within 36 um. Every register is the
same number of stages from the pin. The builder is left only ``clk_reg``.

Trials
------

Each trial built the tree on run t8's placement and timed it with the
placement parasitics and our M5 clock wire estimate, before any repair.
Arrivals are over the 11,408 ``clk_core`` registers, in ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, and the cause read from the previous trial
     - SS min / mean / max
     - FF min / mean / max
   * - builder (t10)
     - the builder's tree after repair, as in run t8
     - 381 / 475 / 596
     - 232 / 287 / 346
   * - 1
     - own trunk, one tap per channel half, bands of 256 ungated
       registers, builder below the gates and leaf roots
     - 292 / 397 / 486
     - 188 / 261 / 355
   * - 2
     - taps of at most 8 loads and bands of 128: a single tap drove up to
       60 gates, and its far leaf roots arrived 100 ps after its near ones
     - 289 / 354 / 479
     - 184 / 224 / 325
   * - 4
     - our own leaf buffers in place of the builder's, which took 60 to
       95 ps below each gate
     - 263 / 358 / 547
     - 171 / 228 / 381
   * - 6
     - clones of every gate whose registers span more than 40 um: gates
       driving leaf buffers over 130 um were 100 ps slow
     - 274 / 335 / 493
     - 175 / 215 / 348
   * - 10
     - tree buffers fixed on the nearest free site before legalization (the
       legalizer had moved trunk buffers by up to 60 um), clones only for
       parts of at least 24 registers over 50 um, taps grouped by place,
       and a script error fixed that had put two of the three side
       branches at a stale height
     - 290 / 338 / 414
     - 177 / 217 / 273
   * - 13
     - a branch for each channel at its edge facing the trunk: the branch
       west of the trunk drove 12 taps over 60 um and took 90 to 110 ps;
       leaf groups of 24 within 36 um
     - 278 / 335 / 401
     - 179 / 215 / 260
   * - 14
     - the root drives the north spine directly and the south spine through
       a second buffer, in place of a buffer at the centre (56 ps)
     - 263 / 309 / 388
     - 155 / 198 / 258
   * - 15
     - branches of at most five taps: a control-channel branch drove 14
       taps over 60 um
     - 230 / 303 / 377
     - 139 / 193 / 261
   * - 17
     - a side buffer between each spine and its branches: the spine's net
       had 12 branches and took 97 ps to the far ones
     - 255 / 312 / 372
     - 155 / 196 / 252
   * - 18
     - trial 17 with the south spine's second buffer 30 um north of the
       spine, to match the north spine's wire
     - 282 / 331 / 395
     - 180 / 213 / 253

Trials 3, 5, 7, 9 and 11 repeated a step with the builder's leaves below
the gates and leaf roots. They were better while gates still drove long
nets (trial 7, 412 ps at SS against 493 for trial 6) and worse once the
groups were compact (trial 11, 432 ps against 414 for trial 10). Trial 8
tried BUFx24 trunk buffers, whose larger input loaded the stage before
them, and trial 16 side buffers without the branch limit (403 ps, against
388 for trial 14). Trial 19 put the south spine's second buffer 15 um north
of the spine (273 / 325 / 382 ps). We kept trial 17. The clean script run
afterwards as trial 20 gave the same arrivals to 0.1 ps.

With the flow's own repair after the tree (trial 18 taken through the post-tree
hook), setup was repaired to +0.1 ps on the placement estimate, and hold
repair added 8,632 buffers, against 11,558 behind the builder's tree. All 24
macros were clocked 5 to 29 ps ahead of their neighbouring registers at FF,
where the builder's tree left three behind.

The tree still misses both targets on the estimate: 372 ps of insertion at
SS and a 117 ps spread. The north-west channel half is the latest (its side
and branch buffers each drive 50 to 60 um of wire at 45 to 55 ps a stage),
and the south half of the control channel the earliest.

Through global routing
----------------------

Run t11 then took the tree through the flow's post-tree hook (macro
clocks, chain order, repair at both corners) and global routing on the
same placement as run t10, so the two differ only in the tree.

.. list-table::
   :header-rows: 1

   * - After global routing
     - t10, builder's tree
     - t11, own tree
   * - Cells
     - 84,196
     - 79,459
   * - Hold buffers, after the tree and at global routing
     - 11,558 and 549
     - 8,945 and 311
   * - Standard cell area
     - 11,686 um2
     - 11,467 um2
   * - Setup WNS and TNS at SS (flow estimate)
     - -12.5 ps, -26.9 ps
     - +0.1 ps, 0 ps
   * - Overflow, M4 usage
     - none, 20.2%
     - none, 19.7%

Detailed routing of run t11 waits for run t10's, since each takes about
35 GB.
