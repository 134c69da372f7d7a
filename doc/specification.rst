Bowfell-IQM specification
=========================

Bowfell-IQM is the ingress queue manager of one x16 station of a PCIe Gen5
switch, and the switch holds nine of them. TLPs arrive from the data link
layer as 64-byte cells on a 512-bit stream, are stored in a 64 KB shared
buffer, and wait in linked lists, one list per queue, until the central
arbiter grants them. A granted TLP leaves for the crossbar as back-to-back
cells. The block advertises its buffer space to the link partner as
flow-control credits and keeps PCIe ordering between the posted, non-posted
and completion queues of each port and VC. It is built on ASAP7 at 1.0 GHz.

What is seen at the ports and registers is given in the Bowfell-IQM
interface document, and this document does not repeat it. Here we explain how
the block produces that behaviour, and derive the sizes, margins and budgets
that the implementation has to meet. Where a figure will only be known from a
later run (the placed cell count, the final outline), we give the planned
estimate and say so. Figures that rest on the typical-only Liberty views of
the SRAM macros are marked as estimates.

Overview and data flow
----------------------

One cell enters and one cell leaves in every cycle, so the block moves
512 Gb/s each way at 1.0 GHz. Sixteen lanes at 32 GT/s carry 504 Gb/s after
128b/130b coding, and that sets the clock.

A cell is captured at the south edge, split into four 128-bit slices, and each
slice runs straight up its own channel. The header bits of the first cell go
sideways to the control column in the middle, where the header is decoded,
the credit check is made, and a free cell is picked. The cell is written into
one of four banks three edges after capture. When the last cell of a TLP is
written, the TLP is linked into its queue. Once its link entries are stored,
the requester offers it to the arbiter. A grant starts the egress pipeline,
which follows the cells of the TLP through the link entries, reads each cell
from its bank, corrects it, and sends it from the north edge to the
crossbar. The cell is then freed, and when the last cell is freed the TLP's
credits are returned.

Names and numbering
-------------------

.. list-table::
   :header-rows: 1

   * - What
     - Name or rule
   * - Top module
     - ``iqm`` for revision A, and ``iqm_eco`` for revision B, which is the
       ECO on the routed ``iqm`` database
   * - Sizing parameter
     - ``NUM_VC``, VCs per port, 1 to 3 accepted, 1 as built (see the cell budget)
   * - Port and VC pair
     - pv = port x ``NUM_VC`` + vc, 8 pairs at ``NUM_VC`` = 2
   * - Queue
     - q = pv x 3 + class, class 0 posted, 1 non-posted, 2 completion,
       6 bits at every ``NUM_VC``
   * - Cell pointer
     - 10 bits, bank in bits 9:8 and index in bits 7:0
   * - Clocks
     - ``clk_core`` at 1.0 GHz, ``clk_reg`` at 100 MHz and asynchronous to it
   * - Modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - Macro instances
     - ``u_slice<k>.u_bank<b>.u_ram`` (data), ``u_check.u_bank<b>.u_ram``
       (check bits), ``u_link.u_bank<b>.u_ram`` (link entries)

Storage
-------

Cells and banks
~~~~~~~~~~~~~~~

A cell holds 512 data bits and 64 check bits, one (72,64) SEC-DED code word
per 64-bit word. There are four banks of 256 cells. Bank b takes one data
macro in each slice (slice k holds bits 128k to 128k+127 of every cell), one
check macro, and one link macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Holds
     - Ports
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.0
     - 128 data bits of 256 cells
     - one read or write port
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 64 check bits of 256 cells
     - one read or write port
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - link entries of 256 cells, two to a word
     - one read and one masked write port

The data and check macros of a bank share one address, chip enable and write
enable, so a bank is read or written in a cycle, never both. The bank is the
unit that the allocator and the egress must keep apart.

Link entries
~~~~~~~~~~~~

Every cell has a 32-bit link entry in the link macro of its own bank. The
entry of cell index i sits in word i[7:1], in bits 31:0 when i[0] is 0 and in
bits 63:32 when it is 1, and the write mask covers only that half. There are
three formats, and the reader always knows which one it reads from the cell
count of the TLP.

.. list-table:: Entry of a TLP's last cell, written when the next TLP of the same queue has been fully written
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - first cell of the next TLP of the queue
   * - 16:10
     - size of the next TLP: its cells minus one (1 to 64) for two or more
       cells, and for one cell 110 followed by its data credits (0 to 15), or
       111000 followed by bit 8 of its data credits (16 to 256)
   * - 22:17
     - destination of the next TLP
   * - 30:23
     - ordering stamp of the next TLP, or bits 7:0 of its data credits when
       the size field is 111000x
   * - 31
     - nullify flag of the next TLP (malformed)

.. list-table:: Entry of a TLP's first cell, for TLPs of two or more cells, written when the TLP has been fully written
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - second cell
   * - 19:10
     - last cell
   * - 28:20
     - data credits of the TLP
   * - 31:29
     - zero

.. list-table:: Entry of a middle cell, from the second to the third-to-last, written when the cell after next arrives
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - next cell
   * - 31:10
     - zero

In a TLP of three or more cells the entry of the second-to-last cell is never
written, because the first-cell entry already names the last cell. A middle
entry waits for the cell after next, because only then is the cell known not
to be the second-to-last. In a two-cell TLP the first cell is also the
second-to-last, and its first-cell entry is written. For example, a five-cell
TLP in cells 0x012, 0x1A0, 0x2F3, 0x305 and 0x014 writes the first-cell entry
of 0x012 (second 0x1A0, last 0x014) and the middle entries of 0x1A0 (next
0x2F3) and 0x2F3 (next 0x305). Cell 0x305 gets no entry. Cell 0x014 gets its
last-cell entry when the next TLP of the queue has been written. The egress
takes 0x012, 0x1A0 and 0x014 from the descriptor and reads two middle entries.

Every TLP carries the data credits that the ingress charged it at admission
(0 to 256), so that it returns exactly those when it leaves. A TLP of two or
more cells keeps them in its first-cell entry. A one-cell TLP has no entry of
its own until the next TLP of its queue arrives, so its count goes into the
size field of the entry that links it, which a one-cell TLP otherwise leaves
nearly unused. A well-formed one-cell TLP has at most 4 data credits (52 bytes of
payload behind a 12-byte header), and 15 fit. Only a malformed one-cell TLP,
whose ``in_eop`` came before its header's cell count, can have 16 or more,
and then the count also takes the place of the stamp. That TLP takes its
stamp later instead (see Stamps). A TLP that becomes the requester's cursor
directly, because its queue holds no unrequested TLP, gets its count from the
ingress with the rest of its descriptor.

For example, a one-cell read is linked with size 1100000b, and a one-cell
write of 3 data credits with 1100011b. A write whose header gives 256 DW of
payload (64 data credits), but whose ``in_eop`` comes on its first cell, is
linked with size 1110000b and 0x40 in the stamp field.

The chase reads only the link macro of its cell's bank, while a walker read,
whose enables wait for neither its address nor its bank, reads every link
macro that the chase leaves free. At any edge no link macro is read, one is
read for the chase, or all four are read.

The link macros carry no check bits, so a flipped bit in a stored entry is
not detected. It can send the cells of another TLP, free a cell twice, or
change the data credit count of a first-cell or linking entry. The
entries fill the 64-bit words, so check bits would need a second macro in
every bank, and we accept the risk and state it in the integration notes.

