Run t23: revision B's equivalence, and make signoff from a fresh clone
=====================================================================

Revision B's equivalence on run t22's database
----------------------------------------------

Run t22's revision B failed sign-off's ``equiv`` check with 195 registers
whose next states differed from the synthesized patched RTL, while the
``rtl`` check had compared the same netlist with the patched RTL and passed.
The points file of the check lists 171 differing registers, 24 unmatched and
55 undecided, and 33 registers of the synthesized netlist without a partner.
All 33 have anonymous names (``_124045_`` and so on).

Each synthesis holds 78 anonymous registers. Each has the next state of a
named register, 72 of ``u_request.head`` and 6 of ``u_egress.fifo_read``,
both of which address a table that Yosys keeps as a memory, so these are
copies that it makes of a read address register. We did not trace which
pass makes them. The two syntheses number anonymous cells and nets
independently, so the numbers do not match, and worse, the output net of a
clone in revision B's synthesis can carry the name of an unrelated register
output in revision A. The clone ``_124045_`` drives ``_005638_``, which in
revision A, and so in revision B's final netlist, is the output of
``u_queue.g_queue[0].row_tail[0]``::

    eco/flow/results/asap7/iqm/base/1_2_yosys.v:
      DFFHQNx1_ASAP7_75t_L _124045_ ( .CLK(clk_core), .D(_011514_), .QN(_005638_) );
    iqm/results/asap7/iqm/base/1_2_yosys.v:
      DFFHQNx1_ASAP7_75t_L \u_queue.g_queue[0].row_tail[0]$_DFF_P_ ( ... .QN(_005638_) );

The check pairs registers by instance or output net, so these registers were
paired wrongly, and every register that reads them differed. In run t19 the
same clones existed, but no such collision misled the pairing.

The ECO script already pairs each clone of revision B with revision A's clone
of the same register, by the next state. Since 80c905d it also writes
revision B's synthesized netlist again as ``6_0_synth.v``, with those clones
and their output nets under revision A's names and every other anonymous
name given the prefix ``_patched``, and sign-off reads that file. Only names
change. On run t22's databases the check then ran in 77 s instead of
2,206 s::

    ERROR equiv        5 of 6 items passed, 77 s
            error registers: 1 of 11970 registers' next states are undecided: u_slice0.rank2_check[4]

The one register left is a check-bit register of the ingress, untouched by
the ECO. Its next state is the parity of 26 data registers. The two
syntheses of the same slice RTL built that XOR tree in different shapes (23
XNOR, 2 XOR and an inverter in revision A against 20 XNOR and 5 XOR in
revision B), since ABC restructures the whole flat design and a change
anywhere moves its choices. The proof stops at its conflict limit on such a
tree, and in ``equiv`` an undecided point fails. The same kind of point is
what sign-off's ``rtl`` check leaves to random runs on both revisions
(64 check-bit registers of the slices).

We took this as a limit of the command, listed it in ``signoff/pending``
with a reason that starts with ``tool:``, and wrote the smallest check that
decides such points (``make equiv_undecided``, 00d182b). It reads the points
file and decides every undecided register from both netlists, as a parity
where both cones are parity trees, or over every input value up to 24
inputs::

    PASS equiv_undecided: u_slice0.rank2_check[4] next state equal (parity of 26 inputs)

With one input of that tree moved to another register
(``tests/cases/parity_input_swap.py``) it fails, and sign-off's ``faults``
check runs that case::

    FAIL equiv_undecided: u_slice0.rank2_check[4] next state differs (parity of 26 inputs)
    PASS  faults       2 of 2 items passed, 18 s

.. list-table::
   :header-rows: 1

   * - ``equiv`` on run t22 round 2, revision B
     - before 80c905d
     - with ``6_0_synth.v``
   * - registers that differ
     - 171 (195 with the unmatched)
     - 0
   * - registers undecided
     - 55
     - 1 (``u_slice0.rank2_check[4]``), decided by ``make equiv_undecided``
   * - registers without a partner
     - 33
     - 0
   * - time
     - 2,206 s
     - 77 s
