Bowfell-IQM interface
=====================

Bowfell-IQM is the ingress queue manager of one x16 station of a PCIe Gen5
switch. It takes TLPs from the data link layer as 64-byte cells, stores them
in a 1024-cell shared buffer, advertises flow-control credits for them,
requests each stored TLP from the central arbiter, and sends a granted TLP to
the crossbar as back-to-back cells. This document gives what is seen at the
ports and registers, fully enough to build a testbench from it. Every port
is sampled or driven on the rising edge of its clock.

Parameters and numbering
------------------------

``NUM_VC`` is the number of virtual channels per port (1 to 3). The block
keeps ``4 * NUM_VC * 3`` queues. A queue number is

    q = (port * NUM_VC + vc) * 3 + class

with class 0 posted, 1 non-posted and 2 completion. Queue numbers are 6 bits
wide at every ``NUM_VC``. A cell pointer is 10 bits: bank in bits 9:8 and
index in bits 7:0.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous at the pin
   * - ``in_valid``
     - in
     - 1
     - core
     - a cell is on ``in_data``
   * - ``in_sop``, ``in_eop``
     - in
     - 1 each
     - core
     - first and last cell of a TLP
   * - ``in_port``
     - in
     - 2
     - core
     - ingress port of the cell
   * - ``in_dest``
     - in
     - 6
     - core
     - destination from the routing lookup, valid with ``in_sop``
   * - ``in_data``
     - in
     - 512
     - core
     - cell, byte 0 of the cell in bits 7:0
   * - ``fc_valid``
     - out
     - 1
     - core
     - an UpdateFC is on the other ``fc_`` outputs
   * - ``fc_port``, ``fc_vc``, ``fc_type``
     - out
     - 2 each
     - core
     - queue of the update, type 0 posted, 1 non-posted, 2 completion
   * - ``fc_hdr``, ``fc_data``
     - out
     - 8, 12
     - core
     - cumulative header and data credits allocated, modulo 256 and 4096
   * - ``xb_valid``
     - out
     - 1
     - core
     - a cell is on ``xb_data``
   * - ``xb_sop``, ``xb_eop``
     - out
     - 1 each
     - core
     - first and last cell of a TLP
   * - ``xb_dest``
     - out
     - 6
     - core
     - destination of the TLP, on every cell
   * - ``xb_err``
     - out
     - 1
     - core
     - the cell had an uncorrectable buffer error
   * - ``xb_nullify``
     - out
     - 1
     - core
     - on the last cell: the TLP must be nullified
   * - ``xb_data``
     - out
     - 512
     - core
     - cell, as received
   * - ``arb_req_valid``
     - out
     - 1
     - core
     - a request is on the other ``arb_req_`` outputs
   * - ``arb_req_queue``, ``arb_req_dest``
     - out
     - 6 each
     - core
     - queue and destination of the requested TLP
   * - ``arb_req_cells``
     - out
     - 7
     - core
     - cells of the requested TLP, 1 to 65
   * - ``arb_req_credit``
     - in
     - 3
     - core
     - bit c returns one request credit of class c
   * - ``arb_gnt_valid``, ``arb_gnt_queue``
     - in
     - 1, 6
     - core
     - grant of the oldest ungranted request of that queue
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous at the pin
   * - ``reg_req``, ``reg_we``
     - in
     - 1 each
     - reg
     - request and write enable of a four-phase handshake
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 12, 32
     - reg
     - word address and write data
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg
     - acknowledge and read data
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 16, 16
     -
     - scan shift enable and the 16 chains, held at 0 in functional mode

Outputs hold their last value while their valid is low, except ``xb_sop``,
``xb_eop``, ``xb_err`` and ``xb_nullify``, which are low. From the fifth
rising edge of ``clk_core`` after ``rst_core_n`` falls, ``fc_valid``,
``xb_valid``, ``xb_sop``, ``xb_eop``, ``xb_err``, ``xb_nullify`` and
``arb_req_valid`` are low, and the other core outputs are undefined until
their first valid cycle after the reset. ``reg_ack`` is low after a register
port reset, and ``reg_rdata`` is undefined until the first read.

