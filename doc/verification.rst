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
  UpdateFC, and starts the counters of a port's queues again from zero at
  every enable of the port and at a core reset, as after its link was down,
* an arbiter with an own slot for every queue and 8 shared slots for every
  class, which grants requests immediately, after a random delay, or not at
  all for a chosen class, port or queue, and returns a shared credit when a
  grant moves the queue's next request into its own slot (in the ``mixed
  +seed=2`` run, at a random time after the request instead),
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
``in_eop`` of the held TLP for the block to see the grants. The crossbar
monitor checks the outcome as well. A non-posted or completion TLP that may
not pass (neither a completion with RO nor a TLP with IDO) must not start on
the crossbar before every posted TLP of its port and VC that ended before it.

The hold must also end. A non-posted or completion TLP that is the oldest
unrequested TLP of its queue must be requested within 64 cycles once 130
posted TLPs of its port and VC have been granted after its arrival, which is
the bound of 128 with two grants of margin. The check applies while its queue
has no request outstanding, so its own slot is free, at least two
descriptors are free, and its last cell came more than 16 cycles earlier.

For each queue the bench keeps the cumulative credits it has seen on UpdateFC.
An update must never move backwards, never exceed the reservation plus the
credits of the TLPs stored, and never leave a queue holding and advertising
more than 127 header credits (96 for a posted queue) or 2047 data credits.
A TLP returns exactly the credits that it was charged at its admission,
whatever an uncorrectable error does to its header on the way out. The
interface specification still takes the data credits from the header as
read, and the bench follows the fix of review B1 instead, which changes that
release in both revisions.
The first update of each queue after every enable of its port, and after a
core reset, must carry exactly the queue's reservation, because flow control
starts again from zero on both sides. A dropped TLP takes no credits from the
partner.

The bench allows 16 cycles from the last cell of a TLP on the crossbar to its
cells being freed, so every queue has 12 x ``NUM_VC`` + 24 cycles from that
cell to advertise at least its reservation plus the credits of every TLP that
has left since the enable (36, 48 and 60 cycles at ``NUM_VC`` 1, 2 and 3).
Borrowed credits only add to that. After every drain, the same time after
the last cell, each queue must have allocated exactly its reservation plus
the credits of every TLP it stored, and ``FREE_CELLS`` must read 1024.

While a disabled port's open TLP waits to be cut, the block sends no
UpdateFC. From the start of such a disable write, the bench therefore holds
every update deadline until the cut TLP is requested, or at the latest 436
cycles after ``reg_ack`` rose, and then allows the same 12 x ``NUM_VC`` + 24
cycles again. The deadlines of the queues of the port being disabled end at
the start of the write, because the write can take effect in any cycle
before ``reg_ack`` rises and a disabled port sends no update.

The request monitor places every request as the interface requires of the
arbiter. A request goes into its queue's own slot when the queue has no
requested and ungranted TLP, counting a grant of the same cycle as earlier,
and takes a shared credit otherwise. A request on a shared credit while all 8
of its class are in use fails. In every cycle, the TLPs that have been
requested and have not started on the crossbar must number at most
12 x ``NUM_VC`` + 24, the block's descriptors (36 at ``NUM_VC`` 1). A TLP
stops counting six cycles before its first cell is on ``xb_data``, which
allows for a descriptor that the egress has already taken. The crossbar
monitor fails an idle cycle inside a TLP, and a TLP that starts later than the
end of the previous one or six cycles after its grant, whichever is later.
Outputs are checked to hold, or to be low, while their valid is low. The
register port is checked for ``reg_ack`` within 12 ``clk_reg`` cycles and for
``reg_rdata`` holding between reads. Counters are read and compared at the
end of every phase, then cleared.

The model of the link macro checks a rule of the specification at the pins
of the four link macros. At every rising edge no link macro is read, one is
read for the chase, or all four are read for the walker, so an edge that
reads two or three of them stops the run with ``$error``. The count is shared
by the four instances, which needs SystemVerilog, so the check is left out
when the reset simulation reads the model as Verilog-2005.

Runs
----

