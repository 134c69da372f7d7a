Protocol and pipeline models
============================

Two Murphi models, checked with rumur, cover the protocol of the block and
the pipeline that reads and writes its state. The first, ``model/messages.m``,
holds the messages between the link partner, the block and the central
arbiter for one port and VC: credits and UpdateFC, TLP arrival, eligibility,
requests, grants, request slots and credits, departure and the ordering rule.
A second configuration of it links two stations port to port, to check that
switches whose ports feed each other cannot deadlock. The second model, ``model/pipeline.m``, runs the allocator, the
link write queue, the queue table, the walker and the chase cycle by cycle,
one rule firing per clock edge. In both, a message or access that the
receiving state does not expect is an assertion failure.

``make model`` runs ``model/run_models.sh``. It builds every configuration in
``build/model`` (rumur, then ``cc -O2 -mcx16``, 4 threads by default, set by
``MODEL_THREADS``), runs it, and prints one line per run. A run that goes past
300 s fails. Each rejected alternative of the design is run as well, and must
report its counterexample, so every check has been seen to fail once. The
script exits non-zero if any run gives another result.

Messages model
--------------

We model one port and one VC with its three queues (posted, non-posted,
completion). The link partner sends a TLP only when its own credit test passes
on its own modulo counters, and the block takes the TLP at its end of TLP in
one step: credit check, storage, ordering stamp, enqueue and the pool borrow.
Eligibility follows later, oldest first within a queue. The requester
requests the oldest unrequested eligible TLP of a queue when the hold test
lets it. A queue with no requested and ungranted TLP requests in its own slot,
and any further request takes a shared credit of its class. The arbiter grants
each queue in request order. When it grants a queue's oldest request while
the queue has another, it returns one credit of the class (or, in the
``messages_credit_return`` run, returns each credit at any time after the
request). The egress sends granted TLPs in grant order, and departure repays
the pool first and advertises the rest.

Every ``MarkInterval`` posted grants, the non-posted and completion TLPs then
stored are marked, and a marked TLP skips the stamp test after ``SkipAfter``
more posted grants. The model uses 2 and 2 with stamps modulo 8, where the
design uses 32 and 96 with stamps modulo 256. In both, a TLP skips the test
after at most ``MarkInterval + SkipAfter`` posted grants (4 here, 128 in the
design), which comes before the distance can wrap
(``StampModulus - PostedHdrCap`` grants, 6 here and 160 in the design).

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - TLPs stored at once
     - 3 (2 with independent credit returns), in a 4-TLP buffer
     - 760 cells
   * - Reserved credits per queue
     - 1 header, and 1 data for posted and completion
     - ``RES``, default 4 and 32
   * - Pool
     - 2 header, 1 data, committed-space limit 31 quarter cells
     - ``POOL_HDR``, ``POOL_DATA``, 3040 quarter cells
   * - Header credits per queue (reserved plus borrowed)
     - at most 2
     - at most 96 posted, 127 otherwise
   * - Credit counters (``fc_hdr``, ``fc_data``)
     - modulo 4
     - modulo 256 and 4096
   * - Posted arrival and grant counters, stamps
     - modulo 8
     - modulo 256
   * - Marks
     - every 2 posted grants, skip after 2 more
     - every 32 posted grants, skip after 96 more
   * - Request slots
     - own slot per queue and 2 shared credits per class
     - own slot per queue and 8 shared credits per class
   * - TLP data credits
     - 1 for posted and completion, 0 for non-posted
     - from Length

The reference for order is kept beside the design state. At arrival, each
non-posted TLP or completion records the stored posted TLPs that it must
follow: all of them, none for a completion with RO, and those with its own ID
for a TLP with IDO. Its departure is an error while any of them is still
stored. Two IDs are enough to make the conservative IDO tracking matter.

The model checks these properties:

* Ownership: every stored TLP is in exactly one queue list or in the egress
  list, and a free buffer slot is in none.
* Credits: the partner's available credits never exceed what the block has
  advertised and not seen used, and stay within half the counter range. For
  every queue, advertised-unused plus stored credits equal reservation plus
  borrowed, for header and data. The pool, the per-queue caps and the
  committed space stay within their limits, and the reservations plus the
  pool fit the buffer. A TLP sent within credits that the block would drop is
  an error.
* Order: no non-posted TLP or completion leaves before an older posted TLP of
  its port and VC, unless RO or IDO allows it.
* Holds: a TLP is held only while a posted TLP that arrived before it is
  stored and ungranted, and never once ``MarkInterval + SkipAfter`` posted
  grants have passed it.