Free cells, queue table and eligibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Free cells are a 1024-bit bitmap in flops, one bit per cell. The queue table
holds for every queue the head TLP's first cell and descriptor, the tail
TLP's last cell, and the counts of stored, eligible and requested TLPs. A
descriptor is the first, second and last cell, the cell count, the
destination, the stamp, the data credits and the nullify flag of a TLP.

Link entries go through one write queue of 16 entries in front of the four
link macros. A cycle can bring up to three entries: the middle entry that a
written cell completes, and the first-cell entry and the linking entry of a
TLP that ends. The last cell of a TLP of four or more cells brings all three.
In the five-cell example above, the write of 0x014 brings the middle entry of
0x2F3, the first-cell entry of 0x012 and, when the queue of the TLP holds an
unrequested TLP, the entry that links the new TLP into that TLP's last cell.
The write queue takes up to three entries at E4 and writes its oldest entry at
every edge, one per cycle whatever its bank, so it makes no difference whether
the entries fall in one bank or in four. The last entry of an end carries the
end marker. A TLP becomes eligible only once its own entries and the entry
that links it into its queue have left the write queue, so a reader never
needs a bypass from the write queue.

The queue has no full flag, so its depth must cover the worst case. Take the
last cycle that starts with the queue empty and the n cycles from there to any
later cycle. The queue is not empty in the n - 1 cycles after the first, so it
writes n - 1 entries. A TLP whose first cell is written in the run brings at
most one entry per cell, because its first three cells bring none and its end
brings two. A TLP that was already open brings at most one entry per cell
written in the run, plus two at its end. One cell is written per cycle and at
most four TLPs are open, one per port, so the run brings at most n + 8
entries, and the queue never holds more than 9 after an edge. The 16 entries
leave 7 spare. Four ports that end TLPs of four or more cells in four
consecutive cycles, each behind an unrequested TLP of its queue, reach the 9.
Each of these ends brings three entries and the queue writes one, so it holds
3, 5, 7 and 9 entries after the four edges, and the last TLP's linking entry
has 8 entries ahead of it.

The end of a TLP is registered at E3 and its entries enter the queue at E4.
With k entries ahead of its last entry after E4 (the linking entry, or the
first-cell entry when there is no linking entry), that entry is written at
E5 + k, and the TLP is eligible from the next cycle. For an ``in_eop`` on the
pins in cycle e, that is cycle e + 5 + k. We have k = w + p - 1, where p is
the number of entries that the cycle of the end brings (at most 3) and w is
the number of entries of earlier cycles still waiting after E4. An entry
pushed in the cycle before the end is written at E4 and does not count in w.
The figures are:

.. list-table::
   :header-rows: 1

   * - Write queue at the end
     - k
     - Eligible from cycle
   * - nothing from earlier cycles waits (w = 0)
     - at most 2
     - e + 7
   * - one entry of an earlier cycle waits (w = 1)
     - at most 3
     - e + 8
   * - full case above (w + p = 9)
     - 8
     - e + 13

Without contention for the write queue a TLP is therefore eligible at most 8
cycles after its ``in_eop``, and at most 13 cycles after it in any case. A
one-cell TLP that goes straight to the cursor, because its queue holds no
unrequested TLP, has no entry and is eligible from cycle e + 4. The pipeline
model writes a middle entry when the next cell arrives and writes the oldest
entry of each bank at every edge (Protocol and pipeline models, Decisions), so
an end never brings three entries there, and neither this depth nor the 13
cycles are checked by it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``iqm_ingress``
     - input sideband, header decode, one TLP context per port, cell count
       check, credit check, error injection timing
   * - ``iqm_header_decode``
     - class, cell count, credits, TC, RO, IDO and ID from the first 32
       bytes of a cell
   * - ``iqm_slice`` (4)
     - one 128-bit slice: input ranks, ECC encode, write data, four data
       macros, bank read mux, read capture, decode and correction, crossbar
       output register
   * - ``iqm_check``
     - the four check macros, their read mux, the check-bit buses to and from
       the slices
   * - ``iqm_alloc``
     - free bitmap, per-bank prefetch, the write bank pick
   * - ``iqm_link``
     - the four link macros, their write queue, the choice between chase and
       walker on each read port
   * - ``iqm_queue``
     - queue table, enqueue at the end of a TLP, dequeue on grant
   * - ``iqm_order``
     - posted arrival and grant counters per pv, stamps, the RO and IDO pass
       decision, the marks that bound a hold
   * - ``iqm_credit``
     - reservations, shared pool, borrowing and repayment, committed space,
       UpdateFC scheduling
   * - ``iqm_request``
     - the walker, request issue in each queue's own slot or against the
       request credits of its class, the table of requested descriptors
   * - ``iqm_egress``
     - grant register and FIFO, pointer chase, bank read pointer, crossbar
       sideband, freeing read cells, credit release
   * - ``iqm_regport``, ``iqm_csr``
     - the ``clk_reg`` handshake, and the registers in ``clk_core``
   * - wrappers
     - one per macro type, the clock gate, the two-flop synchronizer, the
       reset synchronizer

Ingress pipeline
----------------

We count edges from the capture of a cell. The input register is split by
slice, so each 128-bit slice of ``in_data`` is registered at the south end of
its own channel and never runs sideways.

.. list-table::
   :header-rows: 1

   * - Edge
     - Slices
     - Control column
   * - E1
     - capture ``in_data`` (rank 1)
     - capture the sideband
   * - E2
     - rank 2 holds the data and the 16 check bits of the two words
     - register the decoded header, the credit and drop decision
   * - E3
     - rank 3 holds rank 2 with the error injection applied
     - register the write command of the cell and any end of TLP
   * - E4
     - the cell is written into the picked bank
     - the link write queue takes the entries of the cell

The header decode needs about 100 bits from the first 32 bytes, which lie in
slices 0 and 1. It runs in the control column from the rank 1 registers. The
allocator offers two prefetched cells from two different banks, both
registered. In the cycle before E4 it picks the one whose bank is not the
bank being read at E4. The read bank of E4 is held in the egress's registered
read pointer a full cycle ahead, so the pick is always made against the right
edge.

The ingress counts each port's cells against the cell count of the header.
Cells beyond it are not written. A TLP that ends early or late is stored
with the cells it has, is marked malformed in its descriptor, and leaves with
``xb_nullify`` on its last cell. A malformed TLP therefore never holds more
cells than its credits cover, and no list is corrupted. A dropped TLP writes
no cell.

Error injection flips the armed bits in the rank 2 to rank 3 transfer of the
first cell that will be written after the ``INJECT`` write completes. The
check bits are computed at E2 from the unmodified data, so a single flip is
corrected on the read and a double flip is uncorrectable.

Egress pipeline
---------------

We count edges from the edge G0 that samples the grant.

.. list-table::
   :header-rows: 1

   * - Edge
     - Work
   * - G0
     - the grant is registered
   * - G1
     - the descriptor is taken from the requester's table, the cell pointer is
       registered, and where a middle entry is needed the pointer addresses
       the link macros
   * - G2
     - the data and check macros of the pointer's bank read the cell
   * - G3
     - each slice captures its bank mux output, and the check column's mux
       output
   * - G4
     - decode and correction load the crossbar output register, and the
       sideband register is loaded with it

The grant is on ``arb_gnt_valid`` in cycle 0 and is sampled at the end of
it (G0). Edges G1 to G4 end cycles 1 to 4, so the first cell is on
``xb_data`` in cycle 5. That is one cycle under the 6 that the block may
take. The data read trails the link read of the same cell by one cycle, so
the bank read at any edge is known from a register a full cycle ahead.

