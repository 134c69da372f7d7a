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
``runs/clock_tree_t15.png``. The next step would balance each gate's leaf
buffers by load capacitance rather than by count, and give the gated groups
a matching buffer on the ungated side, which is a change to the tree script
itself and was not tried. The miss stays in ``signoff/pending`` under the
``clock_check`` key with the figures of the routed run t15.
