Clock tree: insertion and skew of the register tree
===================================================

The limits are 350 ps of insertion and 80 ps of skew over every register
and the 28 macro clock pins, at SS and at FF. The builder's tree of run t10
missed both by far (536 ps and 211 ps at SS after extraction). Our own tree
(``flow/clock/trunk.tcl``, run t11) gives every register the same number of
stages from the pin, and it became the default once run t12 had routed with
it. This record follows the tree through runs t12 to t15, all built from
synthesis.

Arrivals
--------

Register arrivals of ``clk_core`` in ps, from the flow's report after the
tree's repair (``4_clock_arrivals.rpt``, placement parasitics with the M5
clock wire estimate) unless the row says it is extracted.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - SS min / mean / max
     - FF min / mean / max
     - Hold buffers at the tree
   * - t10
     - builder, extracted (``make clock_check``)
     - skew 211, insertion 536
     - skew 127, insertion 325
     - 11,558
   * - t12
     - own tree, extracted (``make clock_check``)
     - skew 125, insertion 318
     - skew 84, insertion 198
     - 8,907
   * - t14, first tree
     - own tree, no balance
     - 259.6 / - / 370.3
     - not kept
     - 3,749
   * - t14
     - balanced before legalization
     - 272.4 / - / 406.3
     - 168.9 / - / 236.8
     - 4,411
   * - t15, first tree
     - balanced after legalization, before the macro hookup
     - 262.2 / - / 365.0
     - not reached
     - not reached
   * - t15
     - own tree, no balance (fe94755)
     - 268.2 / 314.8 / 379.8
     - 157.1 / 197.4 / 248.0
     - 3,736
   * - t15
     - extracted after routing (``make clock_check``)
     - skew 107.1, insertion 336.3
     - skew 77.0, insertion 216.7
     - 4,064 in the end

The figures of t14 come from that run's logs, which were lost with the
machine before this record was written. Only the lines quoted here were
kept.

Where the spread comes from
---------------------------

The balance pass of run t15 reported the arrivals (SS, before the macro
hookup) of each tap region and of each kind of leaf::

    Clock balance: channel 2 half 0      2777 registers, 262.2 / 274.9 / 338.4 / 341.7 ps (min, 5%, 95%, max)
    Clock balance: channel 2 half 1      4282 registers, 277.6 / 303.8 / 338.5 / 343.2 ps (min, 5%, 95%, max)
    Clock balance: channel 4 half 1       288 registers, 338.6 / 339.0 / 364.5 / 365.0 ps (min, 5%, 95%, max)
    Clock balance: gated leaves          6348 registers, 262.2 / 279.9 / 344.3 / 365.0 ps (min, 5%, 95%, max)
    Clock balance: ungated leaves        5037 registers, 299.5 / 314.8 / 337.9 / 342.7 ps (min, 5%, 95%, max)

Channel 2 is the control channel. The ungated registers lie within 43 ps of
each other, while the gated ones spread over 103 ps, so most of the skew is
below the clock gates. A gate drives between one and a few hundred
registers through its leaf buffers, and its delay follows that load, while
the leaf roots that stand in for gates on ungated branches all see a
similar load. The latest group is the east half of the slice 3 channel,
which is the farthest from the root. The control channel's early registers
are gated registers near the trunk.

Attempts
--------

1. Same number of stages to every register, with leaf groups of at most 24
   registers within 36 um and taps of at most 12 loads (t11, t12). The
   spread fell from 215 ps to about 117 ps before routing.
2. A balance pass that steps early taps, gates, leaf roots and leaf buffers
   down in drive strength, so that they add delay without adding a stage
   (t14, before legalization). The legalizer then moved the clock gates
   that a tap stepped down to BUFx2 was driving, and that tap lost about
   60 ps, so the spread grew to 134 ps.