A TLP of n cells streams cells in consecutive cycles. Its first, second and
last cells come from the descriptor, and only the middle cells from the
second to the third-to-last need a chase read, so a TLP of up to three cells
needs none. Successive granted TLPs follow each other with no idle cycle,
because the next descriptor is taken in the cycle that the last cell's
pointer is registered.

A cell is returned to the bitmap after its read. The TLP's credits are
returned after its last cell has been sent and freed, which the cell budget
below needs. The release takes one header credit and the data credits that
the ingress charged, which the descriptor carries from the ingress through
the link entries, the requester's cursor and its table of requested
descriptors. Nothing read from the data banks enters the release, so an
uncorrectable error in a header word flags its cell and the credits come back
exactly as they were taken. The egress reads the count from the table in the
cycle after it takes the descriptor, which keeps the extra bits off the path
from the table to the read pointer. The table slot is offered again from
that cycle, so it can be written two edges after the take at the earliest
and still holds the count.

The two one-cycle loops
-----------------------

Two loops must close in one cycle at the slow corner (SS, 0.63 V, 100 C).
Everything else is pipelined. We plan the paths with the figures below, all of
them estimates until the first placed timing.

.. list-table::
   :header-rows: 1

   * - Item
     - Planning figure
   * - macro clock to output, typical view
     - 218 ps, taken as 240 ps with the 10% derate of a typical-only view
       (estimate)
   * - macro setup
     - 50 ps (estimate)
   * - flop clock to output, setup (scan flop, LVT, SS)
     - 65 ps, 25 ps
   * - one gate level with its load
     - 25 ps
   * - buffered wire on M4 to M7
     - 0.4 ps per um
   * - setup uncertainty
     - 30 ps

Pointer chase
~~~~~~~~~~~~~

The chase runs from a link macro's read data through the entry format select
to the next read address of the link macros. All four link macros sit in the
control column, at most about 60 um apart, and share one clock branch, so the
loop sees no skew.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - link macro clock to output (estimate)
     - 240
   * - wire to the select logic, 40 um
     - 16
   * - entry half and bank select (registered address bit 0 and bank)
     - 75
   * - chase or descriptor pointer, end-of-TLP select (the count compare is registered)
     - 50
   * - chase or walker choice per read port, read enable decode
     - 50
   * - buffering to four macros and wire, 60 um
     - 49
   * - macro setup (estimate)
     - 50
   * - setup uncertainty
     - 30
   * - total, against 1,000
     - 560

The walker uses the same read ports and the same structure. Its step from a
last-cell entry to the first cell of the next TLP is the same kind of loop,
and it must also close in one cycle, because a queue of one-cell TLPs needs
one walker read per cycle.

Write allocation
~~~~~~~~~~~~~~~~

Every cycle the allocator picks between its two offered cells the one outside
the registered read bank, and the picked bank's prefetch moves up into the
offer. Each bank refills its prefetch from its 256 bitmap bits by a
find-first that clears the bit it takes. At times all writes go to one bank,
so every bank's refill sustains one cell per cycle. The loop holds only
flops and sits in the control channel.

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - flop clock to output (bitmap, offers, read bank)
     - 65
   * - find-first over 256 bits (in parallel with the pick, 100 ps)
     - 250
   * - clear of the taken bit, merge with the freed cell
     - 75
   * - fanout of the take signal to 256 flops
     - 50
   * - wire over the bitmap, about 40 x 40 um
     - 30
   * - setup and uncertainty
     - 55
   * - total, against 1,000
     - 525

Other paths at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The remaining long paths are pipelined, but they carry wires across the
block. The macros are clocked 30 ps ahead of the registers (see Clocking),
which costs 30 ps on paths into a macro and gives 30 ps back on paths out.

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate (ps)
     - Made of
   * - pick to the bank pins of the farthest data macro
     - 418
     - 65 flop, 100 pick and bank mux, 75 buffering to 20 macros, 68 wire
       over 170 um, 50 macro setup, 30 early macro clock, 30 uncertainty
   * - data macro read to slice capture
     - 351
     - 210 macro output less the early clock, 50 bank mux, 36 wire over
       90 um, 55 setup and uncertainty
   * - check macro read to slice capture
     - 408
     - 210 macro output, 50 mux, 25 buffer, 68 wire over 170 um, 55 setup
       and uncertainty
   * - rank 3 check bits to the check macros
     - 268
     - 65 flop, 68 wire, 25 buffer, 50 macro setup, 30 early clock,
       30 uncertainty
   * - decode, uncorrectable flag to the sideband register
     - 557
     - 65 flop, 210 syndrome, 75 detect, 52 wire over 131 um, 25 OR of four
       slices, 50 revision B flag, 25 nullify, 55 setup and uncertainty
   * - header decode, rank 1 to the control column
     - 472
     - 65 flop, 52 wire, 25 buffer, 75 prefix skip, 200 cell count, 55 setup
       and uncertainty

The revision B path has 443 ps of slack in this estimate, so its two added
gate levels fit without a new stage.

Credits
-------

Borrowing and repayment
~~~~~~~~~~~~~~~~~~~~~~~

Each queue has reserved header and data credits (``RES``), and the station
has one shared pool. A queue advertises its reservation when its port is
enabled. When a TLP is accepted, the queue borrows the TLP's credits from the
pool and advertises them again at once, if the pool, the queue's limits
(127 header credits, 96 for a posted queue, and 2047 data credits) and the
committed space all allow it. Otherwise its
advertised credits shrink by the TLP's. When a TLP leaves, the queue repays
what it borrowed first and advertises the rest again. So a queue always
offers at least its reservation while it is idle, and a busy queue keeps
streaming at full rate as long as the pool has room.

For example, take a queue with 4 header and 32 data credits reserved and a
pool of one header credit. TLP A (1, 2) is accepted and borrowed, so the
cumulative counters go from (4, 32) to (5, 34). TLP B (1, 2) finds the pool's
header credit in use and is not advertised again. A leaves and repays, and
the counters stay (5, 34). B leaves with nothing borrowed, and the counters
become (6, 36). The partner has seen 2 TLPs of (1, 2), so it again holds
exactly the reservation.

UpdateFC sends the cumulative allocated counters of one marked queue per
cycle, round robin, so a lost or merged update does no harm.

Port enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

The ingress, the credit check and UpdateFC act on the port's enable in effect
(``port_on`` in ``iqm_credit``), not on the ``PORT_ENABLE`` bit. A cleared bit
clears ``port_on`` two edges after the edge W that writes it, at any time. Only
a small sequencer sets ``port_on``. It works on one port at a time and one
queue per cycle, and acts only on an idle port.

Once a disabled port is idle, the sequencer drains its queues. Each queue's
reserved and borrowed credits leave the committed space, the borrowed ones
also go back to the pool, and the queue's available and consumed counters are
set to zero. A port whose bit is set is loaded once it is idle and drained.
The sequencer writes each queue's reservation (a posted reservation above 96
header credits is loaded as 96), and sets ``port_on`` if the reservations fit
in the committed space. Flow control therefore starts again at the next
enable, as it does in the link partner after its link was down, and the first
UpdateFC of each queue carries its reservation, plus the credits borrowed for
TLPs accepted before it.

For example, the link of port 1 drops and retrains while one of its queues
has advertised 100 header credits and received 68. The partner starts again
from 0 consumed. Had the block gone on from 100, the partner would take 100
credits from its first update, and its 33rd TLP would be dropped as a
flow-control error. With the counters zeroed, the first update carries the
reservation and both sides agree.