Ingress
-------

The data link layer sends one cell per cycle at most, with no flow control
other than credits. Cells of up to four ports are interleaved, but the cells
of one port arrive in order and one port's TLPs never interleave. The first
cell of a TLP has ``in_sop`` and its last ``in_eop``. A one-cell TLP has
both.

Header decode
~~~~~~~~~~~~~

The header is taken from the first cell. Up to four TLP prefixes (DWs whose
Fmt field is 100b) may lead it, and the header starts at the first DW that is
not a prefix. A TLP with five or more leading prefixes is malformed. From the
header DW0 (byte 0 Fmt and Type, byte 1 TC and Attr[2], byte 2 TD, Attr[1:0]
and Length[9:8], byte 3 Length[7:0]):

.. list-table::
   :header-rows: 1

   * - Field
     - Rule
   * - class
     - completion for Type 01010b and 01011b; posted for Type 00000b with
       Fmt bit 1 set (memory write) and for Type 10xxxb (messages);
       non-posted for every other TLP
   * - header size
     - 16 bytes if Fmt bit 0 is set, else 12
   * - payload
     - 4 x Length bytes if Fmt bit 1 is set (Length 0 means 1024 DW), else 0
   * - digest
     - 4 bytes if TD is set
   * - cells
     - ceil((4 x prefixes + header size + payload + digest) / 64), 1 to 65
   * - header credits
     - 1
   * - data credits
     - ceil(Length / 4) if Fmt bit 1 is set (Length 0 counts as 1024), else 0
   * - VC
     - TC mapped by the port's ``TC_MAP`` register
   * - RO, IDO
     - Attr[1] (byte 2 bit 5) and Attr[2] (byte 1 bit 2)
   * - ID
     - bytes 4 and 5 of the header (requester ID of a request, completer ID
       of a completion), byte 4 as bits 15:8

A TLP is dropped whole when its port is disabled, when its VC is ``NUM_VC``
or more, or when it has five or more prefixes. It is also dropped whole, and
counted in ``FC_ERROR_COUNT``, when its header or data credits exceed what its
queue has allocated and not yet seen used. The allocation includes credits
that were freed or borrowed but not yet sent on UpdateFC, so a TLP sent
against those is accepted. A dropped TLP takes no credits, and its credits are
never returned. A TLP is being dropped from its first cell until its
``in_eop``, or until its port's enable takes effect. A cell without
``in_sop`` on a port that has neither an open TLP nor a TLP being dropped is
a stray cell, and is dropped too. The drops are
counted in ``DROP_COUNT`` as given under Registers.

Malformed length
~~~~~~~~~~~~~~~~

The block counts each port's cells against the cells of the header.

* A TLP whose ``in_eop`` comes early is stored with the cells it has.
* A TLP that goes on past its header's cell count has the extra cells
  discarded, and ends at its ``in_eop``.
* A cell with ``in_sop`` on a port whose TLP is still open ends the open TLP
  with the cells it has, and is itself dropped with the rest of its TLP until
  the next ``in_eop`` of that port, even if it is a one-cell TLP. A cell with
  ``in_sop`` while the port's TLP is being dropped is dropped with it.

Each of these TLPs is marked malformed, counted once in ``MALFORMED_COUNT``,
and leaves with ``xb_nullify`` on its last cell. It holds the credits that
its header took, and returns them when it leaves. It cannot hold more cells
than its header, so it cannot hold more than its credits cover.

Eligibility
~~~~~~~~~~~