3. The same pass after legalization, with taps kept at BUFx4f or stronger
   and gates at ICGx2 or stronger (t15). Thirty passes moved the earliest
   register from 265.4 ps to 262.2 ps and left the latest at 365.0 ps,
   because each group is judged by its latest register and the early
   registers share their groups with late ones. The timing update after it
   then stopped OpenROAD with signal 11 in ``report_clock_skew``. The pass
   was removed (fe94755), and run t15 was built without it.

None of them reached 80 ps at SS. After routing, run t15 meets the
insertion limit at both corners and the skew limit at FF, and sign-off's
``clocks`` check (clock slew, and port registers within 50 ps of the mean)
passes. The picture of the tree over the floorplan is
``runs/clock_tree_t15.png``. The miss stays in ``signoff/pending`` under the ``clock_check`` key, with
the figures of runs t16 and t19 (98.2 ps at SS after routing).

Fourth attempt: delay cells at the gates and leaf roots
-------------------------------------------------------

We split run t19's tree (573aa4e, after the repair of the clock tree stage,
placement parasitics, slow corner) by level, following each register up to
its leaf buffer, its gate or leaf root, and the tap above that:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ungated registers (5,037)
     - Gated registers (6,348)
   * - pin to tap output (at the gate or leaf root input)
     - 208.4 to 265.2 ps
     - 208.5 to 272.4 ps
   * - gate or leaf root
     - 18.0 to 41.4 ps
     - 22.4 to 59.5 ps
   * - leaf buffer and its net
     - 17.9 to 37.6 ps
     - 21.6 to 38.1 ps

The taps of the control channel arrive at 208 to 242 ps and those of the
outer channels at 234 to 272 ps, since the channels at the trunk get the
shortest wire, and a gate's delay grows with the number of leaf buffers it
drives (25 ps for one, 55 ps for eight). The registers below any one gate
or leaf root, on the other hand, lie within 2.7 ps of each other (median,
28 ps at most). So the spread can be taken out above each gate and leaf
root without moving any registers apart. The earlier balance pass resized
taps and gates, which share their registers between early and late groups.

``flow/clock/balance.tcl`` (40b2754) put a short chain of delay cells (HB1 to HB4,
BUFx2, BUFx4f) in front of the clock input of each of the 259 gates and
leaf roots, chosen pass by pass from the measured delays until the latest
register below it is within 3 ps of the latest register of the block, and
ran again after the macro hookup, whose buffers load the taps. The
timer's ``report_clock_skew`` stopped OpenROAD with signal 6 after these
edits (as with the third attempt), so that commit brought the arrivals up
to date with a full timing update instead.

Trial on run t19's placed database, to the clock tree stage and then to
global routing (``4_clock_arrivals.rpt`` and the flow's logs; registers
alone measured with the same parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run t19
     - With the delay cells
   * - all sinks at SS, min / mean / max
     - 259.6 / 314.6 / 370.3 ps
     - 291.2 / 359.9 / 372.1 ps
   * - registers alone at SS, min / max
     - 270.4 / 370.3 ps
     - 333.1 / 372.1 ps
   * - macro clock pins at SS, min / max
     - 259.6 / 335.7 ps
     - 291.2 / 322.4 ps
   * - skew at SS over every sink
     - 110.6 ps
     - 80.9 ps
   * - all sinks at FF, min / mean / max
     - 158.7 / 197.1 / 237.1 ps
     - 185.9 / 220.5 / 242.5 ps
   * - delay cells
     - 0
     - 257
   * - hold buffers after the tree
     - 3,749
     - 4,029
   * - setup after global routing's repair
     - +0.260 ps (98 endpoints repaired)
     - +0.293 ps (142 endpoints repaired)
   * - hold buffers at global routing, overflow
     - 242, 0
     - 195, 0

In run t19 the skew fell from 110.6 ps at the tree stage to 98.2 ps after
routing and extraction, so we hoped for about 72 ps. Run t20 (``make
signoff NUM_CORES=12`` in a fresh clone at 40b2754) repeated the trial's
tree stage and global route exactly, and detailed routing ended with 0
violations. ``scripts/clock_tree_check.tcl`` on its routed database with
the routed repair's extraction (``5_2_route.odb``, ``5_3_repair.spef``,
before that repair, which keeps the tree as it is) gave::

    FAIL clock_tree slow: 11409 registers and 28 macro clock pins, insertion 356.5 ps (limit 350, at u_request.g_slot[4].row_dest[2]$_DFF_P_/CLK), skew 94.7 ps (limit 80, earliest u_slice3.u_bank1.u_ram/clk)
    PASS clock_tree fast: 11409 registers and 28 macro clock pins, insertion 223.4 ps (limit 350, at u_link.walker_bank[0]$_DFF_P_/CLK), skew 53.7 ps (limit 80, earliest u_check.u_bank1.u_ram/clk)