A run names one test, or several separated by commas
(``+test=order,stamp_wrap``), which follow each other in one simulation.
Every test after the first starts from both resets together at their minimum
lengths, with the bench models and the scoreboard cleared and ``NUM_VC``
read again, so it checks what it checks when it runs alone. A run ends with
``BENCH PASS`` only if every test in it passed, and otherwise with
``BENCH FAIL``, the name of the failing test and its first error. Each run
prints ``grant_latency_cycles`` once, as the worst over its tests. The
twelve runs together take about 10 s of Verilator time on the RTL at
``NUM_VC`` 1.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
     - Covers
     - Review finding
   * - ``+test=workload``
     - ``workload``
     - Full-rate ingress and egress with mixed TLPs of every class on all
       ports, reservations and pool set generously, and grant latency probes
       with the egress idle. Prints ``throughput_gbps`` and
       ``grant_latency_cycles``.
     - R1, R5
   * - ``+test=mixed +seed=1``
     - ``mixed``
     - Random traffic of every class and size from 1 to 65 cells on all
       ports, with prefixes, digests, RO and IDO, random TC maps, random grant
       delays, request credits returned at the grant, and classes withheld for
       short spells. ``FREE_CELLS`` is polled during traffic.
     -
   * - ``+test=mixed +seed=2``
     - ``mixed``
     - The same with request credits returned independently of grants.
     -
   * - ``+test=order,stamp_wrap,stamp_mark,late_stamp``
     - ``order``
     - Posted grants withheld in rounds on port 0 VC 0 so that up to 96
       posted TLPs wait while reads and completions arrive, over 256 posted
       TLPs in the run, with RO and IDO passes required.
     - R3
   * -
     - ``stamp_wrap``
     - A read held at its arrival and a completion with RO wait behind full
       queues while over 200 posted TLPs of their port and VC are granted.
       Then 60 younger posted TLPs wait, and a read and a completion that may
       not pass join the queues behind them. The queues are let go, each
       held TLP must be requested within 24 cycles of the grant ahead of it,
       and the two behind must still wait for the 60. Two rounds on every
       port, with the held TLPs at the cursor or behind it, and a fill of the
       posted queue to 96 header credits make over 2000 posted grants, with
       the 128-grant bound checked throughout.
     - R3, R13, R21
   * -
     - ``stamp_mark``
     - On every port a read and a completion that may not pass arrive behind
       96 waiting posted TLPs, with the posted grant count at 31 modulo 32,
       so the first 32-grant mark after them comes with the next grant. The
       posted TLPs are then granted one every 24 cycles. The two must not be
       requested before the 96th grant, and must be requested within 64
       cycles of it.
     - R21
   * -
     - ``late_stamp``
     - A malformed one-cell completion X of 16 to 256 data credits ends
       behind an unrequested one-cell completion W of its queue, and six
       posted TLPs of its port and VC end after X while the arbiter holds
       them. X must not be requested or sent before any posted TLP that its
       stamp covers (see below), and must be requested within 24 cycles once
       those are granted, while the later ones are still held. X leaves
       nullified, and with the pool empty W and X must return exactly the
       credits they were charged. Eight rounds over the ports, either with W
       unheld and X ending one cycle after it, as in the worked case of the
       specification, or with W held behind one to three older posted TLPs
       that are granted while the later ones arrive.
     -
   * - ``+test=credits,retrain,reenable_cut``
     - ``credits``
     - Two-cell TLPs with ECRC at the largest pool until the credits run out
       (committed space 3029 to 3040 quarter cells, stored cells at most 760,
       ``FREE_CELLS`` exact), the pool set below what is borrowed, no
       advertisement with an empty pool, and flow-control errors on header
       and on data credits. Then the densest fill, with reservations of 1
       header and 2 data credits (250 data credits on two posted queues) and
       posted TLPs whose prefixes, header and ECRC fill every cell, which
       must store at least 600 cells.
     - R2, R10
   * -
     - ``retrain``
     - Port 1 disabled in the middle of a TLP in three rounds while the
       other ports run. The cut TLP leaves nullified and counted, later TLPs
       and a stray cell of the port are dropped, and after the enable each
       queue's first UpdateFC carries exactly its reservation, which the
       partner then uses up without a flow-control error.
     -
   * -
     - ``reenable_cut``
     - Each port in turn is disabled with an 8-cell posted write open after
       three cells, while the other ports keep the end slot busy with
       stored one-cell TLPs, and its bit is set again while the cut waits.
       ``PORT_STATUS`` must then show the port neither enabled nor idle,
       with bit 16 clear. The cut comes with the first gap in the stream or
       with the port's own next cell, within the limits of ``cut_bound``,
       and the cut TLP leaves nullified and counted. The rest of the cut
       TLP, a two-cell TLP and a stray cell are sent while the cut TLP
       waits for its grant, and must be dropped and counted. The port may
       send no UpdateFC before the cut TLP has left. Its new reservations,
       written while it was enabled, fill the committed space exactly, so
       the enable fits only after the drain, and each queue's first update
       must carry them. Two more rounds disable a port whose TLP with five
       prefixes is cut off by a link down, while two stored TLPs wait for
       their grants, and set the bit again. A last round sends the first
       two cells of a three-cell posted write to a disabled port, whose
       link then goes down, and sets the bit again. In each of these the
       first TLP after the enable, a two-cell posted write, and the next one
       must be stored.
     - D3
   * - ``+test=cut_bound``
     - ``cut_bound``
     - Ports 1, 3, 2 and then 0 disabled in the middle of an 8-cell posted
       TLP while the other three ports send one-cell TLPs without payload
       back to back, every cycle, on reservations of 44 header credits. In
       the round of port 2 this stored stream holds the cut past
       ``reg_ack``, and 100 to 250 cycles after ``reg_ack`` a one-cell
       posted write beyond the data credits of its queue comes alone. The
       cut must be made in that cycle and the write still counted in
       ``FC_ERROR_COUNT``. From 40 cycles later the other ports also send
       one-cell TLPs that are dropped (data beyond the credits of a posted
       queue that has none, five prefixes, a TC mapped to VC 3, and stray
       cells with ``in_eop``), in one cycle of eight and in every cycle that
       would otherwise have no cell, for 1,000 cycles. In the round of
       port 0 the dropped TLPs start before the disable, so the cut can come
       before ``reg_ack`` rises. No UpdateFC may come from the rise of
       ``reg_ack`` to the first cycle that lets the cut be made, and the cut
       TLP must be requested in its queue within
       436 + 6 + 12 x ``NUM_VC`` - 1 cycles of that rise and, if the cut
       waited past it, within 8 + 12 x ``NUM_VC`` cycles of that first cycle
       (see below). The stream must go on after the cut, and the cut TLP
       leaves nullified and counted.
     - R22
   * - ``+test=reqcredit,cascade,stream,grant_backlog,request_timing,link_queue,stale_edge``
     - ``reqcredit``
     - Credits returned beyond 8 are ignored. With grants withheld, each
       class has exactly one request in the own slot of every queue that
       requests and 8 on shared credits. Posted and completion traffic drains
       while every non-posted grant is withheld.
     - R4
   * -
     - ``cascade``
     - For each class, one queue holds its own slot and all 8 shared credits
       with its grants withheld. A TLP of another port must still be
       requested in its own slot, granted and sent, and the next one must
       wait for a credit. One grant of the blocked queue must return exactly
       one credit, and a grant from an own slot none.
     - R4
   * - ``+test=errors,prefix``
     - ``errors``
     - Single and double errors through ``INJECT`` on first, middle and last
       cells, malformed TLPs (short, long, cut by the next ``in_sop``, and a
       second ``in_sop`` while the rest is dropped), stray cells, five
       prefixes and an unmapped VC on port 0 while the other ports carry
       traffic, and a disabled port enabled again. Port 0 is then enabled
       after the last update came from the highest queue, and its queues'
       first updates must follow in ascending order (round robin).
     - R6
   * -
     - ``prefix``
     - TLPs of every class with 1 to 4 prefixes, 3-DW and 4-DW headers and
       with and without digest, whose payloads end exactly on a cell boundary
       or one DW past it (1 to 2, up to 13, and 64 to 65 cells), then five
       prefixes on every kind, which must be dropped and counted.
     -
   * - ``+test=errors +seed=14``
     - ``errors``
     - The same at a seed whose injection on a first cell falls on a credit
       field of the header.
     - B1
   * - ``+test=header_error``
     - ``header_error``
     - One TLP at a time with a double flip in one of words 0 to 3 of its
       first cell, which hold the prefixes and the header, and the pool
       empty, so that the release is the only change to the queue's
       counters. Zero to four prefixes move the header's first DW into the
       word under test, and the flips hit Fmt, Length or a prefix type, or
       in word 3 address bits alone. Each of the ten flips is made on a
       one-cell TLP (a read of 512 or 1024 DW, a write or a completion) and
       on a 65-cell write, and two more on a 65-cell write that ends after
       its first cell. The next UpdateFC of the queue must carry exactly the
       credits charged at admission, and the port is disabled and enabled
       again before the next case.
     - B1
   * -
     - ``stream``
     - One queue of back-to-back 1-cell, 2-cell and 5-cell TLPs, each
       measured, and grant latency probes up to 65 cells.
     - R1, R5, R8
   * -
     - ``grant_backlog``
     - Three 65-cell TLPs granted ahead of a flood of one-cell TLPs from
       three ports, which the arbiter grants as soon as they are requested,
       in three rounds. The TLPs requested and not started must reach and
       never pass the 36 descriptors.
     -
   * -
     - ``request_timing``
     - The request cycles that the specification gives for TLPs A, B and C
       on a posted queue that alone holds TLPs, with their ``in_eop`` in
       cycles 0, 1 and 1 + k. Every port, A of one to three cells, and k
       from 1 to 4, so B waits for the entry that links C.
     -
   * -
     - ``link_queue``
     - The four ports, in a random order, end TLPs of four to eight cells in
       four consecutive cycles, and a one-cell TLP ends on the last of them
       in the next cycle. Each queue holds an unrequested TLP at the time,
       because its own slot and the 8 shared credits of the class hold
       requests whose grants are withheld, so the link write queue fills to
       its worst case of 9 entries. Twelve rounds over the three classes.
       Every TLP must leave intact, ``FREE_CELLS`` must read 1024 after each
       round, and no TLP may be requested before its entries can have been
       written (see below).
     -
   * -
     - ``stale_edge``
     - Every queue in turn on an otherwise idle block, with TLPs of 2, 5, 8
       and 1 cells (a one-cell non-posted TLP is a memory read). A grant for
       the queue comes two cycles before, one cycle before and in the cycle
       of the TLP's request, with the proper grant held. Each must be
       ignored and counted in ``STALE_GRANT_COUNT``, which is read while the
       TLP waits, and no cell may leave before the proper grant. A fourth
       stale grant in the cycle of the request is followed by the proper
       grant in the next cycle, and the TLP must start 5 cycles after it.
       Every TLP leaves once, three more TLPs of the queue are requested and
       granted, and random traffic follows (see below).
     -
   * - ``+test=core_reset,reg_reset,both_reset``
     - ``core_reset``
     - Core reset at its minimum length in mid-traffic from three random
       states, with the neighbours reset, a stray cell and a grant in the last
       reset cycle (ignored) and in the first cycle after (counted), a stale
       grant for a request made before the reset, register reset values, and
       the reset swept over every cycle of a register write.
     - R7
   * -
     - ``reg_reset``
     - Register port reset at its minimum length swept over every cycle of a
       register write while traffic runs undisturbed, with an access in the
       first cycle after each reset.
     -
   * -
     - ``both_reset``
     - Both resets together at their minimum lengths in mid-traffic and swept
       over a register write.
     - R7
   * -
     - ``disable_window``
     - Ten rounds over the ports. A 65-cell posted write sends one cell
       every 1 to 7 cycles while the write that disables its port runs,
       and the other ports carry random traffic. In four rounds the link
       goes down 40 cycles after ``reg_ack``, and in six the ``in_eop`` is
       placed 1.4 to 4.6 ``clk_reg`` periods before ``reg_ack``. The cells
       that the block kept are checked against the window of the interface
       specification (see below), and the counters against the cells
       dropped.
     - D5
   * - ``+test=registers,linked_free,bank_fill``
     - ``registers``
     - Reset values, read and write, unlisted addresses, counters counting,
       clearing on their own write and saturating at 65535, a port disabled
       while it holds TLPs, ``RES`` taking effect at the enable, a
       posted reservation of 127 header credits, which must be advertised
       and usable as exactly 96 and fit the committed space as 96, and an
       enable that waits for committed space (``PORT_STATUS`` bit 16).
     - R10
   * -
     - ``linked_free``
     - 600 pairs on a queue that is otherwise empty: a one-cell TLP is
       requested, a TLP of one to three cells ends behind it, and the first
       is granted from one cycle before to ten cycles after that last cell,
       so its cell can be freed and given to another queue before the block
       steps on to the second. The other ports keep every class busy, and a
       completion queue held for 100 pairs at a time moves the cells in use.
     - R14
   * -
     - ``bank_fill``
     - One-cell TLPs on port 0 with the egress idle, in groups of a read or
       completion that the arbiter holds and three posted writes, which leave
       before the next round. The allocator takes the banks in turn while
       nothing is read, so the 240 reads and completions of ten rounds fill
       cells 0 to 239 of one bank. ``FREE_CELLS`` must then read 784, and
       every TLP must leave intact. The grouping rests on the allocator's
       order, which the ports do not show, and the checks are the usual ones.
     -