* Counters: posted arrivals minus grants equals the posted TLPs stored and not
  granted, the partner's consumed counters equal the block's received
  counters, and request credits plus credits held by the arbiter equal the
  shared credits of the class. With credits returned at the grant, the shared slots that the
  arbiter holds (requests of a queue beyond its first) equal the credits that
  the block has given up.
* Progress: from every reachable state the buffer can drain with every credit
  back, and the partner can come to send a TLP of every class (rumur
  liveness, which asks that such a state be reachable from every state).
  With the arbiter withholding every non-posted grant and credit, every posted
  TLP and completion can still leave.

Linked stations
~~~~~~~~~~~~~~~

The ``messages_cascade`` run has two stations of two ports each. Port 1 of
station 0 is linked to port 2 of station 1, and ports 0 and 3 face end points
that send posted TLPs across the station and the link, and take every TLP
sent to them. A TLP from an end point is requested toward the link port of
its station, and the arbiter grants it only while the other station has
advertised a credit for it. The grant then carries it through the crossbar
and the link into that station in one step. A TLP received over the link is
requested toward the end point. We scaled the design down to the smallest
case that deadlocks with shared request credits only: 1 shared posted
credit per station instead of 8, and 1 reserved header credit per posted
queue. The pool of 1 header credit per station lets a queue hold two TLPs, so
its second request takes the shared credit, and up to 6 TLPs are stored in
the two stations together. The deadlock needs a queue toward
the link that holds as many requested TLPs as its class has shared credits,
which the design allows with 8.

The same properties are checked, and the progress check now covers both
stations, so rumur also reports a state in which no rule can fire. The run
``bad_shared_request_credits``, with shared credits only and no pool, finds
the deadlock (see below).

Left out
~~~~~~~~

Left out of the messages model:

* TLPs of more than one cell, malformed TLPs, dropped TLPs, disabled ports
  and the restart of flow control at a port's enable. Cells and lists are in
  the pipeline model.
* More than one VC, and more than one port except in the linked stations.
  Ports and VCs have separate counters and queues.
* In the linked stations, non-posted requests, completions and IDs, the
  egress queue and link delay toward the other station, and a full end point.
  Posted TLPs alone fill the request credits of a class.
* Which TLPs the marks cover is checked only for TLPs not yet requested. A
  requested TLP no longer takes the stamp test, so the model drops its stamp
  and mark.
* The latch that keeps a released TLP released until its request. The model
  evaluates the hold test at the request, which can only hold a TLP longer.
* Lost UpdateFC DLLPs. A newer update overwrites one that the partner has not
  taken, which covers merging.
* Credit returns before the grant are checked with 2 TLPs stored, because
  with 3 the run takes longer than 300 s.
* A grant that reaches the block after the block has issued the queue's next
  request. The grant and the block's dequeue are one step, which is what the
  interface requires by counting a grant in cycle t before the request of
  cycle t (Arbiter link, Requests).

Pipeline model
--------------

The pipeline model starts at the write edge of the ingress, because capture,
header decode and ECC encode are a fixed delay that reads and writes no
table. At every edge the environment may write the next cell of the open TLP
or start a new TLP of 1 to ``MaxCells`` cells in a queue, may grant a queue
that has a requested TLP, and may hold back eligibility. The chase, data
read, walker, request, grant, link write queue, eligibility, ingress write
and prefetch refill then all act on the state at the start of the edge, as
the registers do.

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Banks, cells per bank
     - 2 banks of 4 cells (2 of 3 with two queues)
     - 4 banks of 256
   * - Queues
     - 1 (2 in the second run)
     - 24 at ``NUM_VC`` = 2
   * - TLP cells
     - 1 to 4 (1 to 3 with two queues)
     - 1 to 65
   * - Cells of stored and open TLPs
     - at most 4 (3 with two queues)
     - 760 by the credits
   * - Link write queue
     - 3 entries
     - small queue in front of the write ports
   * - Requested descriptors per queue
     - 2, credit returned with the grant
     - own slot and 8 shared per class, 36 descriptors at ``NUM_VC`` 1

A 4-cell TLP is the smallest with a middle entry, so it is the smallest that
makes the chase read a link entry and compete with the walker.

The model checks these properties:

* Ownership: every cell is exactly one of free in the bitmap, in a bank's
  prefetch register, or owned by a TLP. Owned cells never exceed the cells
  that the credits allow.
* Data: every link entry read by the chase or the walker has been written,
  belongs to the TLP the reader expects, and has the format the reader
  expects. A link entry is never written into a cell of another TLP. The
  ingress write and the egress data read never use one bank at one edge, since
  the data and check macros are single-port.