A TLP becomes eligible for a request once all its cells are written and its
link entries are stored. The link entries of all ports are stored one per
cycle in the order in which they fall due, and the last cell of a TLP of
four or more cells can bring three of them at once. A TLP whose ``in_eop`` is
in cycle e is eligible from cycle e + 8 at the latest while no link entries
of earlier cycles wait to be stored, and from cycle e + 13 at the latest in
any case. The longest wait comes when four ports end TLPs of four or more
cells in four consecutive cycles, each behind an unrequested TLP of its
queue. A TLP alone in its queue whose ``in_eop`` is in cycle e, with no other
traffic, is on ``arb_req_valid`` by cycle e + 9.

Flow control credits
--------------------

Each queue has reserved header and data credits (``RES`` registers), and the
station has one shared pool (``POOL_HDR``, ``POOL_DATA``). One data credit is
16 bytes. At a port's enable, each of its queues advertises its reservation.

When a TLP of h header and d data credits is accepted, its queue borrows h
and d from the pool and advertises them again at once, if all of these hold
after the borrow:

* the pool's borrowed header and data credits are within ``POOL_HDR`` and
  ``POOL_DATA``,
* the queue's reservation plus borrowed credits are at most 127 header and
  2047 data credits, and at most 96 header credits for a posted queue,
* the station's committed space is within 3040 quarter cells (see below).

Otherwise nothing is advertised, and the queue's advertised credits shrink by
the TLP's. A borrow is all or nothing for the TLP.

When a TLP leaves (its last cell has been sent and freed), a queue that has
borrowed repays the pool first, up to what it borrowed of each type, and
advertises the rest of the TLP's credits again.

The committed space is the sum over the queues of the ports that are enabled
or still hold TLPs of
7 x (reserved + borrowed header credits) + (reserved + borrowed data
credits), in quarter cells. A TLP takes at most 1.75 cells per header credit
plus one per four data credits, so the committed space bounds the stored
cells to 760. The free-cell reserve of 264 cells that this leaves keeps a
free bank for every write (the specification derives it). The 96 header
credits of a posted queue also keep the ordering stamps exact. A posted
queue's reservation above 96 header credits counts as 96, both in the
committed space and in the queue's first UpdateFC after the enable, which
carries 96.

UpdateFC
~~~~~~~~

``fc_hdr`` and ``fc_data`` carry the queue's cumulative allocated credits
(PCIe CREDITS_ALLOCATED) modulo 256 and 4096. Flow control of a port starts
again at every enable, as PCIe does after the link has been down. The
counters and the credits seen used are set to zero while the port is
disabled, and the reservation is added at the enable, so the first update of
each queue carries its reservation, plus the credits borrowed for TLPs
accepted before it. The link layer keeps a port in
flow-control initialization while it is disabled. A queue whose counters changed is marked, and the
marked queues are sent round robin, one per cycle. Every change is sent
within 12 x ``NUM_VC`` + 8 cycles, counted from the cycle in which the
accepted TLP's first cell is on ``in_data``, or the leaving TLP's last cell is
on ``xb_data``, except while a cut waits after a port
disable (see Port enable and pool settings). No update is sent for any port
then, and the changes held back are sent within that many cycles after the
cut. Several changes may be merged into one update. A disabled port sends
none.

Ordering
--------

Posted TLPs never wait for non-posted requests or completions, since each
class has its own queue and its own request credits. Within one queue TLPs
leave in arrival order.

For each port and VC the block counts posted arrivals and posted grants,
both modulo 256. A posted TLP arrives when it is stored and ends, at its
``in_eop`` or when it is cut short by a new ``in_sop`` or by a disable of its
port, and a dropped TLP never arrives. A non-posted or completion TLP takes a
stamp when it ends in the same way:

* the posted grant count, if it may pass (a completion with RO set, or a TLP
  with IDO set whose ID differs from the requester ID of every posted TLP of
  its port and VC that is stored and not yet granted),
* the posted arrival count otherwise.

It is not requested while (stamp - posted grant count) modulo 256 lies in
1 to the number of posted TLPs of its port and VC stored and not yet
granted. It therefore leaves after every posted TLP that arrived before it,
unless RO or IDO lets it pass.