Decisions the specification leaves open
---------------------------------------

The bench takes these positions, and each one is the safe side for the
block.

* Outside the ``grant_backlog`` run, the arbiter model grants only while at
  most 8 granted cells are unsent (in the ``mixed`` runs, a limit drawn from
  4 to 16 cells), as a switch arbiter does. The interface specification sets
  no such limit, so ``grant_backlog`` lifts it and grants every request as
  soon as it is made, which fills the descriptors. The grants that
  ``linked_free`` times against the last cell of another TLP also go ahead
  of the limit.
* A shared request credit goes back in the cycle of the grant that frees its
  slot, or in the ``mixed`` runs up to 12 cycles later. The ``mixed +seed=2``
  run returns each shared credit instead at a random time up to 12 cycles
  after its request, granted or not, which the block accepts in any cycle.
* ``arb_req_cells`` of a malformed TLP is the number of cells it stores.
* A write held over a core reset that was asserted before ``reg_ack`` rose
  must take effect. Once ``reg_ack`` has risen, either the written value or
  the reset value is accepted. Across a register port reset the old or the
  new value is accepted, unless the handshake had finished.
* ``FREE_CELLS`` counts every cell that holds no stored TLP, so it reads
  exactly 1024 less the stored cells while nothing moves.

Two positions are not on the safe side. The specification gives no time from a
TLP's last cell to its cells being freed, and the bench allows 16 cycles for
it in the UpdateFC bound. A block that frees later than that fails the bench
although the specification allows it.

