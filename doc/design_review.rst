Bowfell-IQM design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show. R13 was found later,
while the specification was written, and is treated the same way.

R16 to R21 come from a second reading of the plan, which worked six more
cases through it step by step. Three of them are hazards that the design
already handled. Two changed the architecture, giving each queue a request
slot of its own in the arbiter (R17) and starting a disabled port's flow
control again from zero at its next enable (R20). These two changes were
then worked through as cases at the same level of detail. One weakness of
R20 (R22) was fixed in the RTL after its freeze, in two steps. Every other
finding except R15 was fixed in the plan or the specification. Two changes
after RTL freeze, the credit release of B1 and the cut priority of R22, got
the same review, in the last section.

Tests are runs of the testbench (``+test=NAME``), and the Murphi models are
``model/messages.m`` and ``model/pipeline.m``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A cell is picked in the cycle before edge E+1 but written at E+2,
       while the registered read bank is that of E+1. A TLP whose
       consecutive cells lie in banks 0 and 1 gets a write into bank 1 on
       the edge that reads bank 1, and one access is lost.
     - serious
     - The allocator offers two registered cells from two different banks,
       and the last stage picks the one outside the registered read bank of
       the write edge itself.
     - ``workload``, ``mixed``, ``model/pipeline.m``
   * - R2
     - A posted write with a 4-DW header, ECRC and 48 bytes of payload takes
       2 cells but was charged 1.75 by one cell per header credit plus one
       per four data credits. 438 of them fit the old 767-cell budget and
       take 876 cells, leaving 148 free, which can all lie in the bank being
       read.
     - serious
     - Charge 1.75 cells per header credit plus one per four data credits,
       safe for up to 36 bytes of header, prefixes and digest, and keep the
       committed space within 3040 quarter cells (760 cells), which leaves a
       reserve of 264 free cells, derived in the specification.
     - ``credits``, ``model/messages.m``
   * - R3
     - 200 one-cell posted writes are stored on one port and VC by
       borrowing, then a read arrives. The 8-bit stamp distance reads as
       reached, and the read passes 200 older writes. In another case the
       distance exceeds 127 with nothing stored and the read hangs.
     - serious
     - Hold while (stamp - posted grant count) mod 256 lies in 1 to the
       number of posted TLPs stored and not granted, and stop advertising
       posted header credits on a port and VC at 127 stored or advertised
       (96 since R21).
     - ``order``, ``model/messages.m``
   * - R4
     - Eight reads to a destination without non-posted credits take all 8
       shared request credits, a posted write to an idle destination can no
       longer be requested, and the switch can deadlock.
     - serious
     - 8 request credits per class, returned on ``arb_req_credit[2:0]``,
       and the arbiter grants every request in bounded time.
     - ``reqcredit``, ``model/messages.m``
   * - R5
     - One busy queue of one-cell or two-cell TLPs needs a walker read every
       cycle while the chase also reads every cycle. About one cycle in four
       collides (about 384 Gb/s), and after a backlog in one bank every
       cycle does.
     - serious
     - The requester hands the egress a descriptor of each requested TLP
       (first, second and last cell, count, destination), so the chase reads
       only middle entries and leaves at least three cycles of every TLP to
       the walker.
     - ``stream`` (one-cell, two-cell and five-cell TLPs, each
       measuring throughput), ``workload``
   * - R6
     - A header that says 5 cells with ``in_eop`` on the second makes the
       chase read a stale entry, send and free cells of other queues, and
       leak data between ports. A TLP longer than its header leaks cells and
       can fill the buffer.
     - serious
     - The ingress counts cells against the header, writes none beyond it,
       and stores a TLP that ends early or late with the cells it has,
       marked, so it leaves nullified and is counted.
     - ``errors`` (short, long and unterminated TLPs on one port while
       the others carry traffic, checking their data and ``FREE_CELLS``)
   * - R7
     - A core reset in mid-traffic restores 8 request credits while the
       arbiter still holds 8 requests. Stale grants then stream cells already
       reallocated, the crossbar never sees the end of a cut TLP, and the
       link partner can overrun the ingress.
     - serious
     - A core reset is legal only with the station's data link down and the
       reset of this station's state in the arbiter and crossbar, and a
       grant with nothing requested is ignored and counted.
     - ``core_reset``, ``both_reset``
   * - R8
     - An end of TLP puts two entries for one bank into the link write
       queue, the linking entry lands an edge later, and a read in between
       sees the stale entry, so the next TLP is streamed from wrong cells.
     - serious
     - A TLP becomes eligible only once its entries and its linking entry
       have left the write queue, so no reader needs a bypass.
     - ``model/pipeline.m``, ``stream`` (back-to-back TLPs of one
       queue)
   * - R9
     - The 3,080 macro inputs need 50 ps of hold plus 8 ps of uncertainty
       at the fast corner against about 34 ps from a launching flop, so
       about two buffers each (about 6,200 cells), before the shift-mode
       hold buffers (about 3,000).
     - serious
     - Clock the macros 25 to 35 ps ahead of the registers that launch into
       them, keep register skew within about 45 ps, and budget 3,000
       shift-mode hold buffers.
     - Tree report of each run (``4_clock_arrivals.rpt``). Run t10, the
       tree builder's tree, routed: registers at 232 to 346 ps (FF) and 381
       to 596 ps (SS), 21 of the 24 macros 1 to 22 ps ahead of their
       neighbouring registers at FF and three 1 to 39 ps behind, 11,558
       hold buffers for both modes from one repair (5,201 in chains that
       end only on scan inputs, 475 only on macro inputs). Run t11, our own
       tree, through global routing: registers at 155 to 252 ps (FF) and
       255 to 372 ps (SS), all 24 macros 2 to 27 ps ahead at FF, 8,945 hold
       buffers (4,891 on scan inputs, 605 on macro inputs). Still open: 23
       macros lead by less than 25 ps, and the register skew is missed.
   * - R10
     - A port is disabled with 60 cells stored in one queue and its
       reservation moved to another queue, which advertises it at once and
       overcommits the buffer.
     - minor
     - New reservations take effect only at a port's enable, which waits
       until the port is idle, shown in ``PORT_STATUS``.
     - ``registers``
   * - R11
     - In a two-cell TLP the first cell is also the second-to-last, whose
       entry the plan said is never written.
     - minor
     - The rule applies from three cells, and a two-cell TLP writes its
       first-cell entry.
     - ``model/pipeline.m``, ``stream``
   * - R12
     - Three 128-bit input ranks, the check bits, the read capture and the
       output register make about 690 flops a slice, not 550.
     - minor
     - Budget table corrected to 2,750 flops for the four slices.
     - no test, the first synthesis reports the flop count
   * - R13
     - A read waits, released, behind other reads of its queue while more
       than 128 posted TLPs of its port and VC are granted. With 200 younger
       writes granted and 100 still stored, the stamp distance is 56, which
       lies in 1 to 100, and the read is held again.
     - minor
     - It is never released early, because the older posted TLPs not yet
       granted number at most N <= 127, so (stamp - grant count) mod 256
       lies in 1 to N while any remain. The release is made sticky at the
       requester cursor, and the longer hold of a TLP behind the cursor is
       accepted as conservative. R21 replaces this with a release once 128
       posted grants have passed the TLP.
     - ``order``
   * - R14
     - Found by the pipeline model. A 3-cell TLP A is requested, and a 1-cell
       TLP B of the same queue ends while A is stored, so B's linking entry
       goes into A's last cell. A is granted at once and its last cell is
       freed five cycles later, before B is eligible, so the walker reads
       the entry of a freed cell and, once it is reallocated, follows
       another TLP's pointer.
     - serious
     - A TLP is requested only once the linking entry behind it has been
       read, or while it is the last TLP of its queue, and a last TLP is not
       requested in a cycle in which another TLP of its queue ends.
     - ``model/pipeline.m``, ``stream``, ``mixed``
   * - R15
     - Found while writing the RTL. The egress returns a TLP's data credits
       from the header of its first cell as sent. An uncorrectable error in
       the header words can return the wrong count.
     - minor
     - None in revision A. The cell leaves with ``xb_err`` set and is
       counted. The station then needs the data link's recovery, which
       re-initializes flow control, as the containment of uncorrectable
       errors awaits the customer's approval.
     - ``errors`` (injection on first cells)
   * - R16
     - A one-cell TLP A is requested as the last TLP of its queue, and a TLP
       B of one to three cells then ends in the same queue. If B were linked
       through the entry of A's cell, and A were granted around B's last
       cell, that cell could be freed and reallocated before the walker
       reads the entry, and the walker would follow another TLP's pointer.
     - serious
     - Already handled. A TLP is requested only once the entry behind it has
       been read, or while it is the last TLP of its queue. A TLP that ends
       while nothing of its queue waits unrequested becomes the cursor
       directly and is not linked, so no entry is read after its cell could
       be freed.
     - ``linked_free`` (A granted from one cycle before to ten cycles after
       B's last cell, 600 pairs)
   * - R17
     - Two switches feed each other through one port each. A station's 8
       posted request credits are all held by writes toward the other
       switch, which cannot be granted while that switch is full in the same
       way. The
       writes that came in over the connecting link can then never be
       requested, so neither switch drains.
     - serious
     - Each queue has one request slot of its own in the arbiter beside the
       8 shared credits of its class. A grant that moves a queue's next
       request into its own slot returns that request's shared credit. The
       descriptor table and the grant FIFO grow to 12 x ``NUM_VC`` + 24
       entries (36 at ``NUM_VC`` = 1).
     - ``cascade``, ``reqcredit``
   * - R18
     - Four prefixes put the header at byte 16 of the first cell, so its
       DW0 and its ID bytes lie in the second 16 bytes. A decoder that read
       only the first slice, or did not skip the prefixes, would get the
       class, cell count and credits wrong.
     - serious
     - Already handled. The decoder takes the first 32 bytes (slices 0 and
       1) and skips up to four prefixes. Five or more drop the TLP.
     - ``prefix`` (1 to 4 prefixes on every kind of header, payloads ending
       on and one DW past a cell boundary, then five prefixes)
   * - R19
     - Three 65-cell TLPs are granted, and then one-cell TLPs of three ports
       are granted as fast as they are requested. A grant frees its arbiter
       slot at once, so granted TLPs pile up in the block behind the long
       ones, and the grant FIFO could overflow.
     - serious
     - Already handled. Every request holds a descriptor until the egress
       takes the TLP, and a request waits while none is free. With the own
       slot there are 12 x ``NUM_VC`` + 24 descriptors and as many grant
       FIFO entries.
     - ``grant_backlog`` (all 36 descriptors in use, never more)
   * - R20
     - The link of one port retrains while a completion queue has advertised
       40 header credits in all and received 30. The partner starts again
       from zero consumed and takes 40 credits from the next update, while
       the block has 10 left, so the partner's 11th TLP is dropped as a
       flow-control error. The TLP open when the link failed never gets its
       ``in_eop``, so the port never becomes idle again. Flow control
       started again only at a core reset.
     - serious
     - A disable cuts the open TLP, which is stored as malformed and leaves
       nullified. Once the port is idle its queues are drained and their
       counters set to zero, and the first UpdateFC after the next enable
       carries exactly the reservation.
     - ``retrain``
   * - R21
     - A completion with RO waits behind the other completions of its queue
       while 200 posted TLPs of its port and VC are granted, and 60 younger
       posted TLPs are then stored. Its stamp distance reads 56, which lies
       in 1 to 60, so it is held until 56 of the younger writes are granted,
       however long the arbiter holds them.
     - serious
     - Posted queues advertise at most 96 header credits. Every 32 posted
       grants of a port and VC mark the non-posted and completion TLPs then
       stored and not requested, and a marked TLP skips the stamp test 96
       posted grants later. No TLP is held once 128 posted grants have
       passed it.
     - ``stamp_wrap``, ``order``
   * - R22
     - A port's link goes down with a TLP open while the other three ports
       send one-cell TLPs back to back. Only one TLP can end per cycle, so
       the cut of R20 is made with the port's own next cell, or in a cycle
       with no cell or with the first cell of a longer TLP. None of these
       comes, so the cut waits as long as that traffic lasts, and the port
       cannot become idle or be enabled again.
     - serious
     - No UpdateFC is sent for any port while a cut waits, and the held
       updates go out round robin after the cut. The other ports run out of
       the credits they have seen, which the committed space limits, so a
       free slot comes. The TLP is cut at most 436 cycles after ``reg_ack``
       rises for the disabling write (derived in the specification). A
       second end path per cycle was not taken, because it would run through
       the queue table, the link write queue and the ordering counters.

       The bound first counted only TLPs that hold credits. The ingress took
       the end slot for every cell with ``in_eop``, also for a TLP dropped
       for a credit overrun, five prefixes, an unmapped VC or an ``in_sop``
       that cut an open TLP, and for a stray cell. These take no credit, so
       the UpdateFC hold did not stop them, and the cut waited as long as
       they came. This was fixed in the RTL at 13e1ab4, where the end slot
       is taken only by a cell that ends a stored TLP, so the bound holds
       whatever the other ports send.
     - ``cut_bound``, whose third round holds the cut past ``reg_ack``
       with stored TLPs until a lone one-cell credit overrun, in whose
       cycle the cut must be made, and then mixes in dropped TLPs for 1,000
       cycles

One reviewer's report was cut off after its sixth finding, in the middle of
a seventh on link entries. That finding is not recorded, because its case
could not be read. The link macros have no check bits, so a flipped pointer
bit is not detected, and the specification says so.

Revision B
----------

The revision B sections of the interface document and the specification
were reviewed by a reviewer who had no part in them and had only the
requirements and those sections. The first version of the change added a
flop for the sticky flag. B2 to B4 led to the form without a flop, which
takes the flag from the crossbar output registers, and B5 to B7 to clearer
text. B1 was first accepted for both revisions and later fixed in revision
A's RTL. The form without a new register
still adds one flop to the netlist, because revision A's synthesis had
merged ``xb_err`` with the equal ``count_uncorrectable``, and the two differ
in revision B.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An uncorrectable error in the header words of a first cell. The
       release of the TLP's credits decodes the data credits from that
       header, so a one-cell read can return up to 256 data credits that
       were never taken, and a long write can lose its credits until a core
       reset.
     - serious
     - Fixed in revision A's RTL (fa77766), so both revisions carry it. The
       data credits charged at admission travel with the TLP (in the
       first-cell entry of a TLP of two or more cells, in a coded size field
       of the linking entry for a one-cell TLP, and in the requester's cursor
       and descriptor table), and the egress returns them. Nothing read back
       from the data banks reaches the release. The change was reviewed as
       below (C1 to C3).
     - ``header_error`` (a double flip in each header word of a first cell,
       one-cell and 65-cell TLPs), ``errors`` at ``+seed=14``, and the
       revision B tests, whose injections now fall on any word
   * - B2
     - The flop's input was a new endpoint on the decode path, 40 to 65 ps
       longer than the path into ``xb_err``, and the sections gave no slack
       for it.
     - moderate
     - No new register. The earlier cells' flag is ``xb_valid``, ``xb_err`` and not
       ``xb_eop`` of the output registers, which joins the OR into
       ``xb_err`` and ``xb_nullify``. The flow's worst slack was unchanged
       by the patch in the ECOs on runs t15 and t16.
     - revision B sign-off on run t16 (slack 36 of 36, +1.1 ps at SS),
       ``sticky_grant``
   * - B3
     - A core reset in the middle of a TLP with the flag set. A flop without
       a clock edge during the reset would stay set, and the next good TLP
       would leave with ``xb_err`` and ``xb_nullify``.
     - moderate
     - No new register. ``xb_valid`` and ``xb_err`` are cleared by the core reset as
       in revision A.
     - ``sticky_reset``
   * - B4
     - The new flop's clock leaf and scan chain were not named, so its hold
       paths and the chain list could not be checked.
     - moderate
     - No new register. The one flop that the netlist gains (``xb_err``,
       split from ``count_uncorrectable``) goes on the clock leaf of the
       nearest register and into the scan chain behind the nearest chain
       flop on that leaf, and the chain list is written again.
     - ``frozen`` (clock tree, with that flop excepted), ``make scan_sim``
       on revision B
   * - B5
     - "``xb_nullify`` adds it to the malformed flag" could be read as the
       flop alone, which drops the nullify of a one-cell TLP with an error.
     - minor
     - The rule is given in full for both signals.
     - ``sticky_cells``, ``sticky_next``
   * - B6
     - The counters' rule was unclear for a cell with two bad words, with
       mixed errors, or with an error past the end of a short last cell.
     - minor
     - Both counters count cells, and every word of a cell is checked.
     - not covered by a directed test
   * - B7
     - A flipped next pointer in a link entry sends another TLP's cells
       without ``xb_err`` and frees cells still in use. The sections said
       only that the flip is not detected.
     - minor
     - The effect is stated in the interface document. Parity on the link
       entries is left to a later stepping.
     - not covered

Changes after RTL freeze
------------------------

Two changes were made to revision A's RTL after its freeze: the credit
release of B1 (fa77766) and the priority of a disabled port's cut over the
end of a dropped TLP (R22, 13e1ab4). The changed sections of the
specification and the interface document of each were reviewed by a
reviewer who had no part in the change and had only the requirements and
those sections.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A single flipped bit in the count field of a first-cell entry (a
       5-cell write charged 16 data credits reads back 272) makes the TLP
       return credits that were never taken, and nothing detects it.
       Before the change those bits were unused.
     - moderate
     - None. The link macros have no check bits, and a flipped bit in a
       pointer of the same entry already sends wrong cells or frees a cell
       twice, which is worse. The interface document and the integration
       notes list the credit count among the unprotected link entry fields.
     - not covered
   * - C2
     - The interface document and the specification seemed to disagree on
       when a malformed one-cell TLP charged 16 or more data credits takes
       its late stamp. In the review's case the TLP ahead is requested
       before the walker has loaded the late TLP.
     - minor
     - The case cannot arise, since the TLP ahead is requested only in the
       cycle in which the walker loads the late TLP. Both documents now state
       the rule at the pins with a worked case, and that RO and IDO are
       ignored for such a TLP.
     - ``late_stamp``
   * - C3
     - The end of a TLP of four or more cells brings three link entries
       (a middle entry, the first-cell entry and the linking entry), not two
       as the specification said, and the write queue depth and the bound to
       eligibility rested on two.
     - minor
     - The RTL's write queue takes up to three entries a cycle and writes
       one a cycle, oldest first. The specification now shows that at most
       9 of its 16 entries wait, and derives eligibility at cycle e+5+k, 8
       cycles without contention and 13 in the worst case.
     - ``link_queue``
   * - D1
     - The cut's list of free cycles named the first cell of a longer TLP
       and any cell of a dropped TLP, while an ``in_sop`` on an enabled
       port with an open TLP also ends that TLP. Read literally, two ends
       would fall in one cycle.
     - moderate
     - Document only. The RTL counts such an ``in_sop`` as busy and drops
       the new TLP, so a cycle has one end. The specification now defines a
       busy cycle once, in Cut of an open TLP, and derives the free cycles
       from it.
     - ``cut_bound`` (no test puts such an ``in_sop`` in the due cycle)
   * - D2
     - The 434 busy cycles of the bound counted committed space only, and
       the review could not see whether borrowed credits lie inside it.
     - moderate
     - Document only. Every borrow is charged against the same 3,040
       quarter cells at 7 per header credit, so pool writes cannot raise
       the count. The bound now states what it rests on, including that
       the link partners obey flow control. A partner that sends beyond
       its advertised credits can hold the cut longer (868 cycles with 900
       one-cell reads in a probe), because the credit check counts credits
       freed but not yet advertised.
     - ``cut_bound``; the partner that breaks flow control is not covered
   * - D3
     - A re-enable while the cut waits had no stated outcome, and the rule
       that the enable register is written only while the port is idle
       seemed to forbid disabling an active port.
     - moderate
     - Document only. The enable waits until the port is quiet and drained,
       the cut is always made, and the drain comes before the load. Both
       documents now say so, and a disable may be written at any time.
     - ``reenable_cut``
   * - D4
     - ``DROP_COUNT`` had conflicting rules (per cell or per TLP, the
       remaining cells of a TLP already being dropped, the cell that
       carries the cut).
     - minor
     - Document only. The interface document has one table of the counts,
       taken from the RTL.
     - ``cut_bound``, ``errors`` (counter checks)
   * - D5
     - Which cells near the disable belong to the cut TLP was ambiguous and
       cannot be seen at the pins.
     - minor
     - Document only. A cell sampled at or before the edge that writes the
       enable belongs to the TLP. The interface document gives the window
       before ``reg_ack`` in which either outcome is legal.
     - ``disable_window``

Three faults of the RTL were found after these changes, at db43a22, and
mended at their causes in 07b2166 and a49330b.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A one-cell read enters queue 7 in cycle 260 and is requested in
       cycle 267. A stale grant of queue 7 in cycle 266 or 267 took it, and
       the read left in cycle 271 with ``STALE_GRANT_COUNT`` at 0, so the
       arbiter's own-slot count no longer matched the block's. The grant
       was tested one cycle after the pins against a count that already
       held the requests of its own cycle and the cycle after.
     - serious
     - A registered flag per queue counts only requests that were on
       ``arb_req_valid`` before the grant's pin cycle, leaving out the
       last two fires. Such a grant is now ignored and counted.
     - ``stale_edge``
   * - E2
     - Port 1 is disabled, its partner sends two cells of a three-cell
       write that the block drops, the link goes down and the port is
       enabled again. The first TLP after the enable was dropped with the
       old one, and its credits were lost until the next disable. The
       discard state lasted until the port's next ``in_eop``.
     - serious
     - The discard state ends when the port's enable takes effect, and
       later cells of the old TLP are stray cells. The interface document
       and its ``DROP_COUNT`` table say so.
     - ``reenable_cut``
   * - E3
     - A core reset starting 4.5 to 9 ns after the core acknowledged a
       read cleared the acknowledge, while ``clk_reg`` had already caught
       it. The core performed the read again after the reset and reloaded
       ``read_data`` within the last core cycle before the ``clk_reg`` edge
       that loaded ``reg_rdata``, which could then hold a mix of old and
       new bits.
     - serious
     - Only the register port reset clears the handshake flops. The core
       reset holds accesses back, ``read_data`` loads only while the
       acknowledge is low, and a write whose request is high during the
       reset is performed again after it, with the acknowledge held high
       until then (a49330b).
     - ``make regport_sweep``