The stamp test alone would go wrong once 160 or more posted grants have
passed a waiting TLP, because the distance wraps. Every 32 posted grants of
a port and VC, the block marks the TLPs then stored in each non-posted and
completion queue of that port and VC, and a marked TLP skips the stamp test
once 96 more posted grants have been made. Since at most 96 posted TLPs are
stored or advertised on a port and VC, every posted TLP that arrived before
it has then been granted. A TLP is therefore never held once 128 posted TLPs
of its port and VC have been granted after its arrival.

A one-cell TLP with 16 or more data credits, which only a malformed TLP can
have, is an exception when its queue still holds an unrequested TLP at its
end. For an ``in_eop`` in cycle e, that is a TLP of its queue whose request
is not on ``arb_req_valid`` by cycle e + 3. Its stamp is then the posted
arrival count when the TLP ahead of it in its queue is requested, and RO and
IDO do not let it pass. The TLP ahead is requested only after the TLP behind
it is eligible, so that request always comes after the end of the malformed
TLP. A posted TLP of its port and VC whose ``in_eop``, or the ``in_sop``
that cuts it short, is in cycle t is counted in the stamp if the request of
the TLP ahead is on ``arb_req_valid`` in cycle t + 5 or later, and is not
counted otherwise. For a posted TLP cut short by a disable of its port
either outcome is allowed. The stamp therefore covers every posted TLP that
arrived before the malformed TLP, and may also cover posted TLPs that
arrived after it, which only holds it longer. It is still never held once
128 posted TLPs of its port and VC have been granted after its arrival.

The IDO test is conservative: the block keeps
one ID per port and VC while all such posted TLPs share it, and holds every
IDO TLP once they do not, until none is left waiting. A TLP may be held that
PCIe would let pass, but never the reverse. Once the next TLP to request of a
queue is released, it stays released until it is requested.

Arbiter link
------------

Requests
~~~~~~~~

Each queue has one request slot of its own in the arbiter, and each class
has 8 shared request credits, which the block holds at reset. Each request
names one eligible, unheld TLP. A queue with no requested and ungranted TLP
requests in its own slot and takes no credit. A further request of the queue
takes a credit of its class. One request is issued per cycle at most, round
robin over the queues that can request. Several TLPs of one queue can be
requested before the first is granted. ``arb_req_credit[c]`` returns one
credit of class c in each cycle that it is high. A credit returned beyond 8
is ignored.

The arbiter keeps the same count. When it grants a queue's oldest request
while the queue has another one, that one moves into the queue's own slot,
and the shared slot it leaves is returned as a credit of its class. A queue
can therefore always request its next TLP, whatever other queues and
stations do, and two switches whose ports feed each other cannot deadlock on
request credits.

The arbiter must place every request exactly as the block counts it. A
request on ``arb_req_valid`` in cycle t goes into its queue's own slot if
every earlier request of that queue was granted on ``arb_gnt_valid`` in cycle
t or before, and into a shared slot otherwise. A grant in cycle t counts as
coming before the request of cycle t. For example, take a queue with one
request outstanding that is granted in cycle 10. A request of that queue in
cycle 10 goes into the own slot. A request in cycle 9 went into a shared
slot, the grant in cycle 10 moves it into the own slot, and its credit is
returned.

The block keeps a descriptor of every requested TLP until the egress takes it
to send. There are 12 x ``NUM_VC`` + 24 descriptors, one for each queue and 8
for each class, which is 36 at ``NUM_VC`` 1. A request waits while none is
free. A descriptor is free again at the latest in the cycle in which the
first cell of its TLP is on ``xb_data``. Grants of TLPs that the egress has
not yet started wait in the block, up to the same number.

Grants
~~~~~~

A grant names a queue, and takes that queue's oldest requested and ungranted
TLP. Grants of one queue must come in request order, which this rule gives.
A grant for a queue with no requested and ungranted TLP is ignored and counted
in ``STALE_GRANT_COUNT``. The arbiter must grant every request in bounded
time, also toward a destination whose link is down (the crossbar discards
that TLP). The block cannot withdraw a request.