* Order: the egress reads each TLP's cells in order, and each cell belongs to
  the TLP being sent.
* Queue table: eligible plus waiting TLPs equal stored TLPs, requested TLPs
  never exceed eligible ones, and a queue is empty exactly when its walker has
  nothing to walk. The link write queue and the grant FIFO never overflow.
* Progress: from every reachable state every TLP can leave and the buffer
  empty.

Left out of the pipeline model:

* Four banks, and the choice of which two banks the allocator offers. With
  two banks both are always offered. The reserve of 264 cells for four banks
  is therefore not checked here.
* The two-deep prefetch and the offer registers. The model has one prefetch
  register per bank, loaded at the edge its cell is taken, and makes the pick
  at the write edge against the registered read bank of that edge.
* Ordering, credits and the arbiter link, which are in the messages model.
  Every eligible TLP may be requested, up to 2 per queue, which stands for
  the queue's own slot and one shared credit. The pipeline writes no ordering
  or request-slot state, so the own slot and the marks do not change it.
* ECC, malformed TLPs, resets and the register port.
* Two queues with 4-cell TLPs, which ran past 300 s (more than 10 million
  states), so the two-queue run has no middle entries.

Decisions
---------

The plan and the interface did not fix the following, and the models use
them. The specification should state each one.

#. When a TLP's last cell is read and the walker of its queue is still
   waiting to read that cell's last-cell entry, the egress does not free the
   cell. The walker frees it right after reading the entry. The TLP leaves,
   and its credits return, when that cell is freed. At most one cell per queue
   is held this way. See the first counterexample below.
#. An end of TLP and a grant for the same queue at one edge: the enqueue sees
   the queue after the dequeue. If that leaves the queue empty, the new TLP
   becomes the head and the walker's cursor directly, and no linking entry is
   written.
#. A TLP becomes eligible at the first edge at which none of its entries (its
   first-cell and middle entries and the linking entry in the previous TLP's
   last cell) was in the link write queue at the start of the edge.
#. Every link entry goes through the write queue. At each edge the queue
   writes its oldest entry of each bank, so entries of different banks can
   leave out of order. The RTL differs here: its queue of 16 entries writes
   one entry per cycle, oldest first in any bank, and the end of a TLP of
   four or more cells brings three entries, since the RTL writes a middle
   entry one cell later than the model. The bound on the RTL's queue (at
   most 9 entries wait) is derived in the specification and exercised by
   the bench's ``link_queue`` test, not by this model.
#. There is one walker for all queues. It makes one link read per edge,
   reads a last-cell entry only once the next TLP of the queue is eligible,
   loses to the chase on the same link macro, and retries at the next edge.
   The requester issues one request per edge.
#. Reset loads the prefetch register of each bank with that bank's cell 0
   and clears their bits in the bitmap, so a cell can be written in the first
   cycle after reset.
#. A bank whose prefetch register is empty loads the lowest free cell of the
   bank at the same edge, from the bitmap as it was at the start of the edge.
   A cell freed at edge E can therefore be written at edge E+2 at the
   earliest.
#. When both offered cells lie outside the registered read bank, the model
   tries both, so any tie-break in the RTL is covered.
#. The egress frees a cell at the edge that reads its data (apart from the
   held last cell of decision 1).
#. Request credits may come back before the grant, so the requested and
   ungranted TLPs of a class are not bounded by the request credits. The
   requester must also stop at the size of its descriptor table (one per
   queue and 8 per class). The models do not exercise this bound, since they
   return credits with the grant or hold at most 2 TLPs per queue.
#. A queue whose reservation is smaller than a TLP never gets that TLP,
   because the pool only re-advertises credits of TLPs that have arrived. Every
   queue that is enabled needs ``RES`` of at least 1 header credit, and posted
   and completion queues need data credits for the largest payload
   (Max_Payload_Size / 16). The default of 32 data credits covers 512 bytes.
#. A TLP is marked once, at the first mark after it is stored, and the
   ``SkipAfter`` grants count from that mark. Later marks do not restart
   the count. Marks fall at posted grant counts that are multiples of
   ``MarkInterval``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 3 TLPs, credit returned with the grant
     - 485,878
     - 54
     - no error
   * - ``messages_credit_return``
     - 2 TLPs, credits returned independently of grants
     - 686,556
     - 114
     - no error
   * - ``messages_np_withheld``
     - 3 TLPs, no non-posted grant or credit ever
     - 437,836
     - 52
     - no error
   * - ``messages_cascade``
     - 2 linked stations, posted only, 1 shared credit, pool of 1
     - 147,456
     - 95
     - no error
   * - ``pipeline``
     - 1 queue, 2 banks of 4 cells, TLPs of 1 to 4 cells
     - 1,394,660
     - 61
     - no error
   * - ``pipeline_two_queues``
     - 2 queues, 2 banks of 3 cells, TLPs of 1 to 3 cells
     - 174,165
     - 9
     - no error

