Bowfell-IQM verification
========================

The top-level testbench ``tb/iqm_tb.sv`` checks ``iqm`` at its ports against
the interface specification. It was written from that document alone, by a
different author than the RTL, and it reads only the port list of the design.
It instantiates ``iqm`` as ``dut`` with its default parameters, reads
``NUM_VC`` from the ``ID`` register at the start of every run, and numbers the
queues from it.

The bench surrounds the block with models of its neighbours:

* a link partner that sends TLPs only within the credits it has seen on
  UpdateFC, and keeps its consumed credits of each queue from the core reset
  on, also across a port's disable and enable,
* an arbiter that grants requests immediately, after a random delay, or not at
  all for a chosen class or port, and returns request credits at the grant or
  independently of it,
* a crossbar monitor that takes every cell to the scoreboard.

Clocks and resets
-----------------

``clk_core`` runs at the period given by ``+period_ns`` (1.0 ns by default)
and ``clk_reg`` at 10.013 ns, so the phase between them moves through every
value during a run. The start phase of ``clk_reg`` depends on the seed. Both
resets are held for at least four cycles of their own clock, and the bench
counts two rising edges after the pin rises before it takes the reset as
ended. Drives from the test sequence land 0.1 ns after a clock edge, and the
monitors sample on the edge.

What is checked
---------------

The scoreboard predicts every TLP that the partner sends. A TLP that is
stored must be requested with its destination and cell count, granted, and
sent with every cell equal to what was received, ``xb_sop`` and ``xb_eop`` on
its first and last cells, ``xb_dest`` on every cell, and ``xb_err`` and
``xb_nullify`` as the injected errors and malformed lengths require. A TLP
that is dropped must never appear. Within a queue, requests and cells follow
arrival order.

The ordering rule is checked at each request. A non-posted or completion TLP
must not be requested while an older posted TLP of its port and VC is stored
and not yet granted, unless it is a completion with RO set, or it has IDO set
and no such posted TLP has its ID. The bench allows 16 cycles around the
``in_eop`` of the held TLP for the block to see the grants.

For each queue the bench keeps the cumulative credits it has seen on UpdateFC.
An update must never move backwards, never exceed the reservation plus the
credits of the TLPs stored, and never leave a queue holding and advertising
more than 127 header or 2047 data credits. The first update after every
enable of a port must carry the credits that the queue's TLPs have consumed
since the core reset plus the new reservation, modulo 256 and 4096, so the
partner's own counters find exactly the reservation available. After a core
reset the consumed credits start again from zero. A dropped TLP takes no
credits from the partner.

The bench allows 16 cycles from the last cell of a TLP on the crossbar to its
cells being freed, so every queue has 12 x ``NUM_VC`` + 24 cycles from that
cell to advertise at least its reservation plus the credits of every TLP that
has left since the enable (36, 48 and 60 cycles at ``NUM_VC`` 1, 2 and 3).
Borrowed credits only add to that. After every drain, the same time after
the last cell, each queue must have allocated exactly its reservation plus
the credits of every TLP it stored, and ``FREE_CELLS`` must read 1024.

The request monitor counts requests against the credits the arbiter returned,
and fails a request of a class that already has 8 outstanding. The crossbar
monitor fails an idle cycle inside a TLP, and a TLP that starts later than the
end of the previous one or six cycles after its grant, whichever is later.
Outputs are checked to hold, or to be low, while their valid is low. The
register port is checked for ``reg_ack`` within 12 ``clk_reg`` cycles and for
``reg_rdata`` holding between reads. Counters are read and compared at the
end of every phase, then cleared.

Runs
----