A grant of a queue that has a further requested and ungranted TLP frees one
shared slot (see Requests), and the arbiter returns that credit on
``arb_req_credit`` in the cycle of the grant or later. A grant of a queue's
only request returns nothing. The block accepts a credit in any cycle, so
an arbiter with room for more requests may also return one before the
grant.

Crossbar
--------

A granted TLP is sent as back-to-back cells, one per cycle, with ``xb_sop`` on
the first and ``xb_eop`` on the last. Granted TLPs follow each other with no
idle cycle. The first cell of a TLP is on ``xb_data`` 5 cycles after the cycle
in which its grant was on ``arb_gnt_valid``, when no earlier grant is still
being sent, and never more than 6.

Each 64-bit word of a cell carries a (72,64) SEC-DED code in the buffer.

* A single-bit error is corrected. A cell with one or more corrected words
  adds one to ``CORRECTED_COUNT``.
* An uncorrectable error sets ``xb_err`` on that cell, and a cell with one or
  more uncorrectable words adds one to ``UNCORRECTABLE_COUNT``. The cell's
  data is sent as read.
* ``xb_nullify`` is set on the last cell of a malformed TLP, and on the last
  cell of a TLP whose last cell had an uncorrectable error. An uncorrectable
  error on an earlier cell does not set it.

A cell with both kinds of word counts in both counters. Every word of a cell
is checked, including the words past the end of a short last cell, so an
error in such a word counts and flags the cell like any other.

A TLP returns, when it leaves, exactly the header and data credits that it
took when it was accepted, and nothing read from the buffer changes them. An
uncorrectable error in the header words of a first cell therefore sets
``xb_err`` on that cell as above and leaves the queue's flow control exact,
in both revisions. A flipped bit in a stored link entry is not detected (see
below), and can send cells of another TLP without ``xb_err``, free cells
that are still in use, or change the data credits that the entry carries
for its TLP, which the TLP then returns.

This is revision A. Revision B, an ECO on the routed revision A, makes the
flag sticky: from the first cell with an uncorrectable error to the TLP's
last cell, every cell has ``xb_err`` set, and the last cell has
``xb_nullify`` set. In revision B, ``xb_err`` is set on a cell that is
uncorrectable or that follows an uncorrectable cell of the same TLP, and
``xb_nullify`` on the last cell of a TLP that is malformed or has any
uncorrectable cell. The table gives both revisions for a TLP of n cells
(cells 0 to n-1) with one uncorrectable cell k, and only the error's part of
``xb_nullify`` (a malformed TLP is nullified in both).

.. list-table:: ``xb_err`` and ``xb_nullify`` for an uncorrectable error in cell k
   :header-rows: 1

   * - Case
     - Revision A
     - Revision B
   * - first cell (k = 0, n > 1)
     - ``xb_err`` on cell 0, no ``xb_nullify``
     - ``xb_err`` on cells 0 to n-1, ``xb_nullify`` on cell n-1
   * - middle cell (0 < k < n-1)
     - ``xb_err`` on cell k, no ``xb_nullify``
     - ``xb_err`` on cells k to n-1, ``xb_nullify`` on cell n-1
   * - last cell (k = n-1, n > 1)
     - ``xb_err`` and ``xb_nullify`` on cell n-1
     - as revision A
   * - one-cell TLP (n = 1)
     - ``xb_err`` and ``xb_nullify`` on its cell
     - as revision A

In revision B, further uncorrectable cells after k change nothing, and the
counter still counts each uncorrectable cell once. The flag ends with the
TLP's last cell, so the next TLP starts clear even when its first cell
follows in the next cycle. For example, with TLP A of four cells (error in
cell 1) and TLP B of two cells granted right behind it, revision B sends
``xb_err`` on A's cells 1, 2 and 3, ``xb_nullify`` on A's cell 3, and neither
on B. A core reset clears the flag together with the rest of the egress, and
the TLP that was being sent is cut off without ``xb_eop`` (see Core reset
alone), so the first TLP after the reset starts clear. A register port reset
does not touch the flag. A port
disable does not touch the flag, because the port's stored TLPs still leave
whole (see Port enable and pool settings).