Times are with 4 threads and leave out the build (about 10 s per run). Of
the rejected alternatives, ``bad_no_marks`` (743,335 states, 36 s) and
``bad_mark_interval`` (1,024,813 states, 47 s) take longest, and the rest
stop within 10 s. The whole ``make model`` takes about 12 minutes.

Counterexamples
---------------

Each counterexample below comes from a run of a rejected alternative, which
``make model`` repeats, and names the test that the testbench must have for
it.

.. list-table::
   :header-rows: 1

   * - Run
     - Error found
     - Test
   * - ``bad_free_last_cell_at_read``
     - walker reads a last-cell entry of a freed cell
     - link: TLP granted and freed before its successor is eligible
   * - ``bad_eligible_at_end_of_tlp``
     - walker reads a last-cell entry before it is written
     - link: back-to-back 2-cell TLPs of one queue with entries in one bank
   * - ``bad_two_cell_first_entry``
     - walker reads a first-cell entry that is never written
     - link: 1-cell then 2-cell TLP of one queue, both requested
   * - ``bad_enqueue_before_dequeue``
     - a queue loses a TLP, which is never requested
     - queue: end of TLP in the cycle its queue's last requested TLP is granted
   * - ``bad_pick_ignores_read_bank``
     - ingress write and egress read in one bank at one edge
     - allocator: cells alternating banks while the egress streams
   * - ``bad_cell_limit``
     - no offered cell outside the read bank
     - allocator: one bank full while the egress reads another, largest pools
   * - ``bad_stamp_modulus``
     - a completion is held with no older posted TLP left
     - ordering: stamp wrap with more stored posted TLPs than the stamp range
   * - ``bad_no_posted_data_reservation``
     - the partner can never send a posted TLP
     - credits: largest TLP into a queue at its smallest reservation, pool borrowed
   * - ``bad_shared_request_credits``
     - two linked stations deadlock
     - ``cascade``: posted request credits taken by TLPs toward a link without credits
   * - ``bad_no_marks``
     - a completion is held after 6 posted grants
     - ordering: relaxed completion reaches the requester after 200 posted grants
   * - ``bad_mark_interval``
     - a completion is held with no older posted TLP left
     - ordering: the relaxed completion case of ``bad_no_marks``
   * - ``bad_skip_after``
     - a read leaves ahead of an older posted write
     - ordering: read behind 96 stored posted writes, posted grants spaced out
   * - ``bad_grant_seen_late``
     - a request credit is lost
     - request: grant of a queue's only request in the cycle of its next request

**Last cell freed before the walker reads it.** This one was not in the
design review. A 3-cell TLP A of queue 0 is written and requested. A 1-cell
TLP B of the same queue ends while A is still stored, so B's linking entry is
written into A's last cell. The arbiter grants A in the next cycle, and the egress
sends A and frees its last cell 5 cycles after the grant. B becomes eligible
6 cycles after its end of TLP, within the 8 that the interface allows, and
only then may the walker read A's last-cell entry to step to B. By that time
the cell is free,
and once it is reallocated its entry is rewritten, so the walker follows a
pointer of another TLP. Decision 1 fixes it. The test writes a multi-cell
TLP and then a short TLP in one queue, grants the first as soon as it is
requested, and keeps the link write queue busy in the same bank so that the
second becomes eligible late. Every TLP of the queue must then leave intact,
and ``FREE_CELLS`` must come back to 1024.

**Eligible before the linking entry is written.** This is review finding R8.
Two 2-cell TLPs of one queue arrive back to back. The second TLP's first-cell
entry and the linking entry in the first TLP's last cell both fall in bank 0,
so the linking entry leaves the write queue one edge later. If the TLP were
eligible at its end of TLP, the walker would read the linking entry before it
is written.

**Two-cell TLP without a first-cell entry.** This is review finding R11. A
1-cell TLP is followed by a 2-cell TLP in one queue. The walker steps to the
second TLP through the first one's last-cell entry, which gives only the
first cell and the count, and then needs the first-cell entry for the second
cell. The rule that skips the second-to-last entry must start at 3 cells.

**Enqueue and dequeue at one edge.** A 1-cell TLP A is requested, and a 1-cell
TLP B of the same queue ends at the edge at which A is granted. An enqueue
that sees the queue before the dequeue links B behind A, while the dequeue
leaves the walker with nothing to walk, so B is stored and never requested.
Decision 2 fixes it.