The cut of a disabled port's open TLP is not seen at the pins, so
``cut_bound`` takes the request of the cut TLP on ``arb_req_valid``, with
its queue on ``arb_req_queue``, as the sign of the cut. The allowance comes
from the specification. The end of the cut TLP is registered at E3 at most
436 cycles after the edge that writes ``PORT_ENABLE``, which comes before
``reg_ack`` rises. A TLP is eligible at most 8 cycles after its ``in_eop``,
which is 6 cycles after its end at E3. The requester issues one request per
cycle, round robin, so each of the other 12 x ``NUM_VC`` - 1 queues can be
served once ahead of it. That makes 453 cycles at ``NUM_VC`` 1. The 8 cycles
hold without contention for the link write queue, and the turn of the round
robin assumes a free descriptor, which the arbiter model gives by granting at
once, so a block within the specification could still miss it by a few
cycles.

The write takes effect in the core before ``reg_ack`` rises, so the cut
can also come before it, as early as the first cycle in which the disable
reaches E2. The interface specification bounds the cut only from
``reg_ack`` and does not say whether it may come earlier. The bench follows
the derivation in the specification, which the RTL also follows, and takes
this rule: a cut TLP requested before ``reg_ack`` rises is within the bound,
provided that a cycle which lets the cut be made has come since the
disabling write began. Such a cycle has no cell, a cell of the cut port, or
a cell that ends no stored TLP, as the specification defines it in Cut of
an open TLP (a middle cell, a first cell on a port with no open TLP, any
cell of a dropped TLP, or a stray cell).

A cut that is still waiting when ``reg_ack`` rises must be made in the
first such cycle, as the specification states. The bench drives a cell one
cycle before it is on ``in_*``, the cell reaches E2 one cycle later, and
the cut is registered at E3 one cycle after that. With the 6 cycles to
eligibility and the turn of the round robin above, the cut TLP must be
requested within 1 + 2 + 6 + 12 x ``NUM_VC`` - 1 cycles of the cycle in
which the bench drives that cell (20 at ``NUM_VC`` 1). The next cycle that
lets the cut be made comes at least 40 cycles later in the round of port 2,
so a cut that gives way to the lone credit overrun misses this limit.

The specification starts the hold of UpdateFC one cycle after the cut falls
due, which is three cycles after the edge that writes ``PORT_ENABLE``. That
edge is not seen at the pins, and the rise of ``reg_ack`` is the first sign
that it has passed. An update between the rise of ``reg_req`` and the rise
of ``reg_ack`` is therefore accepted. From the rise of ``reg_ack`` to the
cycle in which the bench drives the first cell that lets the cut be made,
any UpdateFC fails. If such a cell has already come since the write began,
the cut may have been made before ``reg_ack``, and the hold is not checked.

On the RTL of 13e1ab4 the bench before this rule failed the round with
dropped TLPs, because they started before the disable and the cut came
before ``reg_ack``::

    BENCH FAIL cut_bound: TLP 12009 (port 2 VC 0 class 0 queue 6 kind 0, 2 cells), cut by the disable of its port, was requested 20613 cycles after reg_ack rose, more than 453

The cut TLP was requested in cycle 20612, before ``reg_ack`` rose, so the
20613 cycles were counted from a rise that had not yet been seen. With the
rule above and the rounds as described, all four rounds pass on both
revisions:

.. list-table::
   :header-rows: 1

   * - Round
     - First cycle that lets the cut be made
     - Cut TLP requested
   * - port 1
     - 361 cycles after ``reg_ack`` (no cell)
     - 370 cycles after ``reg_ack``, 10 after that cell
   * - port 3
     - 352 cycles after ``reg_ack`` (no cell)
     - 362 cycles after ``reg_ack``, 11 after that cell
   * - port 2
     - 200 cycles after ``reg_ack`` (the lone credit overrun)
     - 208 cycles after ``reg_ack``, 9 after that cell
   * - port 0
     - before ``reg_ack``
     - before ``reg_ack``