A port stays counted in the committed space (``port_counted``) from its enable
until its drain ends, and only a port that is not counted is loaded, so the
drain always comes before the load. This also holds when the bit is set again
before the port is idle. For example, port 1 is disabled with a TLP open, and
software sets the bit again while the cut still waits. ``port_on`` stays
clear, so the port's cells are still dropped and the cut is made as below.
Once the cut TLP has left, port 1 is drained, loaded and enabled, in that
order.

The ingress ends a port's discard state in the cycle in which ``port_on``
rises. A TLP that was being dropped when its link went down, before its last
cell, therefore takes nothing from the first TLP after the enable, and any
later cell of it is a stray cell.

The time an enable takes follows from the sequencer. A visit to a port
without work takes one cycle, a drain 3 x ``NUM_VC`` + 2 and a load
3 x ``NUM_VC`` + 4, including the check of the committed space. A port whose
enable waits for space is loaded again at each visit. In the worst case the
sequencer has just passed port 1 when it becomes quiet (three cycles after
it is idle, since the quiet flag is registered behind the ingress pipeline
delays), then loads the three other ports, drains port 1, loads the three
others again and then loads port 1. That is 8 x 3 x ``NUM_VC`` + 33 cycles
from the cycle in which the port is idle with its bit set, 57 at ``NUM_VC``
= 1, and the interface gives 8 x 3 x ``NUM_VC`` + 40.

Cut of an open TLP
^^^^^^^^^^^^^^^^^^

A TLP that is still open when its port is disabled is cut in the ingress, in
the same way as when a new ``in_sop`` arrives on the port. It ends with the
cells already written, is marked malformed, and leaves with ``xb_nullify``.
The disable reaches E2 in the cycle after edge W+2. A cell of the port that is
at E2 in an earlier cycle, up to the cycle after edge W+1, still sees the port
enabled. Those are the cells captured at E1 on edge W or earlier. Such a cell
is written into the TLP, and with ``in_eop`` it ends the TLP as usual, so no
cut is needed. Later cells of the port are dropped.

Only one TLP can end per cycle, registered at E3. We call E2 busy in a cycle
whose cell ends a stored TLP. These are the only such cells:

* a cell on a port whose context holds an open TLP, if the cell has ``in_sop``
  or ``in_eop`` or its port is disabled (``slot_held``),
* a one-cell TLP that passes every check, credit included (``end_single``).

An ``in_sop`` on a port with an open TLP ends that TLP, and the new TLP is
dropped even if it is a one-cell TLP, so the cycle still has one end. Every
other cycle leaves E2 free. That is a cycle with no cell, a middle cell
without ``in_eop`` of a TLP open on an enabled port, or any other cell on a
port with no open TLP (the first cell of a longer TLP, a cell of a dropped
TLP, a stray cell). The cut is made in the first free cycle, or with the
port's own next cell, which is busy by the first rule, ends the cut TLP
itself and is dropped. With several cuts pending, the lowest port goes first.
A posted TLP that is cut counts as an arrival in ``iqm_order``, like any
other end of TLP. The port does not become idle until the cut is made.

While the other ports send one-cell TLPs back to back, no free cycle would
come, so no UpdateFC is sent for any port while a cut waits. The ingress
registers ``cut_waiting`` from its pending cuts, ``iqm_credit`` picks no
marked queue while it is set, and the marks go out round robin after the cut.
The other ports' link partners can then only spend credits that they have
already received.

Those credits are bounded by the committed space. For every queue, the
available credits plus those held by its stored TLPs equal its reservation
plus its borrowed credits, and each of these header credits is charged 7
quarter cells (see Cell budget). The space is checked at every enable and at
every borrow, so it never exceeds 3040 quarter cells, whatever ``POOL_HDR``
and ``POOL_DATA`` say. A pool write is not checked against the space, and a
pool larger than the space allows only leaves the space as the limit. So at
most 434 header credits (3040 / 7 rounded down) are held or advertised and
unused, pool credits included. Every busy cycle ends a different stored TLP
that holds one of them, and the cut TLP holds one too, so at most 433 cycles
are busy. A first cell that cuts an open TLP on an enabled port counts among
them, since the TLP it ends was accepted with its credit.

The end is registered at E3 one edge after the free cycle, so the TLP is cut
at most 2 + 433 + 1 = 436 cycles after edge W, and ``reg_ack`` rises later.
The registered hold starts one cycle after the cut falls due, which adds
nothing, because the last update already counts every TLP accepted before the
disable reached E2.

The bound rests on the partners. The overrun check compares a TLP with its
queue's available credits in ``iqm_credit``, and during a hold these also
include credits freed by TLPs that have left but not yet sent on UpdateFC. A
partner that sends beyond the updates it has received, which PCIe forbids, is
therefore not stopped and keeps the cut waiting for as long as it does so.
For example, port 0 has received 127 non-posted header credits and sends
one-cell reads back to back beyond them while the arbiter grants them. Each
read is accepted, since the credits of the reads that left are available
again, and every cycle is busy until port 0 stops.

Dropped TLPs and stray cells do not delay the cut, whatever the other ports
send. They take no credit, so the held UpdateFC does not limit them, and the
bound above would not hold if they took the end slot. The last cell of a
dropped TLP only clears the port's discard state, which it still does while a
cut is made in the same cycle. The ingress tells these cells apart from its
E2 registers (``in_sop``, ``in_eop``, the port's context and enable, and the
prefix and VC check of the header). Only a one-cell TLP that passes all of
these depends on the credit check, which answers in the same cycle and picks
between the TLP's own end and the cut at the last multiplexer of the end
fields. For example, while port 2 waits for its cut, port 0 sends a one-cell
posted write beyond its data credits. The write is counted in
``FC_ERROR_COUNT`` and writes nothing, and port 2's TLP is cut in that cycle.

Cell budget
~~~~~~~~~~~

Header and payload share cells. One data credit is 16 bytes, a quarter cell.
A header credit covers the header, up to four prefixes and the digest, at
most 16 + 16 + 4 = 36 bytes. We charge a TLP 7 quarter cells (1.75 cells)
per header credit plus one quarter cell per data credit.

This charge is safe. A TLP of d data credits and o bytes of header, prefixes
and digest takes ceil((o + 16d) / 64) cells. With d = 4m + r and r from 0 to
3, that is m + ceil((o + 16r) / 64), and the charge is m + 1.75 + r/4. For
o = 36 the four cases are:

.. list-table::
   :header-rows: 1

   * - r
     - cells taken beyond m
     - charged beyond m
   * - 0
     - 1
     - 1.75
   * - 1
     - 1
     - 2.00
   * - 2
     - 2
     - 2.25
   * - 3
     - 2
     - 2.50

The charge covers up to 64 bytes of overhead. One cell per header credit does
not. A posted write with a 4-DW header, ECRC and 48 bytes of payload (r = 3)
takes 2 cells and would be charged 1.75. At the largest pool 438 such TLPs
would occupy 876 cells against a budget of 767.

The committed space is 7 x (reserved + borrowed header credits) + (reserved
+ borrowed data credits), summed over the queues of every port that is
enabled or still holds TLPs. The credit logic keeps it within 3040 quarter
cells, whatever the registers say, by waiting at an enable and by refusing
a borrow. So accepted TLPs never hold more than 760 cells, and at least 264
cells stay free. At the default settings (4 and 32 credits reserved in each
of 24 queues, a pool of 64 and 512) the committed space is at most
1440 + 448 + 512 = 2400 quarter cells.

Free-cell reserve
~~~~~~~~~~~~~~~~~

