Run t23: revision B's equivalence, and make signoff from a fresh clone
=====================================================================

Run t23 is ``make signoff`` in a fresh clone at 0121601 with an empty build
folder and 12 threads, started at 22:00 UTC. Ahead of it, revision B's
``equiv`` miss of run t22 was read and fixed on run t22's databases (first
section). The run itself repeated run t22 up to the repair rounds, whose
rounds inside the flow did not clear the slew misses, so revision A failed
on slew (second section). Its fix was tested by one more round on the block.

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


make signoff at 0121601
-----------------------

Synthesis, placement, the tree, routing and the routed repair gave run t22's
figures again (setup -7.8 ps and 150 slew misses after the routed repair,
clock window 73.8 ps SS and 60.5 ps FF after the trim). The routed repair's
detailed route took 57 minutes and again stopped twice on DRT-1231 and
recovered. Then the second repair ran in rounds inside the flow::

    Routed fix: 8 cells added, 2 resized, 19 nets to route again
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 107 max slew and 0 max capacitance violations
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 149 max slew and 0 max capacitance violations
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 83 max slew and 0 max capacitance violations

The first round repeated run t22. The second found five slew violations,
as run t22's round 2 by itself had, but inserted 4 buffers where that round
inserted 5, and the third did the same again. The misses are on the scan enable nets of
``u_credit`` as before, now up to 426 ps at FF. Sign-off's ``electrical``
and ``slack`` checks on revision A's final views::

    fail slew/func/SS 59 pins over; worst u_credit.queue_state[599]$_SDFFE_PN1P_/SE 0.402 ns (at most 0.32)
    fail slew/func/FF 83 pins over; worst u_credit.queue_state[599]$_SDFFE_PN1P_/SE 0.4262 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 396 s
    figures: period_ns=1 setup_slack_ns=0.000403 hold_slack_ns=0.008012

The difference between the round by itself and the rounds inside the flow is
the parasitics that the repair sees for the nets it adds. The round by
itself estimated every net from its global route and then read the
extraction over the estimate. Inside the flow, ``flow/routed_fix.tcl`` made
no estimate before it repaired, so its new nets were judged on whatever the
session's estimator held from the first repair, which had fallen back to
placement (EST-0005). We did not trace what the repair saw for each new net.
Since 96b14c6 each round does what the round by itself did, and the
extraction is kept from one round to the next. The run was stopped after
revision A's final views, and the fix was tested by one more round with the
committed script on the final block (``5_3_fillcell.odb``, fill removed
first), in a work folder of its own::

    Routed fix start: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 83 max slew and 0 max capacitance violations
    [WARNING EST-0026] Missing route to pin clock_leaf_2_0_0_4/Y in net clock_leaf_2_0_0_4_out.
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    Routed fix: 3 cells added, 0 resized, 6 nets to route again
    Routed fix: detailed route took 26 min
    Routed fix end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 0 max slew and 0 max capacitance violations

One round with the estimate cleared every slew miss and kept setup and
hold. This is a test of the round on one block, not a run of the flow: the
next ``make signoff`` from a fresh clone has to show the rounds inside the
flow.

Revision B of run t23
---------------------

Revision B was then made by ``make eco`` in the run's clone on revision A's
final database of run t23 (the one with the slew misses), which gives the
ECO inside the flow with the renamed synthesis::

    cone_patch: /work/fresh23/build/iqm/results/asap7/iqm/eco/6_0_synth.v written, 78 clones under revision A's names
    cone_patch: 3 changed endpoints, 1 new and 0 removed registers
    cone_patch: all 15781 endpoints match revision B
    ECO: detailed route took 26 min
    ECO end: setup 0.4 ps, TNS 0.0 ps (slow), hold 8.0 ps (fast), 83 max slew and 0 max capacitance violations
    ECO done: 8 cells added, 4 removed, 0 resized, 0 moved, 20 nets rerouted

The ECO's detailed route, in a session of its own, started from 109
violations and ended with none. The router's report at the end of each
repair round inside revision A's flow listed 79 violations (24 shorts, 17
metal spacing, 19 end-of-line keep-out and others, one of them on
net18395, whose wire the flow had destroyed after DRT-1231), and so did
the log of run t22's rounds inside the flow, while every round run in a session of its own, in runs t21, t22 and
t23, ended with none. Sign-off's ``routing`` check passed on both
revisions of run t23, so the violations of the router's report inside the
flow are not in the written databases::

    PASS  routing      5 of 5 items passed, 960 s
    figures: wire_length_um=9.1284e+05

Only the quicker sign-off checks ran on revision B, since the session had
to end::

    OPEN  equiv        5 of 6 items passed, 161 s
            error registers: 1 of 11970 registers' next states are undecided: u_slice0.rank2_check[4] [open: tool: ...]
    PASS  frozen       6 of 6 items passed, 170 s
    FAIL  electrical   7 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  routing      5 of 5 items passed, 780 s
    ERROR goals        1 of 4 items passed, 0 s
    PASS  faults       2 of 2 items passed, 21 s
    figures: wire_length_um=9.1277e+05 period_ns=1 setup_slack_ns=0.000404 hold_slack_ns=0.008012 eco_instance_changes=12

``equiv`` inside the flow gives the same single undecided register as on
run t22's databases, and nothing differs. ``electrical`` fails on revision
A's slew misses, which the ECO does not touch. ``goals`` passed
``eco_instance_changes`` (12 of 300) and could not judge the other three,
whose figures come from checks that were not run. The own checks that ran
on revision B passed::

    PASS equiv_undecided: u_slice0.rank2_check[4] next state equal (parity of 26 inputs)
    PASS frozen check: 24 macros, 2 supply nets with 189466 shapes and 2 power pins as in .../base/6_final.odb
    SCAN SIM PASS: 11970 flops in 16 chains (...), 1844 cycles, 17550 scan output compares, every flop matched

Not run on run t23: the other sign-off checks of both revisions (bench,
coverage, mutants, gate-level bench, ``rtl``, DRC, LVS, IR drop, clocks
and the rest), ``reset_sim``, ``clock_check`` and ``final_targets``, the
release runs and the hand-off views. ``runs/signoff.csv`` stays that of
release 1.1.