The link macros carry no check bits, so a flipped bit in a stored link entry
is not detected. That covers the data credit count that a first-cell entry
or a linking entry carries as well as its pointers.

Throughput
~~~~~~~~~~

With credits available, the ingress accepts one cell in every cycle, and the
egress sends one cell in every cycle while grants are waiting, both at once,
whatever the TLP sizes and the number of busy queues. That is 512 Gb/s each
way at 1.0 GHz.

Register port
-------------

The register port is a four-phase handshake in ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. The block performs the access in the core
domain, then raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
master then lowers ``reg_req``, and the block lowers ``reg_ack`` once the core
domain has seen the request end. A new request may start once ``reg_ack`` is
low. ``reg_ack`` rises within 12 ``clk_reg`` cycles of ``reg_req``, and
falls within 12 ``clk_reg`` cycles of ``reg_req`` falling, when neither reset
is asserted. ``reg_rdata`` holds its value until the next read
completes.

Registers
~~~~~~~~~

Registers are 32 bits, at word addresses. Addresses not listed read as zero
and ignore writes, and so do bits outside the listed fields. Counters are 16
bits, saturate at 65535, and are cleared by a write of any value. An event in
the cycle of the clearing write may be counted or lost.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49514D00 + ``NUM_VC``
     - bits 1:0 ``NUM_VC``
   * - 0x001
     - ``PORT_ENABLE``
     - RW
     - 0xF
     - bit p enables port p
   * - 0x002
     - ``PORT_STATUS``
     - RO
     - 0x00F
     - bits 3:0 port enabled (in effect), bits 11:8 port idle, bit 16 an
       enable of an idle port waits, normally for space
   * - 0x003
     - ``POOL_HDR``
     - RW
     - 64
     - bits 9:0 shared pool header credits
   * - 0x004
     - ``POOL_DATA``
     - RW
     - 512
     - bits 11:0 shared pool data credits
   * - 0x005
     - ``INJECT``
     - RW
     - 0
     - bit 0 arm, bit 1 double, bits 4:2 word, bits 10:5 bit
   * - 0x006
     - ``FREE_CELLS``
     - RO
     - 1024
     - bits 10:0 cells that hold no stored TLP (1024 when the buffer is
       empty)
   * - 0x010 + p
     - ``TC_MAP`` of port p
     - RW
     - 0
     - bits 2t+1:2t VC of TC t
   * - 0x040 + q
     - ``RES`` of queue q
     - RW
     - 0x00200004
     - bits 6:0 reserved header credits, bits 26:16 reserved data credits
   * - 0x080
     - ``CORRECTED_COUNT``
     - RC
     - 0
     - cells with one or more corrected words
   * - 0x081
     - ``UNCORRECTABLE_COUNT``
     - RC
     - 0
     - cells with an uncorrectable error
   * - 0x082
     - ``FC_ERROR_COUNT``
     - RC
     - 0
     - TLPs dropped for lack of credits
   * - 0x083
     - ``MALFORMED_COUNT``
     - RC
     - 0
     - malformed TLPs stored
   * - 0x084
     - ``DROP_COUNT``
     - RC
     - 0
     - TLPs and cells dropped for other reasons
   * - 0x085
     - ``STALE_GRANT_COUNT``
     - RC
     - 0
     - grants ignored

RC means read, and cleared by a write. The default ``RES`` is 4 header and
32 data credits per queue. ``RES`` registers of queues that ``NUM_VC`` does
not have read as zero.

``DROP_COUNT`` counts dropped cells as follows, and a cell counts at most once.