The reserve must guarantee that every write finds a free cell outside the
bank being read, with no stall, since the ingress has no flow control.

Consider the pick for a write. Each cell is in one of three places: written at
an earlier edge and not yet freed (W cells), in the allocator's prefetch
pipeline (P cells, at most two per bank, 8 in all, counting the two offers),
or free in the bitmap (B cells). The cell being picked belongs to an accepted
TLP, so W + 1 <= 760, and then B = 1024 - W - P >= 1024 - 759 - 8 = 257.
One bank holds at most 256 cells, so the bitmap has free cells in at least
two banks, and it had at every earlier cycle too. A bank whose bitmap had a
free cell at the last refill has a full prefetch, since the refill keeps up
with one cell per cycle. So two different banks always offer a cell, and the
read bank excludes at most one of them.

The reserve is therefore 256 + 8 = 264 cells, and 263 would not do. With
W = 760 the bitmap could hold exactly 256 cells, all in the bank being read.
The allocator must never hold more than 8 cells that are taken from the
bitmap and not yet written. A cell being read stays counted in W until it is
freed, and the TLP's credits are released only after its last cell is freed.

Ordering
--------

Posted TLPs never wait for non-posted requests or completions, since each
class has its own queue and its own request credits. Within a queue TLPs are
requested and granted in arrival order.

Stamps
~~~~~~

For each pv, ``iqm_order`` counts posted arrivals A (when a posted TLP is
stored, at its end) and posted grants G, both modulo 256. A dropped posted
TLP is not counted, because it will never be granted. N is the number of
posted TLPs of the pv that are stored and not granted.

A non-posted or completion TLP takes a stamp s at its own end. It takes G if
it may pass (a completion with RO set, or IDO set and its ID different from
the requester ID of every posted TLP stored and not granted), and A
otherwise. At the requester cursor it is held while (s - G) mod 256 lies in
1 to N.

The stamp is exact because a posted queue advertises at most 96 header
credits, so at most 96 posted TLPs of the pv are stored or advertised, and
N <= 96. Grants of one queue are served in arrival order, so the posted TLPs
older than a waiting TLP and not yet granted are the oldest k of the N, and
(s - G) mod 256 = k with 1 <= k <= N <= 96. A held TLP is therefore never
released early. Without the limit the test would fail. A read behind 200
stored posted writes would be 200 grants away, which an 8-bit distance reads
as -56, so the read would pass all 200 writes.

Take a worked case. A = G = 250, then ten posted writes arrive (A = 4), then
a read takes s = 4. With G = 250 we get (4 - 250) mod 256 = 10 and N = 10,
so the read is held. After nine grants G = 3, (4 - 3) = 1 and N = 1, so it is
still held. After the tenth G = 4, the distance is 0, and the read is
released.

A one-cell TLP of 16 or more data credits that is linked behind an
unrequested TLP has no stamp in its entry (see Link entries). The walker
gives it s = G + N, which is A, in the cycle in which it loads the TLP into
the cursor, whatever its RO and IDO bits. It loads the TLP from the
last-cell entry of the TLP ahead, and only in the cycle in which the request
stage issues the request of that TLP, so this is also the cycle in which the
TLP ahead is requested. The TLP ahead cannot be requested any earlier,
because its last-cell entry is read only once the TLP behind it is eligible
(see Requests and request credits), and that comes after the end of the TLP
behind. The count is therefore never below the stamp that the TLP would have
taken at its end, and the TLP is never released early. It can also count
posted TLPs that ended after the TLP, which only holds it longer, until the
marks below release it. Only a malformed TLP can be held this way, and it
leaves nullified anyway. In a posted queue the stamp is not used.

A counts a posted TLP from the cycle after its E4. A request issued in cycle f
is on ``arb_req_valid`` in cycle f + 1, so a posted TLP of the pv whose
``in_eop`` is in cycle t is counted in s exactly when the TLP ahead is on
``arb_req_valid`` in cycle t + 5 or later. For example, take an empty
completion queue and an empty link write queue. A one-cell completion W has
its ``in_eop`` in cycle 99 and goes straight to the cursor. A completion X
whose header gives 64 data credits ends on its first cell in cycle 100 and is
linked behind W, which from then on waits for X to be eligible. X's linking
entry is written at the edge that ends cycle 104, and X is eligible from
cycle 105. The walker reads W's last-cell entry in cycle 105, and the request
stage issues W and loads X in cycle 106, so W is on ``arb_req_valid`` in
cycle 107. With no other traffic, X's stamp then counts every posted TLP of
the pv whose ``in_eop`` is in cycle 102 or earlier. Posted TLPs that end
after X take entries of the link write queue too and can delay W's request.
With one-cell posted writes of X's port in cycles 101 and 102, W is on
``arb_req_valid`` in cycle 108, and the stamp also counts a posted TLP that
ends in cycle 103. Both came after X, which they only hold longer. The gap between X's end and W's request has no fixed
bound, because W's request can also wait for a request credit, a free
descriptor, a walker read that loses to the chase, or its own hold.

Wrap of the distance
~~~~~~~~~~~~~~~~~~~~

The distance wraps when a TLP waits long. Once all older posted TLPs are
granted, it is 256 - j after j younger posted grants, and it lies in 1 to N
again once j >= 256 - N, which is 160 grants at N = 96. Take a completion with
RO set that takes s = 0 at G = 0 and waits behind other completions of its
queue while 200 posted TLPs pass it. Then 60 younger posted TLPs are stored.
(0 - 200) mod 256 = 56 lies in 1 to 60, so the stamp test alone would hold
the completion until 56 of them are granted, and they may be held by the
arbiter.

``iqm_order`` therefore marks the waiting TLPs by age. A boundary is every
32nd posted grant of a pv (G crossing a multiple of 32). At each boundary
every non-posted and completion queue of the pv takes its count of
unrequested TLPs as its newest mark, and keeps the marks of the last three
boundaries. At the third boundary after a mark was taken, the mark becomes
the queue's skip count, unless the count is larger. Each request takes the
queue's oldest unrequested TLP, so it lowers every mark and the skip count by
one, down to zero. While the skip count is not zero, the cursor TLP is a
marked one, and ``stamp_skip`` tells the requester to skip the stamp test for
it.

A marked TLP was stamped before its boundary, so at least 96 posted grants
of its pv have been made since its stamp when it skips the test. At most 96
older posted TLPs were waiting then, and they are granted in order, so the
skip is never early. A TLP waits at most 32 grants for its first boundary,
so it is never held once 128 posted TLPs of its pv have been granted after
its arrival, and until then the test is exact because 128 < 160. The two
figures follow from each other. With a posted limit of L header credits, a
marked TLP must wait L grants and be released before 256 - L, so
32 + L < 256 - L, or L < 112. 96 is the largest multiple of 32 below that,
which makes the wait three boundaries and the bound 32 + 96 = 128.

Each of the 8 x ``NUM_VC`` non-posted and completion queues keeps three
7-bit marks, a 7-bit skip count and the registered ``stamp_skip``, 232
flops at ``NUM_VC`` = 1. The boundary pulse is registered, and the request
pulse only selects the lowered value at the end of each path.

The release is also sticky at the requester cursor. The cursor TLP, once
found released, stays released until it is requested.

ID-based ordering
~~~~~~~~~~~~~~~~~