The registers alone spread from 299.8 to 356.5 ps and the macro clock pins
from 261.8 to 297.9 ps. Routing made the long tree wires faster than the
placement estimate (M5 resistance for every clock wire) had them, while the
delay cells kept their delay. So the padded registers near the trunk
(``u_request``, ``u_link``) became the latest, and the macros, which hang
on taps and branches high in the tree, gained the most and ended 60 to 95
ps ahead of the latest register. The insertion delay at SS went over its
limit, and the routed repair began from setup -19.0 ps (TNS -95.6 ps)
against run t19's -5.3 ps. Run t20 was stopped in the routed repair, and
the delay cells were withdrawn, so the flow is that of release 1.1 again.

What we learnt is that the tree has to be balanced on the routed,
extracted block, where wire and cell delays have their real share, and
that the macro clock pins need the same treatment as the registers. A
next attempt would size the chains again in the routed repair, from the
extracted arrivals, give each macro clock buffer a chain of its own, and
reroute only the chain nets. The earliest sink is now the check macro of bank 1,
which is clocked about 70 ps ahead of the register mean at SS for its 30 ps
lead at FF. Choosing each macro's tree net on both corners' errors (81.0
ps) and adding the delay cells' nets to the choice (82.7 ps) did not help,
so the macro hookup is unchanged.

Fifth attempt: a trim on the extracted block
--------------------------------------------

First we compared the tree stage's estimate with extraction on run t19. We
timed t19's tree-stage database (``4_cts.odb``, placement parasitics) with
each clock wire estimate and its routed, extracted database
(``6_final.odb``, ``6_final.spef``), and took the difference of each tree
cell's output arrival at SS. The routed lengths come from the final DEF.
The spines run mostly on M6, the sides and branches on M4 to M6, and the
leaf nets on M2 and M3 (68% of all clock wire).

.. list-table::
   :header-rows: 1

   * - Output of
     - Cells
     - Output net, median routed length
     - M5 estimate less extracted
     - M7 estimate less extracted
   * - root and spines
     - 4
     - 220 um
     - +8.9 ps (+3.7 to +15.4)
     - +2.4 ps (-4.6 to +7.3)
   * - sides
     - 6
     - 88 um
     - +23.0 ps (+15.4 to +30.2)
     - +3.4 ps (-5.5 to +11.8)
   * - branches
     - 21
     - 85 um
     - +25.2 ps (+18.6 to +38.5)
     - +3.9 ps (-4.1 to +14.4)
   * - taps
     - 69
     - 14 um
     - +26.4 ps (+18.1 to +42.9)
     - +3.3 ps (-7.3 to +13.6)
   * - gates and leaf roots
     - 259
     - not read
     - +24.7 ps (+15.1 to +46.5)
     - +1.7 ps (-9.5 to +18.4)
   * - leaf buffers
     - 947
     - 26 um
     - +24.6 ps (+11.0 to +47.1)
     - +0.5 ps (-14.1 to +18.5)
   * - macro clock buffers
     - 24
     - 2 um
     - +31.2 ps (+15.2 to +46.1)
     - +1.4 ps (-4.6 to +10.4)