The bench was also built against two copies of the RTL outside sign-off.
With the ingress of 13e1ab4^, where every cell with ``in_eop`` takes the end
slot, the round of port 2 fails with "was not requested within 453 cycles
of the rise of reg_ack". With the ingress of 13e1ab4 changed so that every
one-cell TLP on a port without an open TLP keeps the cut waiting, whatever
its credit check, it fails with "was requested 74 cycles after the first
cell that lets the cut be made, more than 20".

Link write queue and late stamps
--------------------------------

The specification derives the cycle from which a TLP is eligible. With k
link entries ahead of its last entry after E4, a TLP whose ``in_eop`` is in
cycle e is eligible from cycle e + 5 + k. A request issued in a cycle is on
``arb_req_valid`` in the next, so ``link_queue`` fails a TLP that is
requested before cycle e + 6 + k. The TLP ahead of it in its queue is
requested only after its last-cell entry has been read, which happens once
the TLP behind is eligible, so it must not be requested before cycle
e + 7 + k of the TLP behind. The four ends of a round have k = 2, 4, 6 and
8, and the one-cell TLP after them has k = 8. On the RTL the TLPs ahead met
this bound exactly in at least one round, and every TLP was requested at
least 3 cycles after the earliest cycle allowed for its own request.

For ``late_stamp`` the bench follows the pin rule of the interface
specification (Ordering). A posted TLP of X's port and VC whose ``in_eop`` is
in cycle t is covered by X's stamp if W's request is on ``arb_req_valid`` in
cycle t + 5 or later. The check is made at X's request and at its first cell
on the crossbar, against the cycle in which W's request was seen. The worked
case of the specification (Stamps) puts W's request in cycle 107 and covers
the posted TLPs up to cycle 102. On the RTL W is requested in cycle 107 only
when no posted TLP ends in cycles 101 and 102. With the posted writes in
those cycles that the case names, as in the rounds of ``late_stamp``, W is
requested in cycle 108 and the stamp also covers a posted TLP of cycle 103.
The pin rule holds in both cases, so the bench prints that cycle and does
not check it.

Both tests were run against faulty copies of the RTL outside sign-off. With
a link write queue of 4 entries, whose pointers wrap at 4, ``link_queue``
fails because overwritten entries lead the walker to the wrong TLP::

    BENCH FAIL link_queue: request of TLP 21 (port 0 VC 0 class 0 queue 0 kind 0, 1 cells) names destination 0 and 1 cells, expected 3 and 1

With the late stamp taken as the posted arrival count at X's own end,
``late_stamp`` fails in its first round::

    BENCH FAIL late_stamp: ordering: TLP 2 (port 0 VC 0 class 2 queue 2 kind 6, 1 cells) was requested before the posted TLP 3 (port 0 VC 0 class 0 queue 0 kind 0, 1 cells), whose in_eop came 7 cycles before the request of TLP 1 (port 0 VC 0 class 2 queue 2 kind 6, 1 cells) ahead of it

The request bounds of ``link_queue`` were not seen failing on their own. A
copy that makes a TLP eligible when its last entry is second in the write
queue, one cycle early, failed first on a wrong destination in a request,
as above.

Stale grants at the request
---------------------------

A grant in cycle t counts as coming before the request of cycle t, so a
grant for a queue whose only TLP is requested in cycle t is stale if it
comes in cycle t or earlier. The bench cannot know the request cycle in
advance, but on an idle block it lies a fixed number of cycles after the
TLP's ``in_eop`` (6 to 8 cycles on the RTL). ``stale_edge`` therefore
measures it on one TLP and aims the stale grants at the next TLPs of the
same queue and size. A request in any other cycle stops the run as a bench
error. The stale grant is queued 0.1 ns after an edge, once the
arbiter model has run, and the test watches ``xb_valid`` at the same point,
so a cell sent on the stale grant is reported by the test one edge before
the crossbar monitor would see it.

The test was built against a copy of the RTL with the requester of db43a22,
which let a grant take a request of its own cycle or of the cycle after it.
It fails at the first grant one cycle before a request::

    BENCH FAIL stale_edge: stale_edge, TLP 3 (port 0 VC 0 class 0 queue 0 kind 0, 2 cells), stale grant one cycle before its request: a cell went on the crossbar in cycle 808 with no grant, after the stale grant in cycle 803 and the request in cycle 804

Copies of the test that leave out or reorder cases show each case on its
own. Starting at queue 7, the one-cell read of port 2 ends in cycle 795,
and the stale grant in cycle 801 sends it in cycle 806, although it is
requested only in cycle 802.

.. list-table::
   :header-rows: 1

   * - Stale grant
     - Requester of db43a22
     - RTL
   * - two cycles before the request, proper grant held
     - ignored and counted
     - ignored and counted
   * - one cycle before, proper grant held
     - takes the TLP, sent 5 cycles after the stale grant
     - ignored and counted
   * - in the cycle of the request, proper grant held
     - takes the TLP, sent 5 cycles after the stale grant
     - ignored and counted
   * - in the cycle of the request, proper grant in the next cycle
     - takes the TLP, sent 4 cycles after the proper grant, which is
       counted instead
     - ignored and counted, TLP sent 5 cycles after the proper grant

Sign-off runs the test at ``NUM_VC`` 1, the default of ``iqm``. With that
default set to 3 in a copy, it passes on the RTL over 36 queues and fails
on the requester of db43a22 as above.

Port disable and re-enable
--------------------------

The interface specification places the edge at which a disabling write
takes effect between four and two ``clk_reg`` periods before ``reg_ack``
rises, and lets either outcome happen for a cell sampled inside that window.
``disable_window`` records the time of the edge that samples each cell of
the open TLP and the time at which ``reg_ack`` rises. A cell sampled more
than 40.05 ns (four periods of 10.013 ns) before the rise must be kept, a
cell sampled less than 20.03 ns before it, or later, must be dropped, and
any split in between is accepted. The write takes effect at one edge, so the
kept cells are the first ones, and the bench learns their number from
``arb_req_cells``. A TLP that kept its ``in_eop`` must leave as usual. Any
other leaves nullified, with ``MALFORMED_COUNT`` one higher and
``DROP_COUNT`` higher by every cell dropped, since the ``DROP_COUNT`` table
counts the cell that carries the cut and every stray cell after it. Before
each round the bench writes an unlisted address and takes the time from
``reg_req`` to ``reg_ack`` (50.0 ns on the RTL), which places the
``in_eop`` in the rounds that aim at it.