**Write against the wrong read bank.** This is review finding R1. An
allocator that picks its cell without regard to the registered read bank
writes bank 0 at the edge at which the egress reads a cell of bank 0.

**Reserve.** With 5 of the 8 cells allowed, TLPs of 1, 3 and 1 cells are
stored, and four of their cells fill bank 1. The egress frees the cell of the
first TLP in bank 1 and then reads bank 0. The next cell written finds bank 0
being read and bank 1's prefetch register still empty, because the freed cell
reaches it one edge too late. With 4 cells
allowed, a reserve of exactly one bank, no write ever finds both offered
cells unusable. The model has one prefetch register per bank and no choice of
offered banks, so this does not check the reserve of 264 cells that the
specification derives for four banks.

**Stamp wrap.** This is review finding R3. With posted counters modulo 2 and
up to 2 posted TLPs stored, a read that arrives behind two stored posted
writes gets stamp 2, which reads as 0, equal to the posted grant count, so
the hold test lets it go ahead of both writes. The run now stops earlier, at
a relaxed completion that passes at arrival and, after one posted grant, is
held behind a posted write that arrived after it, since the distance wraps
in the same way. With counters modulo 8 and at
most 2 posted header credits per queue, the order holds and no TLP is held
without cause in every state.

**Shared request credits between linked stations.** With shared credits
only, the end point at port 0 sends X1, which crosses into station 1 and
waits there at port 2, unrequested. The end point at port 3 sends Y1, which
crosses into station 0 and waits at port 1. The end points then send X2 and
Y2, and each is requested and takes the only posted credit of its station.
X2 needs a credit of port 2, which X1 holds, and Y2 needs one of port 1, which
Y1 holds. X1 and Y1 cannot be requested without a credit, so no rule can fire.
This is the deadlock that the interface gives as the reason for the own slot
(Arbiter link, Requests). With the own slot, X1 and Y1 are requested at once,
and the run with a pool (so that a queue holds two TLPs and also takes the
shared credit) finds no error. The ``cascade`` testbench run gives the block
the state of station 0 in this trace at full size. Posted TLPs toward a port
whose destination has no link credits hold all 8 posted request credits, and
posted TLPs then arrive on the linked port for another port. Each of them
must be requested in its queue's own slot and leave, and every request
credit must come back once the link credits return.

**Stamp wrap while a TLP waits.** With marks turned off, a completion with
IDO passes at arrival and is then left unrequested while 6 posted TLPs are
granted, and 2 more are stored. The distance reads (0 - 6) modulo 8 = 2, so
the completion is held although nothing it must follow is left. In the
design this takes 160 posted grants. The reference model's self-test has
the same case at full size: a relaxed completion queued behind 10
completions, 9 of them requested and held, reaches the requester after 200
posted grants with 60 posted TLPs stored, and must be requested at once.
With marks every 5 posted grants instead of 2 (``bad_mark_interval``) the
skip comes after up to 7 grants, later than the wrap at 6, and a completion
is held for a grant with no older posted TLP left.

**Skip before the older posted TLPs leave.** With ``SkipAfter`` 0, one posted
TLP is granted, two more are stored, and a read arrives behind them. The
next posted grant marks the read, which skips the stamp test at once, is
requested and granted, and leaves with one older posted write still stored. ``SkipAfter`` must cover the posted TLPs that
can be stored at a mark, which is what the 96 header credits of a posted
queue bound. The model also passes with ``SkipAfter`` one less than
``PostedHdrCap``, because the grant that marks a TLP has already taken one
posted TLP out, so 96 leaves a margin of one grant.

**Grant that crosses a request.** With the grant reaching the block one step
after the arbiter makes it, a completion A is requested in its queue's own
slot and granted. Before the block sees the grant, completion B of the same
queue is requested. The block still counts A, so B takes a shared credit,
while the arbiter, which has no ungranted request of the queue, puts B in
the own slot. The credit is never returned. The interface therefore fixes
how both sides count (Arbiter link, Requests). A grant in cycle t comes
before the request of cycle t, and the test issues the next request of a
queue in the cycle of the grant of its only request, and in the cycle
before, and checks that all 8 credits of the class can still be taken.

**Reservation smaller than a TLP.** With no reserved data credits in the
posted queue, the partner never gets a data credit for it, since the pool
only re-advertises credits of TLPs that arrived. Decision 11 follows from it.

The check with the arbiter withholding every non-posted grant and credit
(review finding R4) found no error. The testbench keeps its own test for it:
posted and completion traffic must flow while the arbiter model grants no
non-posted request.
