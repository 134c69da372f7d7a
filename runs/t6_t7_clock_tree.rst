Runs t6 and t7: first clock trees
==================================

Run t6 took the placed design of fe06ea5 into clock tree synthesis with the
tree builder's own settings, our M5 wire estimate and the macro clock pins
hung on the tree afterwards. We stopped it in the post-tree hold repair,
which was not converging::

    [INFO RSZ-0094] Found 707 endpoints with setup violations.
        310* | ... |  -31.049 |   -20895.1 | ... | u_ingress.accept_valid$_SDFF_PN0_/D
    Iter | Removed | Inserted | ... |   WNS    |    TNS     | Worst
    9180 |       0 |    10626 | ... | -138.636 | -17622.145 | u_request.g_cursor[10].row_second[4]$_DFF_P_/SI

After 10,626 hold buffers the worst hold slack had not moved from -138.6 ps,
and it sat on scan inputs. The chains are stitched by location after
placement, so neighbours in a chain often sit on different clock leaves,
and a shift from an early leaf into a late one needs as much delay as the
skew between them. We now keep each chain's flops but order them after the
tree by falling clock arrival, leaf by leaf (flow/scan/order_chains.tcl). A
shift then always launches from a flop clocked no earlier than the one that
captures. On a trial tree of the same placement this took the scan inputs
with negative hold slack at the fast corner from 2,295 to 210, before the
constraints were read again with the built tree (most of the rest start at
a scan input port).

Run t7 is the set of tree-builder trials behind the settings of run t8,
each timed from the detailed placement with estimated parasitics and
clock arrivals taken over every ``clk_core`` register. The first four are
on the placement of the RTL as the session started (10,211 registers), the
others on fe06ea5 (11,382).

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - SS arrivals, min to max
     - FF arrivals, min to max
     - Delay buffers
   * - stock
     - leaves of 24 sinks within 40 um
     - 445 to 575 ps
     - 275 to 390 ps
     - 25
   * - v1
     - leaves of 40 within 60 um, BUFx16f root, level balancing
     - 439 to 583 ps
     - 281 to 414 ps
     -
   * - v3 to v5
     - delay buffer derate 0 or 0.01, level balancing, two clustering levels
     - identical to stock (same database)
     -
     - 25
   * - stock, fe06ea5
     - leaves of 24 within 40 um
     - 481 to 669 ps
     -
     - 25
   * - root buffer
     - BUFx16f at the ``clk_core`` pin
     - about 481 to 686 ps
     -
     - 62
   * - A
     - every clock gate's output a tree of its own (no latency balancing)
     - 377 to 633 ps (p5 to p95 431 to 575)
     - 232 to 445 ps
     - 0
   * - B
     - A with the root buffer
     - 390 to 647 ps
     - 241 to 454 ps
     - 0
   * - C
     - A with leaves of 16 within 20 um
     - 377 to 633 ps (p5 to p95 434 to 553)
     - 232 to 445 ps (269 to 374)
     - 0
   * - D
     - balanced, leaves of 16 within 20 um
     - 481 to 645 ps (p5 to p95 516 to 613)
     - 301 to 417 ps (311 to 390)
     -
   * - E
     - D, each gate cloned per group of at most 24 registers within 30 um (864 gates)
     - 492 to 717 ps
     - 310 to 505 ps
     - 175
   * - F
     - D, clones per group of at most 64 within 70 um (350 gates)
     - 428 to 673 ps
     - 281 to 480 ps
     - 104

The worst paths show where the time goes. The ``clk_core`` pin is driven
by the specification's BUFx2 and arrives 54 to 98 ps late with a 140 to
156 ps slew. The builder pads its faster branches with up to four delay
buffers (about 110 ps) to match branches behind the 112 clock gates, whose
own clock pins arrive over a 135 ps spread. Some leaves end on wires of
100 ps or more, where a gated register group runs the length of a slice
channel, and one register's clock pin saw a 139 ps slew. A root buffer at
the pin made the balancing add more delay buffers and was worse. Trees
without latency balancing (A to C) start 100 ps earlier but spread wider.

Cloning the gates so that every gated group is compact (E, F) made the
tree above the gates deeper and the balancing heavier, so it did not help
either, and the script was dropped. We took D for run t8: it has the narrowest spread at the fast corner,
where hold is judged, and port timing counts from the mean arrival. It
still misses both clock targets of the specification (350 ps insertion,
80 ps skew) by a wide margin. A tree of our own above the gates, with the
gated groups kept short, is the next step.