In the sign-off run of the RTL the rounds came out as follows:

.. list-table::
   :header-rows: 1

   * - Round
     - Cycles between cells
     - Early, window and late cells
     - Kept
     - ``in_eop`` before ``reg_ack``
   * - 0 to 3
     - 2, 3, 5, 7
     - 12/10/30, 11/7/20, 10/4/12, 9/3/8
     - 19, 16, 13, 11
     - none (link down)
   * - 4
     - 1
     - 56/9/0
     - 65 (ended as usual)
     - 3.11 periods
   * - 5
     - 2
     - 55/10/0
     - 62 (cut)
     - 2.09 periods
   * - 6, 7
     - 3, 4
     - 63/2/0, 61/4/0
     - 65, 65
     - 3.41, 2.61 periods
   * - 8
     - 2
     - 65/0/0
     - 65
     - 4.41 periods
   * - 9
     - 3
     - 55/7/3
     - 60 (cut)
     - 1.10 periods

Inside the window 44 of 56 cells were kept, and an ``in_eop`` in the window
was kept in three rounds and dropped in one.

``reenable_cut`` sees the order of drain and load through the committed
space. The other ports' reservations and the port's new ones add up to
exactly 3040 quarter cells, and the pool is empty. An enable that loaded
the new reservations while the old ones were still counted would therefore
wait for space. The re-enabling write and the read of ``PORT_STATUS`` must
both end before the first gap in the stream, which comes about 330 cycles
after ``reg_ack`` of the disable. They end after about 240.

Both tests were built against copies of the RTL with one fault each, outside
sign-off. Each copy failed as follows, and the RTL itself passes:

.. list-table::
   :header-rows: 1

   * - Fault in the copy
     - First error
   * - the sequencer loads before it drains, ignoring ``port_counted``
     - ``reenable_cut, port 1, enable: not every queue of ports 0x2 sent its
       first UpdateFC``
   * - drain and enable do not wait for the port to be quiet
     - ``UpdateFC of port 0 VC 0 type 2 87 cycles after reg_ack rose for the
       disable of port 1, whose TLP is still open``
   * - a port counts as quiet while its queues hold TLPs
     - ``reenable_cut, port 1: queue 3 sent UpdateFC while the cut TLP was
       stored``, and with ``+max_errors=30`` also ``the first UpdateFC of
       queue 3 came in cycle 3449, before the cut TLP 435 (...) had left``
   * - the ingress takes the ``PORT_ENABLE`` bit rather than ``port_on``
     - ``UpdateFC of port 0 VC 0 type 2 77 cycles after reg_ack rose for the
       disable of port 1, whose TLP is still open``
   * - bit 16 of ``PORT_STATUS`` is set for every enable not yet in effect
     - ``reenable_cut, port 1, PORT_STATUS while the cut waits: register
       0x002 reads 0x0001000d, expected 0x0000000d``
   * - a port's discard state lasts across its enable, until the port's
       next ``in_eop`` (the ingress of db43a22)
     - ``reenable_cut: ordering: TLP 3196 (port 2 VC 0 class 1 queue 7 kind
       12, 1 cells) was requested before the older posted TLP 3195 (...),
       which was not granted``, in the first round with a dropped TLP (the
       first TLP after the enable was dropped), and with ``+max_errors=30``
       also ``counter 4: register 0x084 reads 0x00000002, expected
       0x00000001``
   * - the cell that carries the cut is not counted
     - ``reenable_cut, port 2, counter 4: register 0x084 reads 0x00000006,
       expected 0x00000007``, and in ``disable_window`` round 1
   * - a cleared enable bit reaches ``port_on`` 10 cycles late
     - ``disable_window, round 0: TLP 86 (...) kept 28 of the 57 cells sent;
       the first 16 were sampled more than four clk_reg periods before
       reg_ack rose, and from cell 27 on less than two``

The read of ``PORT_ENABLE`` while the enable waits and the partner's use of
the new reservation were not seen failing on a copy of their own. A fault in
the reservations that the enable loads is caught first by the check on the
first UpdateFC of each queue.

Revision B
----------

Defining ``IQM_STICKY_ERROR`` when the bench is built makes it expect the
revision B behaviour, in which ``xb_err`` stays set from the first cell with
an uncorrectable error to the last cell of the TLP, and that cell carries
``xb_nullify``. The tests of revision B come with the bench patch in
``eco/``, which ``make eco_sources`` applies to a copy in ``build/eco/src``,
and ``design_eco.json`` gives them in these runs, with the define.

.. list-table::
   :header-rows: 1

   * - Test
     - What it does
   * - ``sticky_cells``
     - errors on the first, a middle and the last cell, on a one-cell TLP, on
       65-cell TLPs, two errors in one TLP, and corrected words before,
       after and alone
   * - ``sticky_next``
     - the failing TLP followed back to back by the next, also when the
       failing TLP is malformed and when the next has its own error on its
       last cell
   * - ``sticky_grant``
     - the next TLP granted 0 to 3 cycles after the error cell is on the
       crossbar, each plan once without and once with the error, with equal
       start cycles
   * - ``sticky_reset``
     - a core reset at three points of a flagged TLP, then clean TLPs, and
       a register port reset that leaves the flag alone
   * - ``sticky_disable``
     - a port disabled while its flagged TLP waits for its grant and while
       it is on the crossbar
   * - ``xb_trace``
     - 530 random TLPs with no uncorrectable error, every crossbar cell
       folded into a digest with its cycle, compared with the digest,
       cell count and last cycle that the same test gives on revision A