Each run is named by its plusargs, and ends with ``BENCH PASS`` or with
``BENCH FAIL`` and the first error. All twelve runs together take about 7 s
of Verilator time on the RTL at ``NUM_VC`` 1, and about 9 s at 3.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
     - Review finding
   * - ``+test=workload``
     - Full-rate ingress and egress with mixed TLPs of every class on all
       ports, reservations and pool set generously, and grant latency probes
       with the egress idle. Prints ``throughput_gbps`` and
       ``grant_latency_cycles``.
     - R1, R5
   * - ``+test=mixed +seed=1``
     - Random traffic of every class and size from 1 to 65 cells on all
       ports, with prefixes, digests, RO and IDO, random TC maps, random grant
       delays, request credits returned at the grant, and classes withheld for
       short spells. ``FREE_CELLS`` is polled during traffic.
     -
   * - ``+test=mixed +seed=2``
     - The same with request credits returned independently of grants.
     -
   * - ``+test=order``
     - Posted grants withheld in rounds on port 0 VC 0 so that up to 127
       posted TLPs wait while reads and completions arrive, over 256 posted
       TLPs in the run, with RO and IDO passes required.
     - R3
   * - ``+test=credits``
     - Two-cell TLPs with ECRC at the largest pool until the credits run out
       (committed space 3029 to 3040 quarter cells, stored cells at most 760,
       ``FREE_CELLS`` exact), the pool set below what is borrowed, no
       advertisement with an empty pool, and flow-control errors on header
       and on data credits. Then the densest fill, with reservations of 1
       header and 2 data credits (250 data credits on two posted queues) and
       posted TLPs whose prefixes, header and ECRC fill every cell, which
       must store at least 600 cells.
     - R2, R10
   * - ``+test=reqcredit``
     - Credits returned beyond 8 are ignored, exactly 8 requests per class
       with grants withheld, and posted and completion traffic draining while
       every non-posted grant is withheld.
     - R4
   * - ``+test=errors``
     - Single and double errors through ``INJECT`` on first, middle and last
       cells, malformed TLPs (short, long, cut by the next ``in_sop``, and a
       second ``in_sop`` while the rest is dropped), stray cells, five
       prefixes and an unmapped VC on port 0 while the other ports carry
       traffic, and a disabled port enabled again. Port 0 is then enabled
       after the last update came from the highest queue, and its queues'
       first updates must follow in ascending order (round robin).
     - R6
   * - ``+test=stream``
     - One queue of back-to-back 1-cell, 2-cell and 5-cell TLPs, each
       measured, and grant latency probes up to 65 cells.
     - R1, R5, R8
   * - ``+test=core_reset``
     - Core reset at its minimum length in mid-traffic from three random
       states, with the neighbours reset, a stray cell and a grant in the last
       reset cycle (ignored) and in the first cycle after (counted), a stale
       grant for a request made before the reset, register reset values, and
       the reset swept over every cycle of a register write.
     - R7
   * - ``+test=reg_reset``
     - Register port reset at its minimum length swept over every cycle of a
       register write while traffic runs undisturbed, with an access in the
       first cycle after each reset.
     -
   * - ``+test=both_reset``
     - Both resets together at their minimum lengths in mid-traffic and swept
       over a register write.
     - R7
   * - ``+test=registers``
     - Reset values, read and write, unlisted addresses, counters counting,
       clearing on their own write and saturating at 65535, a port disabled
       while it holds TLPs, ``RES`` taking effect at the enable, and an
       enable that waits for committed space (``PORT_STATUS`` bit 16).
     - R10

Decisions the specification leaves open
---------------------------------------

The bench takes these positions, and each one is the safe side for the
block.

* The arbiter model grants only while at most 8 granted cells are unsent
  (in the ``mixed`` runs, a limit drawn from 4 to 16 cells), as a switch
  arbiter does. This is an assumption of the model, and the interface
  specification sets no such limit on the arbiter. Request credits go back
  at the grant, or in the ``mixed +seed=2`` run at a random time after the
  request.
* ``arb_req_cells`` of a malformed TLP is the number of cells it stores.
* A write held over a core reset that was asserted before ``reg_ack`` rose
  must take effect. Once ``reg_ack`` has risen, either the written value or
  the reset value is accepted. Across a register port reset the old or the
  new value is accepted, unless the handshake had finished.
* ``FREE_CELLS`` counts every cell that holds no stored TLP, so it reads
  exactly 1024 less the stored cells while nothing moves.

One position is not on the safe side. The specification gives no time from a
TLP's last cell to its cells being freed, and the bench allows 16 cycles for
it in the UpdateFC bound. A block that frees later than that fails the bench
although the specification allows it.

Revision B
----------

Defining ``IQM_STICKY_ERROR`` when the bench is built makes it expect the
revision B behaviour, in which ``xb_err`` stays set from the first cell with
an uncorrectable error to the last cell of the TLP, and that cell carries
``xb_nullify``.

Running
-------

The bench is built with Verilator and run once for each run above, from the
root of the repository. The kit's sequential cell models supply the clock
gate cell that the RTL instantiates::

    verilator --binary --timing -Wno-fatal --top-module iqm_tb -Irtl \
        rtl/*.v tb/macros/*.v tb/iqm_tb.sv \
        $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    obj_dir/Viqm_tb +test=workload +period_ns=1.0

The test sequence is a class, so that Verilator compiles each of its tasks
once. Arrays of queues are sized to powers of two, because Verilator 5.046
loses a ``push_back`` into an element of an array of queues of any other
size.

``+verbose`` prints every update, request and grant, and ``+max_errors=N``
lets a run go on past its first error. Known misses are listed in
``tb/pending``.

Mutants
-------

The sign-off mutant draw (seed 0) on commit 1dfd562 caught 28 of 30 over all
modules and 18 of 20 in control logic, both above the bars. Three mutants
survive, and no test from the specification reaches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no test sees it
   * - ``u_link.u_bank1.read_enable`` stuck at 1
     - It adds link reads whose data no output uses.
   * - ``u_request.served_stored_pair`` stuck at 1
     - It adds a check read while no other queue is picked, and no
       difference showed at the ports in any run.
   * - ``u_alloc`` find-first of bank 0, cells 208 to 223
     - It needs about 209 cells stored in bank 0. The allocator spreads
       writes over the banks and at most 760 cells are stored, so a bank
       holds about 190 in the bench's traffic. A test that reads from three
       banks only while writing would reach it, and is not written yet.