.. list-table::
   :header-rows: 1

   * - Dropped cell
     - ``DROP_COUNT``
   * - first cell of a TLP dropped for a disabled port, its VC or its prefixes
     - 1
   * - first cell on a port with an open TLP, which ends that TLP
     - 1
   * - first cell while the port's TLP is being dropped
     - 1
   * - first cell of a TLP dropped for credits (counted in ``FC_ERROR_COUNT``)
     - 0
   * - any later cell of a TLP being dropped, also one that arrives after a
       disable
     - 0
   * - extra cell of a TLP past its header's cell count
     - 0
   * - cell without ``in_sop`` on a disabled port with an open TLP, which
       carries the cut
     - 1
   * - stray cell, including every later cell of a TLP that was cut, and
       every later cell of a dropped TLP that arrives after its port's enable
       has taken effect
     - 1

For example, port 1 is disabled while a five-cell TLP is open after two
cells, and its partner still sends cells 3 to 5 and then a two-cell TLP.
``DROP_COUNT`` rises by 4 and ``MALFORMED_COUNT`` by 1, whether cell 3
carries the cut or the cut was made before it.

Port enable and pool settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port is enabled by setting its ``PORT_ENABLE`` bit. The enable takes effect
once the port is idle (disabled, no TLP open, no cell of the port in the
ingress pipeline and all its queues empty), its credits from the previous
enable have been released, and the committed space, with the port's
reservations added, stays within 3040 quarter cells. Bit p of ``PORT_STATUS``
shows when it has taken effect. Until then the port stays disabled, even
though ``PORT_ENABLE`` reads the bit as set. Bit 16 of ``PORT_STATUS`` is set
once an idle port's enable has been tried and has not taken effect, normally
for lack of space, and stays set until it takes effect or the bit is cleared.
Once the port is idle and its bit is set, the enable takes effect within
8 x 3 x ``NUM_VC`` + 40 cycles if the space allows it. The enables and the
release of credits are made one port at a time and one queue per cycle, so
the port may first have its credits released and wait for each other port to
be loaded twice (a port whose enable waits for space is loaded again each
time its turn comes).

Clearing the bit disables the port at any time, also while the port is
active. A TLP of the port that is still open, such as one cut off by a link
going down, is ended with the cells it has, marked malformed (counted in
``MALFORMED_COUNT``), and leaves with ``xb_nullify`` on its last cell. A
posted TLP cut this way is stored and counts as an arrival for ordering, like
one cut short by a new ``in_sop``. Every later cell of the port is dropped and
counted as given under Registers. The port's stored TLPs still leave, its
borrowed credits are repaid as they do, and the rest are released once its
queues are empty. Its flow control then starts again at its next enable (see
UpdateFC).

The write takes effect at a ``clk_core`` edge that lies between four and two
``clk_reg`` periods before ``reg_ack`` rises (40 to 20 ``clk_core`` cycles at
100 MHz). A cell of the port sampled on ``in_*`` at that edge or earlier still
belongs to the open TLP, and a later cell is dropped. Within that window
either outcome is legal. Earlier cells are written into the TLP, and cells
sampled within the last two ``clk_reg`` periods before the rise of
``reg_ack``, or later, are dropped. For example, a last cell sampled 30
cycles before ``reg_ack`` rises either ends its TLP as usual or is dropped,
and then the TLP is cut and marked malformed.

The open TLP is cut with the port's next cell, or else in a cycle in which no
other stored TLP ends, because only one TLP can end per cycle. The port is
not idle until then. While the cut waits, no UpdateFC is sent for any port.
The other ports can then only send TLPs within the credits they have already
seen, and the committed space limits those, pool credits included, so the
traffic that keeps the cut waiting runs out. Dropped TLPs and stray cells of
the other ports end no stored TLP and never keep the cut waiting. The open
TLP is therefore cut at most 436 ``clk_core`` cycles after ``reg_ack`` rises
for the write that cleared the bit (the specification derives the figure).
The bound assumes that every link partner sends only against the UpdateFC it
has received. A partner that sends beyond them is not stopped while the cut
waits (see Header decode), and holds the cut for as long as it does so.