The bench may not write files, so ``xb_trace`` holds revision A's figures
(1,213 cells, the last in cycle 1,417, digest ``501b65e78ac1028f``) rather
than a trace file. They hold only for that seed and ``NUM_VC`` = 1, and must
be taken again from revision A whenever the bench's random draws change.
Each of the first five tests fails on revision A's RTL with the patched
bench, for example::

    BENCH FAIL sticky_cells: TLP 4 (... 8 cells) cell 4 has xb_err 0, expected 1

Copies of the egress with one fault each were caught: a grant one cycle
later (``xb_trace``, ``sticky_grant``), a flag that reaches the next TLP, a
flag that a core reset leaves set, and flagged cells counted as
uncorrectable. The disable on the crossbar and the register port reset
round were not shown failing on a faulty copy, because the egress sees
neither signal. The injections of these tests fall on any word of any cell,
the header words of a first cell included, so a draw can also meet the
credit release of review B1.

The reference model returns exactly the credits charged, whatever the
injection. ``tests/cases/header_error.json`` gives it the TLPs and
injections of ``header_error``, and ``python3 model/iqm_ref.py
tests/cases/header_error.json`` advertises (1, d) again for every TLP of d
data credits, as the bench expects. On the RTL of both revisions before the
credits were carried in the descriptor (commit 69a0d79), ``header_error``
failed in 20 of its 22 cases, for example::

    header_error: TLP 1 (port 0 VC 0 class 1 queue 1 kind 1, 1 cells) returned 1/256 credits to queue 1 with bits 5 and 6 of word 0 of its first cell flipped (Fmt), charged 1/0
    header_error: TLP 2 (port 0 VC 0 class 0 queue 0 kind 0, 65 cells) returned 1/0 credits to queue 0 with bits 5 and 6 of word 0 of its first cell flipped (Fmt), charged 1/256

Only the two cases in word 3, which flip address bits, passed. ``errors`` at
``+seed=14`` failed as well. Both pass on the RTL that carries the charged
credits in the descriptor.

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
lets a run go on past its first error. Known misses of the bench and of
the sign-off checks are listed in ``signoff/pending``.

Mutants
-------

The sign-off mutant draw (seed 0) caught 30 of 30 over all modules and 20 of
20 in control logic, on the RTL of ff5adc8 with the bench of the runs above.
The rounds of ``stamp_wrap`` on every port and the TLPs behind its held ones,
``stamp_mark`` and ``bank_fill`` were written for four mutants that the same
draw left alive with an earlier bench: the boundary pulse of port 1 held in
reset, the skip count of one completion queue kept one request too long, a
mark of one non-posted queue moved a boundary early, and the find-first of
bank 0 above cell 223. Each was seen to fail one of those runs. Two more
survived until the link macro check and ``request_timing`` were added,
because their requests, grants, updates and crossbar cells were ones that the
interface specification allows:

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - What catches it
   * - ``u_link.u_bank1.read_enable`` stuck at 1
     - Link bank 1 is also read in cycles in which the walker does not read.
       Each reader takes only the word of its own read in the cycle after,
       so the ports see nothing.
     - In a cycle in which the chase alone reads another bank, two link
       macros are read, which the link macro model rejects. Ten of the
       twelve runs fail, all but ``order,stamp_wrap,stamp_mark`` and
       ``linked_free,bank_fill``.
   * - ``u_request.served_stored_pair`` stuck at 1
     - After the request of a TLP whose follower has one cell and is not the
       last of its queue, the queue is served once more for nothing, so it
       cannot be picked in the next cycle. When the third TLP has just
       become eligible, the follower is requested a cycle late.
     - ``request_timing`` with k = 2, where B is requested in cycle 11
       instead of 10. The reference model gives the cycles of the
       specification (``python3 model/iqm_ref.py --self-test``).

Both were also built by hand, with the signal tied to 1 in a copy of the RTL,
and seen to fail as above, while every run passes on the RTL itself.

On the RTL of 13e1ab4, with the four rounds of ``cut_bound`` described above,
the same draw again caught 30 of 30 and 20 of 20.

On the RTL of a49330b with the bench of 90c6c73 the draw caught 29 of 30 and
20 of 20, with 99.6% of lines and 99.4% of branches covered. The survivor,
``rewrite & ~access_valid`` stuck at 0 in ``u_regport``, clears the flag of
a write held across a core reset in the cycle in which the write is issued
again, one cycle early. The write is still performed once, and only the core
acknowledge falls one ``clk_core`` cycle sooner when the request has already
fallen. A second core reset in exactly that cycle would lose the write, which
the interface allows for a write whose ``reg_ack`` rose before that reset.
No behaviour at the pins that the interface specifies tells the two apart,
so no bench run was written for it, and it stays listed as a survivor.

In run t26 (``make signoff``) the draw caught 29 of 30 and 20 of 20 on both
revisions, with the same survivor, and 99.6% of lines and 99.4% of branches
covered on both.

Own checks
----------

``make scan_sim`` shifts every scan chain of the flow's netlist in
Verilator. It reads the final netlist and the chain list that the stitching
step writes beside it (``SCAN_NETLIST`` and ``SCAN_CHAINS`` point it at
others, such as a netlist written from the placed database), the kit's
combinational cell models, our own two-state models of the scan flops and
clock gates, and the macro models. LVT and SLVT cells are read as their RVT
twins, because the kit has Verilog models for RVT only. With ``scan_en``
high and both clocks at 100 MHz, a walking one and then random data, each 64
cycles longer than the longest chain, go into all 16 scan inputs at once.
Then each clock runs alone for 64 cycles. In every cycle each flop that the
data has reached is compared with a model of its chain, which inverts at
every flop, and each scan output with the last stage of the model once the
chain is full. A wrong length, a break, two flops
in the wrong order, a wrong inversion or a flop on the wrong clock therefore
fails, and so does a scan flop of the netlist that is in no chain.