At the 11,437 sinks the M5 estimate was 10.6 to 47.6 ps late (mean +25.6
ps, none within 10 ps). Of the single-layer estimates, M6 gave a mean of
+13.7 ps (35% within 10 ps) and M7 +1.3 ps, from -14.6 to +19.3 ps, with
86% of the sinks within 10 ps. Separate horizontal and vertical values (M6
and M7) were no better (79%). The tree stage now estimates clock wires as
M7. The remaining spread of about 34 ps comes from the mix of layers and
lengths below each driver, which one wire model cannot follow, so the
balance itself has to be made after routing.

The trim (``flow/clock/trim.tcl``) runs at the start of the routed repair,
on the extracted parasitics of the routed block. It groups every register
and macro clock pin by the cell that drives its clock net, and changes only
those last drivers (leaf buffers and macro clock buffers), by size or
threshold voltage. Clock nets keep their pins, so the extracted parasitics
stay valid while it chooses, and a threshold swap keeps the wires too,
because the kit draws a cell alike in its three threshold voltages. It
first speeds up the groups within 4 ps of the latest arrival, then slows
each group whose earliest sink lies more than 74 ps below the latest, at
SS or FF, with the smallest change that reaches that floor, never past
the latest arrival and never over 70 ps of slew at SS. The repair that
follows sees the trimmed tree. After routing the window is reported, and a
second trim with a detailed route of its own runs if it still misses.

On run t19's routed block the trim predicted:

.. list-table::
   :header-rows: 1

   * - Run t19, extracted
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - as built
     - 332.6 ps
     - 98.2 ps
     - 213.9 ps
     - 70.3 ps
   * - after the latest groups (23 leaf buffers to SLVT)
     - 325.8 ps
     - 91.4 ps
     - 212.2 ps
     - 68.7 ps
   * - after the earliest groups (2 leaf buffers, 5 macro clock buffers)
     - 325.8 ps
     - 76.3 ps
     - 212.2 ps
     - 62.1 ps

The check macro of bank 0 stayed 2.3 ps below the floor, limited by slew.
So a macro clock buffer that sizing cannot bring to the floor now gets a
delay cell and a second buffer of its size, and clock gates and leaf roots
are sized before their leaf buffers (fd5ab1c).

Run t21 (``runs/t21.rst``) is the first with the trim, on the RTL that
carries the charged credits, which has 510 more flops. Its routed,
extracted block started wider than t19's, and the trim closed it, as
predicted within 0.2 ps:

.. list-table::
   :header-rows: 1

   * - Run t21, extracted
     - SS insertion
     - SS skew
     - FF insertion
     - FF skew
   * - after detailed routing
     - 339.5 ps
     - 110.0 ps
     - 212.2 ps
     - 71.0 ps
   * - trim, predicted
     - 332.3 ps
     - 74.0 ps
     - 210.5 ps
     - 60.6 ps
   * - after the routed repair's detailed route (``make clock_check``)
     - 332.2 ps
     - 73.8 ps
     - 210.4 ps
     - 60.5 ps

By cause, against run t19's tree: the tap outputs' spread by wire length
and the gate delay by load are taken out where they end, at the last
drivers, since the trim sees the sum at each group. The wire model that
missed the routed delay by 11 to 48 ps no longer decides, because the trim
runs on extraction, and the M7 estimate brings the tree stage within 10 ps
for 86% of the sinks. The macro clock pins, which hung 60 to 95 ps early
in run t20, are now inside the window (the earliest sink at SS is the
data macro ``u_slice2.u_bank3``, 73.8 ps below the latest). The macros are
not held 25 to 35 ps ahead of the registers that launch into them as review
R9 planned: the trim slows a macro only as far as the window needs, and
its inputs get hold buffers instead (486 in t21, against 542 in t15).