If the bit is set again while the port is not idle, for example while the
cut waits, the enable waits as above. The cut is still made, the port's cells
are still dropped, and the port's credits are released before its
reservations are loaded, so its first UpdateFC carries the reservation, plus
the credits borrowed for TLPs accepted before it. A TLP of the port that was
being dropped at the disable is no longer dropped once the enable takes
effect, so its later cells are stray cells and the first TLP after the
enable is taken as usual, also when the old TLP's link went down before its
``in_eop``.

The ``RES`` registers of a port are read when its enable takes effect, so a
write to them is used at the port's next enable. A ``RES`` write while the
port's enable waits may or may not be used by it. To know which reservations
an enable uses, write ``RES`` while the port's ``PORT_ENABLE`` bit is clear or
while the port is enabled. A ``POOL_HDR`` or ``POOL_DATA`` write takes effect
at once. It is not checked against the committed space, because every borrow
is, so a pool larger than the space allows borrows no further than the space.
A smaller pool than what is borrowed stops borrowing until enough is repaid.

Error injection
~~~~~~~~~~~~~~~

Writing ``INJECT`` with bit 0 set arms it. The next cell written into the
buffer after the write has completed gets bit ``bit`` of 64-bit word ``word``
inverted, and also bit ``bit + 1`` (modulo 64) if ``double`` is set. The
check bits are computed before the inversion, so a single flip is corrected
and a double flip is uncorrectable when the cell is read. Bit 0 clears when
the injection has been applied.

Resets
------

Each reset is asynchronous at its pin and synchronized in its own domain by
two flip-flops, and every register is reset synchronously from that. A reset
pin must be held low for at least 4 cycles of its own clock, with that clock
running. It ends at the second rising edge of its clock at which the pin is
sampled high. A transfer in the cycle after that edge is accepted. Transfers
in earlier cycles, while the logic behind the port is in reset, are ignored.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` empties every queue, frees every cell, returns the request
credits to 8 per class, clears the counters and returns every core register
to its reset value, including ``PORT_ENABLE``. A TLP that was being sent is
cut off without ``xb_eop``. It is therefore legal only together with the
station's data link down (flow control is initialized again from the
reservations) and with the reset of this station's state in the arbiter and
the crossbar. The block ignores and counts a grant that arrives after the
reset for a request made before it.

A register access is in progress until ``reg_ack`` falls. The core domain
performs no access while it is in reset, and holds back one that it has not
yet performed until the reset ends. A write whose ``reg_ack`` has not risen
when ``rst_core_n`` falls is performed once after the reset, and may also
have been performed before it, so the register holds the written value
after the reset. Its ``reg_ack`` may rise during the reset, but falls only
after that write. A write acknowledged earlier may be performed again after
the reset, or lost with it. A read returns the value from before the reset
or the value after it, never a mix of the two.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` returns the handshake to idle and lowers ``reg_ack``. It does
not touch the core domain's registers. The core domain sees the pin through
a reset synchronizer of its own and ignores the request while the pin is
low, because the request flop in ``clk_reg`` is only reset a few ``clk_reg``
cycles after the pin falls. At power-up, with both resets asserted together
for their minimum lengths, the core reset ends about 30 core cycles before
that flop is reset, and without this a random request would be performed
as a register write. A write in flight when the reset is asserted may
or may not take effect. After the reset, the block takes a new request only
once the core domain has seen the old one end. The core domain clears its
acknowledge while it sees the reset, so ``reg_ack`` rises within the usual 12
``clk_reg`` cycles also for the first access.

Scan
----

``scan_en`` high shifts the 16 chains from ``scan_in`` to ``scan_out`` at
up to 100 MHz on both clocks. One chain holds the ``clk_reg`` flip-flops
alone. Chains are stitched after placement, so their order is a property of
the layout. In functional mode ``scan_en`` and ``scan_in`` are held at 0 and
``scan_out`` is not used.