For IDO, ``iqm_order`` keeps one requester ID per pv while every posted TLP
stored and not granted has that ID. Once a posted TLP with a different ID is
stored, it marks the pv as mixed, and the mark stays until N falls to 0.
While the pv is mixed, no IDO TLP passes. For example, with posted writes
from requesters 0x0100 and 0x0200 stored, a read with IDO from 0x0300 is held,
though PCIe would let it pass. The block never lets a TLP pass that PCIe
would hold.

Requests and request credits
----------------------------

The requester keeps, for each queue, a cursor on the next TLP to request. It
issues at most one request per cycle, round robin over the queues whose
cursor TLP is eligible and not held and that may request. Each queue has one
request slot of its own in the arbiter, and each class has 8 shared request
credits, of which ``arb_req_credit[c]`` returns one of class c. A queue with
nothing requested and ungranted requests in its own slot, and a further
request takes a credit of its class. Classes are kept apart because a shared
pool of credits lets reads toward a destination without non-posted credits
take all of them, so posted writes and completions could no longer be
requested and the switch could deadlock.

The own slot is needed for a similar reason between switches. Take two
switches whose ports feed each other. A station's 8 posted credits can all be
held by writes toward the other switch, which cannot be granted while that
switch is full in the same way. The TLPs that the station has received over
the connecting link could then never be requested, and neither switch would
drain. With its own slot a queue can always request its next TLP, whatever
other queues and stations hold.

The arbiter applies the same rule, so both sides must agree on it cycle by
cycle. A request on the pins in cycle t goes into its queue's own slot when
every earlier request of the queue was granted in cycle t or before. The
request stage decides in cycle t - 1 from its registered count of requested
and ungranted TLPs, which has not yet seen the grants of cycles t - 2 to t.
It therefore takes a credit whenever that count is not zero, and checks the
request again in cycle t + 1, when those grants have been registered. If
they took every older request of the queue, the credit is given back. For
example, a queue with one request outstanding is granted in cycle 10, and its
next request is on the pins in cycle 11. The requester takes a credit for it,
finds in cycle 12 that the request went into the own slot, and can use the
credit again from cycle 13. The count of the request stage can only be too
high, so the block never uses a shared slot that the arbiter does not have
free.

Several TLPs of one queue can be requested before the first is granted. The
walker steps from one TLP to the next with at most two link reads: the
first-cell entry for the second and last cells, and the last-cell entry for
the next TLP. It hands every requested TLP's descriptor to the table of
requested descriptors, where the descriptors of each queue form a list in
request order, and a grant takes the head of its queue's list. A grant
counts only the requests that were on the pins before its own cycle. It is
tested a cycle after the pins, in the egress input register, so the table
leaves out each queue's requests of the last two cycles (a registered flag
per queue). A grant for a queue with no such entry is ignored and counted.

A descriptor is held from the request until the egress starts the TLP. The
arbiter holds at most one request per queue in the own slots and 8 per class
in the shared ones, 12 x ``NUM_VC`` + 24 in all, which is 36 at ``NUM_VC`` =
1. A grant frees its arbiter slot at once, but the granted TLP can still wait
in the egress behind a long TLP, so the request credits do not bound the TLPs
held in the block. The table therefore has 12 x ``NUM_VC`` + 24 descriptors
of its own, and a request waits while none is free. The wait is bounded,
because every descriptor that the arbiter does not hold belongs to a granted
TLP, and the egress starts those in order. The grant FIFO in the egress has
as many entries, since each waiting grant holds a descriptor, and descriptor
numbers are 6 bits wide up to ``NUM_VC`` = 3 (60 descriptors).

Whether a class has a credit, whether a descriptor is free, and whether a
queue has a request outstanding are each registered a cycle ahead, like the
lowest free descriptor, so the walker's pick and the request stage only
combine flags.

The chase has priority on each link read port, and the walker retries a read
that lost. A TLP is requested only once the linking entry behind it has been
read, or while it is the last TLP of its queue, and a last TLP is not
requested in a cycle in which another TLP of its queue ends. Otherwise a TLP
can be granted and its last cell freed before the walker reads that cell's
entry to find the next TLP, and once the cell is reallocated the walker
follows another TLP's pointer (the pipeline model's counterexample). The
chase reads no entry in at least three cycles of every TLP it streams,
because the descriptor gives the first, second and last cells. The walker
needs at most two reads per TLP, so a single busy queue stays at line
rate. A queue of one-cell TLPs needs one walker read per cycle, and the chase
then reads nothing.

For example, take a posted queue that alone holds TLPs, and TLPs A, B and C
that end on it with their ``in_eop`` in cycles 0, 1 and 1 + k, where B and C
have one cell and k is 1 to 4. A is requested on ``arb_req_valid`` in cycle
8. B waits for the read of the entry that links C, so it is requested in
cycle 8 + k, 7 cycles after the ``in_eop`` of C, and C follows in cycle 9 + k.

Errors
------

A single-bit error in a word is corrected, and a cell with one or more
corrected words is counted once. An uncorrectable error in any word of a cell
sets ``xb_err`` on that cell, and the cell is sent as read. In revision A it
also sets ``xb_nullify`` when the failing cell is the TLP's last. Revision B
is described at the end of this document.

A TLP that fails the credit check is dropped whole and counted, and so is a
TLP of a disabled port, of a VC at or above ``NUM_VC``, or with five or more
prefixes. A malformed TLP is stored, counted, and nullified as described
under the ingress pipeline. A grant with nothing to take is ignored and
counted.

Resets
------

Each domain has its own reset pin, active low and asynchronous at the pin.
A two-flop reset synchronizer in the domain samples the pin, and every
control register is reset synchronously from its output. ASAP7's scan flops
have no reset pin, which is why no register is reset asynchronously.
Datapath registers have no reset, since their valid bits are reset.

A reset pin must be held low for at least 4 cycles of its own clock, with the
clock running. The first synchronizer stage then samples it low at 3 edges or
more, since the first edge can resolve either way, and the synchronizer output
is asserted for at least 3 edges. Every register needs one of them. The others
allow one register stage in the distribution of the reset to some 10,000
flops, and leave one edge of margin. The reset ends at the second rising edge
at which the pin is sampled high, and the first transfer is accepted in the
cycle after it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Effect on the other domain
   * - ``rst_core_n``
     - every queue and cell, the request credits (back to 8 per class), the
       counters and every core register, including ``PORT_ENABLE``, and a
       TLP being sent is cut off without ``xb_eop``
     - no access is performed during the reset. A write whose ``reg_ack``
       has not risen is performed once after it, and a read returns the
       value from before or after it
   * - ``rst_reg_n``
     - the handshake, ``reg_ack`` low
     - none, but a new request is taken only once the core domain has seen
       the old one end

A core reset alone restores the request credits while the arbiter may still
hold requests, and empties queues that the link partner and the crossbar
still count on. It is therefore legal only together with the station's data
link down, so that flow control is initialized again, and with the reset of
this station's state in the arbiter and the crossbar. A grant that arrives
after the reset for a request made before it finds nothing requested, so it
is ignored and counted. The register port reset alone is harmless to the
core domain.

Register port
-------------

The handshake is four-phase in ``clk_reg``. The request is synchronized into
``clk_core`` by two flops. Address, write data and write enable are held
captured at the request into ``clk_reg`` registers that have no reset, so
they stay stable while the core domain samples them once the synchronized
request rises, even across a register port reset. The read data is loaded
only while the core acknowledge is low, so it is stable while the
synchronized acknowledge enables its capture in ``clk_reg``. Only the
register port reset clears the core side's handshake flops. The core reset
holds accesses back while it lasts and leaves the acknowledge as it is, so a
read acknowledged before the reset keeps its data, and a write whose request
is high during the reset is performed again after it, since the reset
returned the registers to their reset values. The acknowledge then stays
high until that write is performed, also if the request falls meanwhile, so
no new request can change the held address and data. The registers
themselves live in ``clk_core``. New ``RES`` settings take effect only at a
port's enable, which waits until the port is idle, so the credits of stored
TLPs always match the reservations they were taken against.

