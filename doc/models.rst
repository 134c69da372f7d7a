Protocol and pipeline models
============================

Two Murphi models, checked with rumur, cover the protocol of the block and
the pipeline that reads and writes its state. The first, ``model/messages.m``, holds the messages between the link partner,
the block and the central arbiter for one port and VC: credits and UpdateFC,
TLP arrival, eligibility, requests, grants, request credits, departure and
the ordering rule. The second, ``model/pipeline.m``, runs the allocator, the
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
lets it and a request credit of its class is left. The arbiter grants each
queue in request order, the egress sends granted TLPs in grant order, and
departure repays the pool first and advertises the rest.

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
     - at most 127
   * - Credit counters (``fc_hdr``, ``fc_data``)
     - modulo 4
     - modulo 256 and 4096
   * - Posted arrival and grant counters, stamps
     - modulo 4
     - modulo 256
   * - Request credits per class
     - 2
     - 8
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
* Counters: posted arrivals minus grants equals the posted TLPs stored and not
  granted, the partner's consumed counters equal the block's received
  counters, and request credits plus credits held by the arbiter equal 2 per
  class.
* Progress: from every reachable state the buffer can drain with every credit
  back, and the partner can come to send a TLP of every class (rumur
  liveness, which asks that such a state be reachable from every state).
  With the arbiter withholding every non-posted grant and credit, every posted
  TLP and completion can still leave.

Left out of the messages model:

* TLPs of more than one cell, malformed TLPs, dropped TLPs and disabled
  ports. Cells and lists are in the pipeline model.
* More than one port or VC. Ports and VCs have separate counters and queues.
* The latch that keeps a released TLP released until its request. The model
  evaluates the hold test at the request, which can only hold a TLP longer.
* Lost UpdateFC DLLPs. A newer update overwrites one that the partner has not
  taken, which covers merging.
* Credit returns before the grant are checked with 2 TLPs stored, because
  with 3 the run takes longer than 300 s.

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
     - 8 per class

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
  Every eligible TLP may be requested.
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
   leave out of order.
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
   requester must also stop at the size of its descriptor table (8 per class
   in the plan). The models do not exercise this bound, since they return
   credits with the grant or hold at most 2 TLPs per queue.
#. A queue whose reservation is smaller than a TLP never gets that TLP,
   because the pool only re-advertises credits of TLPs that have arrived. Every
   queue that is enabled needs ``RES`` of at least 1 header credit, and posted
   and completion queues need data credits for the largest payload
   (Max_Payload_Size / 16). The default of 32 data credits covers 512 bytes.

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
     - 319,008
     - 21
     - no error
   * - ``messages_credit_return``
     - 2 TLPs, credits returned independently of grants
     - 391,608
     - 46
     - no error
   * - ``messages_np_withheld``
     - 3 TLPs, no non-posted grant or credit ever
     - 220,438
     - 15
     - no error
   * - ``pipeline``
     - 1 queue, 2 banks of 4 cells, TLPs of 1 to 4 cells
     - 1,394,660
     - 55
     - no error
   * - ``pipeline_two_queues``
     - 2 queues, 2 banks of 3 cells, TLPs of 1 to 3 cells
     - 174,165
     - 9
     - no error

Times are with 4 threads and leave out the build (about 10 s per run). The
whole ``make model`` takes about 5 minutes.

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
     - a read leaves ahead of two older posted writes
     - ordering: stamp wrap with more stored posted TLPs than the stamp range
   * - ``bad_no_posted_data_reservation``
     - the partner can never send a posted TLP
     - credits: largest TLP into a queue at its smallest reservation, pool borrowed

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
up to 2 posted TLPs stored, two posted writes are stored, and a read arrives
with stamp 2, which reads as 0, equal to the posted grant count. The hold
test lets it go, and it leaves ahead of both writes. With counters modulo 4
and at most 2 posted header credits per queue, the same ratio as 256 and 127,
the order holds in every state.

**Reservation smaller than a TLP.** With no reserved data credits in the
posted queue, the partner never gets a data credit for it, since the pool
only re-advertises credits of TLPs that arrived. Decision 11 follows from it.

The check with the arbiter withholding every non-posted grant and credit
(review finding R4) found no error. The testbench keeps its own test for it:
posted and completion traffic must flow while the arbiter model grants no
non-posted request.