``make reset_sim`` runs the RTL in Icarus with every register unknown at the
start, both clocks running and every input idle. Each reset is applied at
its minimum length of four cycles of its own clock, alone and together. In
the together case both pins fall at once and each rises after its own
minimum. There are three sequences, which start with both resets, the core
reset and the register port reset, and then apply the others. From the end
of a reset, the control outputs of its domain are sampled on every falling
clock edge and must be 0 or 1. They are ``fc_valid``, ``xb_valid``,
``xb_sop``, ``xb_eop``, ``xb_err``, ``xb_nullify`` and ``arb_req_valid`` in
the core domain and ``reg_ack`` in the register port domain. The other
outputs are undefined until their first valid cycle or read. The
configuration outputs of the register block (port enables, TC maps,
reservations, pools and error injection) must be known too, once a core
reset has begun. The clock gate cell is taken
from the kit's sequential models, which Icarus reads in four states.

``make regport_sweep`` runs the register port by itself in Icarus, with its
synchronizers and the two reset synchronizers wired as in ``iqm``, against
a model of one core register whose reset value (0x40) differs from every
value written. Each case writes a new value and reads it back, and the core
reset pin falls during the handshake of one of the two accesses. The sweep
covers 53 phases of ``clk_reg`` against ``clk_core`` (19 ps apart), 58 reset
starts from 12.15 ns before to 39.15 ns after the access's
``core_acknowledge`` (0.9 ns apart, so the pin never falls on a core edge),
and reset lengths of 4 to 20 core cycles, 32 and 64. That is 116,812 cases,
split by phase over four simulations that take about 45 s together. The
master drives 4 ns after a ``clk_reg`` edge and sees ``reg_ack`` at the next
edge. Each case is checked as follows:

* (a) ``read_data`` does not change at a ``clk_reg`` edge that loads
  ``reg_rdata``, nor in the core cycle before it, which is the bound that
  the constraints put on every path between the clocks.
* (b) A read returns the register's value at the request, or the reset
  value when the core reset overlapped its handshake.
* (c) Every access gets exactly one rise of ``reg_ack``, and its handshake
  ends within 100 ``clk_reg`` cycles.
* (d) A write that was not yet acknowledged when the core reset began is in
  the register after the reset, as Core reset alone in the interface
  specification requires. Once ``reg_ack`` has risen, the reset value is
  accepted too.

The simulation has no delays, so check (a) compares the time of every
change of ``read_data`` with the time of every edge at which ``complete``
is high, instead of the captured values.

``make equiv_undecided`` takes the registers that sign-off's ``equiv`` check
lists as undecided in its points file, from the last full run of the same
revision, and decides each one from the synthesized netlist that the check
read and the final netlist. It follows the register's next-state cone back to
registers, macro outputs and ports in both. Where every gate of both cones is
a parity gate by its Liberty function (XOR, XNOR, inverter, buffer), each cone
is a constant plus the parity of a set of inputs, and both must give the same
set and constant. Other cones are evaluated for every input value, up to 24
inputs. A point of another kind, a missing file, a larger cone that is not a
parity tree, or a difference fails the check. Inputs are paired by register,
port or macro pin name, so a cone that reads a renamed register fails rather
than passes. The fault ``parity_input_swap`` of revision B's sign-off moves
one input of the tree of ``u_slice0.rank2_check[4]`` to another register, and
the check then fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``equiv_undecided``
     - revision B of run t22 round 2 with its synthesis under revision A's
       clone names, one undecided register (``u_slice0.rank2_check[4]``)
     - pass, the parity of 26 inputs in both netlists, 8 s
   * - ``equiv_undecided``
     - the same netlist with one input of that tree moved
       (``tests/cases/parity_input_swap.py``)
     - fail, as sign-off's ``faults`` check requires
   * - ``equiv_undecided``
     - both revisions of run t26, where sign-off's ``equiv`` check left no
       register undecided
     - pass, no point
   * - ``scan_sim``
     - netlist written from the placed database, 11,456 scan flops in
       chains of 758 or 759 flops and one of 74 on ``clk_reg``
     - pass, 1774 shift cycles, 58 s to build and under 1 s to run
   * - ``scan_sim``
     - netlists written from the placed and the clock tree databases of an
       earlier run, 10,285 scan flops in chains of 680 or 681 and one of 74
     - pass on both, 1618 shift cycles
   * - ``reset_sim``
     - RTL of fe06ea5
     - failed in the sequence that starts with both resets (see below)
   * - ``reset_sim``
     - RTL of 23fb9c3
     - pass in all three sequences, 5 s
   * - ``regport_sweep``
     - register port of db43a22, which cleared the acknowledge with the
       core reset and read again after it
     - fail, (a) at 919 of 116,865 captures in all 53 phases, and (d) in
       1,907 of 58,406 writes, 37 s
   * - ``regport_sweep``
     - register port of 07b2166, which let a falling request clear a held
       write inside the reset
     - fail, (d) in 2,277 of 58,406 writes, 41 s
   * - ``regport_sweep``
     - RTL of a49330b
     - pass, 116,812 cases, 40 s

When both resets start together from an unknown state, the core reset ends
about six ``clk_core`` cycles after the pin falls, but the register port
reset clears its request flop only at the third ``clk_reg`` edge. In
between, the core domain sampled an unknown request, and the clock-gated TC
map and reservation registers loaded unknown data. In silicon this is a
register write of random data, started by the power-up state of the
register port. Since 23fb9c3 the core domain takes ``rst_reg_n`` through a
reset synchronizer of its own and ignores the request while the pin is low,
and the simulation passes.