Clocking
--------

The ``clk_core`` pin is at the south centre. The tree runs up the control
channel, and two horizontal spines, one at the height of each macro tier,
branch into the five channels. The longest route from the pin to a sink is
about 360 um, and we take 0.4 ps per um of buffered clock wire, about 145 ps,
plus about five buffer levels and the clock gate, for an insertion delay of
about 320 ps. The limit is 350 ps, and the flow uses LVT clock buffers to
keep within it. Skew must stay within 80 ps over every register and macro
clock pin, so that the 512-bit crossings to the link layer and the crossbar
keep their budgets.

The tree reaches 28 macro clock pins: 16 data macros, 4 check macros, and 4
link macros with separate read and write clocks. The macros need 50 ps of hold
on each of their 3,080 inputs (estimate, typical view), plus 8 ps of hold
uncertainty. A launching flop gives only about 34 ps at the fast corner, so
every input would need about two delay buffers, some 6,200 cells. Instead we
clock the macros 25 to 35 ps ahead of the registers that launch into them,
by tapping them one buffer level earlier. At 30 ps ahead the data changes
30 + 34 = 64 ps after the macro clock, which meets the 58 ps needed. This
leaves about 45 ps of skew among the registers, costs setup only on paths
into the macros, which start at registers, and gives the same amount back on
the macro read paths.

No estimate before routing follows the routed tree closely enough for an
80 ps window. On run t19 the M7 estimate that the tree stage uses put the
sinks between 15 ps early and 19 ps late against their extracted arrivals,
because the leaf nets run on M2 and M3 and the upper tree on M4 to M6. So
the window is closed after routing. The routed repair first trims the tree
on the extracted parasitics: it changes only the last drivers (leaf buffers
and macro clock buffers) by size or threshold voltage, speeding up the
latest groups and slowing each group whose earliest sink lies more than
74 ps below the latest, at SS and at FF. A driver that is slowed costs
setup only on paths that start at its registers or macro, and the hold
repair that follows sees the trimmed tree. A macro that the trim slows
loses some of its lead, and its inputs then get hold buffers instead.

Large registers (the 512-bit pipeline ranks, queue table rows, configuration)
sit behind clock gate wrappers. The test enable of every clock gate is
``scan_en``. ``clk_reg`` has its own small tree on the west side.

Floorplan
---------

The data flows from south to north, and the floorplan follows it slice by
slice. There are five macro columns. Each holds two stacks of macros facing a
vertical channel, and neighbouring stacks stand back to back.

.. list-table::
   :header-rows: 1

   * - Column (west to east)
     - West stack, pins east
     - Channel
     - East stack, pins west
     - Width (um)
   * - slice 0, slice 1
     - banks 0 (south) and 1 (north)
     - slice logic, 18 um
     - banks 2 and 3
     - 51.44
   * - control
     - check and link macros of banks 0 and 1
     - control logic, 82 um
     - check and link macros of banks 2 and 3
     - 115.44
   * - slice 2, slice 3
     - banks 0 and 1
     - slice logic, 18 um
     - banks 2 and 3
     - 51.44

The register port logic takes a strip on the west side at least 14 um wide,
because shorter rows beside a macro get no tap cells. We plan 16.2 um. The
columns and the strip take 16.2 + 4 x 51.44 + 115.44 = 337.4 um, which leaves
about 8 um for the gaps between stacks and the margins. The channels are set
from the cells each holds. The control units take about 7,800 um2 of cells
and a slice about 550 um2 (run t12, cells given to a unit by their nearest
registers), so with 26 um slice channels and a 50 um control channel the
credit unit and the allocator spilled into the slice 0 and 1 channels and the
south-west strip, while the slice 2 and 3 channels stayed nearly empty. A control stack is
2 x 42 + 2 x 33.6 = 151.2 um tall.

Two data macros stacked fill 168 um. The input ranks sit in a band below the
macros and the output registers in a band above, which together take about
24 um, so the core is about 192 um tall. At 1.8:1 the core is 345.6 x
192.24 um, or 66,438 um2, on the placement grid. Only the check bits (16 per
slice each way), the bank addresses and selects, and the header bits cross
the macro walls, and they do so on M5 and above, where the macros have no
obstruction.

.. list-table:: Standard-cell area at 52% utilization
   :header-rows: 1

   * - Item
     - Area (um2)
   * - core, 345.6 x 192.24
     - 66,438
   * - 52% of the core
     - 34,548
   * - 16 data macros
     - 22,472
   * - 4 check macros
     - 2,809
   * - 4 link macros
     - 1,124
   * - left for standard cells
     - 8,144

The cell budget below comes to about 8,200 um2 (10,650 scan flops at
0.365 um2 and about 43,000 other cells at about 0.1 um2), so the plan is
tight. The final outline is set at RTL freeze from the measured cell area,
keeping 52% and 1.8:1.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - south, below slice k's channel
     - ``in_data[128k+127:128k]``
   * - south, centre
     - ``in_valid``, ``in_sop``, ``in_eop``, ``in_port``, ``in_dest``, the
       ``fc_`` outputs, ``clk_core``, ``rst_core_n``
   * - north, above slice k's channel
     - ``xb_data[128k+127:128k]``
   * - north, centre
     - ``xb_valid``, ``xb_sop``, ``xb_eop``, ``xb_dest``, ``xb_err``,
       ``xb_nullify``, the ``arb_`` ports
   * - west
     - ``reg_`` ports, ``clk_reg``, ``rst_reg_n``
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``

Power grid
----------

The grid runs M1 and M2 rails along the rows, M5 straps over the macros to
reach their M4 supply pins, and M6 to M9 above it, with the block's supply
pins on M9. Signals stay on M1 to M7.

.. list-table:: Power at the slow corner
   :header-rows: 1

   * - Load
     - mW
   * - 16 data macros at 6 (estimate)
     - 96
   * - 4 check macros at 3.5 (estimate)
     - 14
   * - 4 link macros at 3 (estimate)
     - 12
   * - logic, about
     - 100
   * - total
     - 222

At 0.63 V that is 352 mA per rail over 0.066 mm2, about 3.3 W/mm2, far above
what the stock grid was sized for. The limit is 3% per rail, 18.9 mV. We plan
the straps for about half of it, so that the chip grid above the block can
take the other half (see the integration notes).

A strap fed at both ends every P um, carrying a current i per um of its
length, drops i r P^2 / 8, where r is its resistance per um. The M1 and M2
rails of a row together have about 28 ohm per um. In a busy channel, at
about 10 uA per um2 of logic, a rail carries 5.4 uA per um, and with M5
straps every 5.4 um it drops about 0.6 mV. A data macro draws 9.5 mA over
1,404 um2, 6.8 uA per um2, and three M5 straps 0.12 um wide across it, fed by
M6 every 5.4 um, drop about 0.5 mV. The rest of the budget goes to the M6 to
M9 straps and the vias, whose pitch and width the power grid script sets. The
figures are estimates, and the static IR drop analysis at sign-off gives the
measured drop.

Cell and flop budget
--------------------

