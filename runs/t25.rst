Run t25: make signoff with the three RTL mends, stopped with the session
========================================================================

Run t25 is ``make signoff`` in a fresh clone at a457293, which holds the RTL
of a49330b, with an empty build folder and 12 threads, started at 15:48 UTC.
The clone was brought to later commits that change only documents,
benches, own checks and the Makefile's own-check list before the flow reached
any of them. The run was stopped when the session ended, during the repair
rounds on the routed block (last section), so neither revision has final
views and no sign-off check ran on it. A first start at 07b2166 was stopped
in placement after 18 minutes, when the register port sweep showed that
07b2166 lost a write held across a long core reset (a49330b).

What changed in the RTL
-----------------------

Three faults found at db43a22 (design review E1 to E3):

* ``iqm_request``: a grant was tested one cycle after the pins against a
  count that already held the requests of its own cycle and the cycle
  after, so a stale grant in either cycle took the new request. A
  registered flag per queue (``grantable_any``) now leaves out the last two
  fires.
* ``iqm_ingress``: a port's discard state now ends when its enable takes
  effect, so the first TLP after the enable is no longer dropped when the
  old TLP's link went down.
* ``iqm_regport``: only the register port reset clears the handshake flops.
  The core reset holds accesses back, ``read_data`` loads only while the
  acknowledge is low, and a write whose request is high during the reset is
  performed again after it, with the acknowledge held high until then.

The grant path, the two one-cycle loops and the request and egress
pipelines are unchanged. The benches of both revisions give 510.3 Gb/s and a
grant latency of 5 cycles, as before.

The flow up to routing
----------------------

The flow ran about twice as long as in runs t21 to t24, which ran on another
machine. Detailed routing took 88 minutes (16 hours of CPU on 12 threads),
against 44 minutes in run t21. We did not compare CPU times, so how much of
this is the machine and how much the new netlist is not known::

    [INFO DRT-0267] cpu time = 15:57:05, elapsed time = 01:28:06, memory = 33349.56 (MB), peak = 38564.57 (MB)

The new RTL places and routes much as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run t24 (RTL of 327fa8c)
     - Run t25 (RTL of a49330b)
   * - Placed cell area, utilization
     - 37,788 um2 (run t23)
     - 37,066 um2, 51%
   * - Global route
     - 0 overflow
     - 0 overflow, WNS -3.18 ps, TNS -8.24 ps
   * - Routed repair start (extracted)
     - setup -9.3 ps, hold -3.5 ps, 819 slew misses
     - setup -8.0 ps, TNS -17.1 ps, hold 0.0 ps, 540 slew misses
   * - Routed repair
     - 564 cells added, 46 resized, 1,160 nets routed again
     - 445 cells added, 59 resized, 936 nets routed again
   * - Clock trim, SS
     - insertion 332.2 ps, skew 73.8 ps
     - insertion 336.7 ps, skew 74.0 ps
   * - Clock trim, FF
     - insertion 210.4 ps, skew 60.5 ps
     - insertion 220.5 ps, skew 70.5 ps

The trim started from 107.5 ps of skew at SS and 80.1 ps at FF and changed
68 clock drivers::

    Clock trim start: SS insertion 343.3 ps, skew 107.5 ps; FF insertion 223.4 ps, skew 80.1 ps
    Clock trim after the earliest groups: SS insertion 336.7 ps, skew 74.0 ps; FF insertion 220.5 ps, skew 70.5 ps

The detailed route of the routed repair stopped on DRT-1231 once, as in
runs t21 to t24, on a pin of an untouched net, and the flow destroyed that
net's wire and routed again::

    [ERROR DRT-1231] Pin u_request.g_slot\[29\].row_second\[1\]$_DFF_P_/SE does not have access point
    Routed repair: wire of net22153 destroyed for pin u_request.g_slot\[29\].row_second\[1\]$_DFF_P_/SE

Where it stopped
----------------

The routed repair's detailed route took 125 minutes, and its last 57
iterations left 48 violations that it could not clear: 15 metal spacing, 14
shorts, 8 cut spacing, 7 end-of-line keep-out, 2 end-of-line spacing and 2
rechecks. Ten of them involve ``VSS`` and nine the ``clk_reg`` root net
``clknet_0_clk_reg``, on M1 and M2 within 7 um of the west edge, where the
register port's flops and pins lie. The route stage then wrote its
database at 20:46::

    Routed repair: detailed route took 125 min
    Routed repair end: setup -2.4 ps, TNS -2.4 ps (slow), hold 0.3 ps (fast), 25 max slew and 0 max capacitance violations
    Clock trim after routing: SS insertion 336.4 ps, skew 74.8 ps; FF insertion 220.2 ps, skew 70.3 ps

The first repair round began at once in a session of its own and found 25
slew misses to repair::

    Routed fix start: setup -2.4 ps, TNS -2.4 ps (slow), hold 0.3 ps (fast), 25 max slew and 0 max capacitance violations
    Routed fix: 7 cells added, 1 resized, 14 nets to route again

It was still in its detailed route when the session ended, so setup
(-2.4 ps at the last extraction), the 48 router violations and the slew
misses remain open. We read the placement around the west-edge
violations but did not trace their cause. The ``clk_reg`` root buffer
``clkbuf_0_clk_reg`` (BUFx8, at x 6.75 um, y 79.4 um) sits among about 25
``INVx1`` cells and three buffers, all within 8 um of the core's west edge
between y 61 and 80 um, next to a clock leaf buffer of ``clk_core``. Whether the round's route clears those violations, and
whether sign-off's routing check sees them in the written database, is
the first thing the next run shows.

Not run: the final views of either revision, the ECO, every sign-off check
on layout, the own checks on layout, the hand-off views and the release.
The build folder of the run was kept (``/var/cache`` on this machine), and
its manifest of source dates was written, so a checkout of the same RTL,
flow and constraints continues from the last stage it finished. The run was
stopped at 20:58, in the track assignment of the round's detailed route,
which left ``5_3_fillcell.odb`` of 20:46 as it was. A new clone of a834fc2
linked to that folder then had 151 of its 157 tracked files given their
earlier dates, and the flow found ``5_3_fillcell.odb`` up to date.

The run went on from this build folder as run t26 (``runs/t26.rst``), whose
first repair round cleared the 48 router violations and the slew misses,
and both revisions ended ``SIGNOFF PASS``.