.. list-table::
   :header-rows: 1

   * - Unit group
     - Flops
     - Cells
   * - four slices
     - 2,750
     - 12,800
   * - allocator and bitmap
     - 1,100
     - 7,000
   * - queue table, credits, ordering, requester and descriptor table
     - 5,100
     - 17,000
   * - ingress, egress, link, check column
     - 850
     - 5,000
   * - register port and registers
     - 850
     - 3,000
   * - clock tree, repair buffers, hold buffers of shift mode
     -
     - 9,000
   * - total at ``NUM_VC`` = 2
     - about 10,650
     - about 54,000

A slice holds three 128-bit input ranks, the 16 check bits of ranks 2 and 3
and of the read capture, the 128-bit capture and the 128-bit output
register: 128 + 144 + 144 + 144 + 128 = 688 flops. The queue-sized units
scale with ``NUM_VC``, by about 5,000 cells a VC, so the first synthesis
count decides the parameter. The shift-mode hold buffers are budgeted at
about 3,000 of the 9,000. The SLVT share must stay at or below 32% of cells.
The plan's figures above were estimates. The first synthesis of the full RTL
(Yosys, flat, ``-noabc``, ASAP7 LVT, RVT and SLVT, runs t1 and t2 in
``runs/``) gave these counts, buffers and ties included:

.. list-table::
   :header-rows: 1

   * - ``NUM_VC``
     - Cells
     - Flops
     - Cell area
   * - 2
     - 76,638
     - 12,634
     - about 9,600 um2
   * - 1
     - 59,647
     - 10,215
     - about 7,360 um2

The credit unit alone (per-queue counters, borrow state and the copies that
keep its arrival update within a cycle) and the requester's descriptor
table take most of the difference from the plan. ``NUM_VC`` is therefore 1,
which comes nearest the 50,000 placed cells, and the throughput does not
depend on it. The placed count of run t4 at ``NUM_VC`` = 1 is 61,454 cells
with 10,306 flops, 8,940 um2 of cell area and 16.8% SLVT.

The 50,000 placed cells of the requirements were an estimate. The planned
size is now the routed count of run t16 (``scripts/unit_placement.py`` and
``scripts/hold_buffers.py`` on its final database), at ``NUM_VC`` = 1 with
full scan, where a cell other than a register takes the unit of its nearest
register:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Logic cells
     - Repair buffers
     - Hold buffers
   * - four slices
     - 2,816
     - 9,134
     - 1,919
     - 3,462
   * - allocator and bitmap
     - 1,075
     - 6,270
     - 725
     - 11
   * - credits (``u_credit``)
     - 1,462
     - 11,373
     - 1,461
     - 247
   * - requester and descriptor table
     - 3,078
     - 10,289
     - 740
     - 132
   * - queue table and ordering
     - 1,029
     - 5,128
     - 168
     - 14
   * - ingress, egress, link
     - 1,476
     - 7,596
     - 1,182
     - 183
   * - register port, registers, reset synchronizers
     - 523
     - 1,491
     - 241
     - 26
   * - not reached from a register (mostly port buffers)
     -
     - 9
     - 231
     - 2
   * - clock tree
     -
     - 1,131
     -
     -
   * - total, 74,624 cells
     - 11,459
     - 52,421
     - 6,667
     - 4,077

Every flop is a scan flop, so scan costs no cells of its own beyond the 16
buffers at the chain outputs, which are counted with the repair buffers. The
hold buffers are about 5% of the cells, and 3,462 of them delay the slices'
macro write data and capture registers. The cell area is 10,725 um2, which
fills 51.4% of the core with the macros. Revision B adds 6 cells and removes
3 (74,627 cells, 11,460 flops).

Carrying each TLP's data credits in its descriptor (see Egress pipeline)
came later and is not in these figures. At synthesis it adds 510 flops and
2,002 cells, from 68,967 cells and 11,459 flops to 70,969 and 11,969, most of
them in the requester's descriptor table and cursors. No placed run has been
made with it yet.

Scan
----

Every flop is a scan flop. The 16 chains are stitched by location after
placement. Chain 15 holds the ``clk_reg`` flops alone, about 100 of them, and
the other 15 share the ``clk_core`` flops, about 700 each. Shift runs at
100 MHz on both clocks with ``scan_en`` high, which also opens every clock
gate. In functional mode ``scan_en`` and ``scan_in`` are held at 0.

Revision B
----------

The first revision flags an uncorrectable buffer error only on the failing
cell, and nullifies the TLP only when that cell is its last. Revision B makes
the flag sticky from the failing cell to the TLP's last cell, so ``xb_err``
is set on the failing cell and on every later cell of the TLP, and
``xb_nullify`` is set on the last cell. A malformed TLP is still nullified as
before.

The change is a few gates in the egress sideband, and the RTL gains no
register. The output registers already hold the state that the sticky flag
needs, because the cells of a TLP leave back to back. When ``xb_valid`` is set and ``xb_eop`` is
clear, the cell in the output stage is the next cell of the same TLP, and
``xb_err`` then says whether any earlier cell of that TLP was uncorrectable.
So ``xb_err`` is loaded with the cell's own uncorrectable flag (the OR of the
four slices' double error flags) or that term, and ``xb_nullify`` on the last
cell with the malformed flag, the cell's own flag or that term. A core reset
clears ``xb_valid`` and ``xb_err``, so nothing is carried across it.

In revision A, ``xb_err`` and ``count_uncorrectable`` take the same value,
so synthesis keeps one flop for both (``u_egress.count_uncorrectable``). In
revision B they differ, and the netlist gains one flop for ``xb_err``. The
ECO places it beside the logic that feeds it, on the clock leaf net of the
nearest register of ``clk_core``, and puts it into the scan chain right
behind the nearest chain flop on that leaf.

A first version added a register (``tlp_uncorrectable``) set by an
uncorrectable cell that is not the last of its TLP. The review of the change
(review B2 to B4) found that its input was a new endpoint on the slow decode
path, with a reset of its own, so it was replaced by the form above before
any layout work.

No cycle is added. The path that grows ends at ``xb_err`` and
``xb_nullify``. It starts at the capture registers of G3 and has a whole
cycle for the syndrome of each 64-bit word, the double error flag of each
slice, the wire from the slices to the sideband registers and the OR of the
four flags. The new term comes from registers in the same place and joins
that OR, which adds at most one gate level (about 15 ps at SS). In the
ECO on run t16 the flow's worst setup and hold slack were the same before
and after the patch (+1.1 ps and +5.3 ps), and sign-off of that revision B
reads +1.1 ps at SS in ``func``, on the same endpoint as revision A. The change is made
as an ECO on the routed database of revision A.
Macros, grid and clock tree stay as they are, and at most 300 instances are
added, moved or resized.

Verification
------------

A Python reference model (``model/iqm_ref.py``) gives the expected crossbar
stream, UpdateFC counters and the ordering allowed for a traffic description.
It is written from the interface document and this one, and it times only
what they fix. It takes the longest eligibility delay (8 cycles) and a release
one cycle after the last cell, so a borrow decision that races a release can
differ from the RTL, while the counters at quiescence cannot. It restarts a
queue's counters at every enable of its port, counts no dropped TLP as used
credit, and keeps the IDO mixed mark until nothing posted is waiting. It
stamps every TLP at its end, so a malformed one-cell TLP that takes its stamp
later in the RTL (see Stamps) can be requested earlier in the model.
``python3 model/iqm_ref.py --self-test`` runs its hand-worked cases.

Two Murphi models check the messages between link partner, block and
arbiter, and the storage pipeline cycle by cycle. The self-checking testbench
is written from the interface document. Its runs and the review finding that
each covers are listed in the design review table.
