Run t5: CI on a clean clone
===========================

We ran ``.ci/run`` on a fresh clone of commit 1dfd562 with an empty HOME,
as CI does. It took about 18 minutes on 15 cores: the function checks ran
beside synthesis and placement and finished first.

::

    PASS  bench        16 of 16 items passed, 27 s
    PASS  mutants      2 of 2 items passed, 170 s
    Placement gate: 24 macros legal, check_setup clean
    FAIL  sdc          19 of 23 items passed, 65 s
            fail input_delay/func: scan_in[0], ... no [[timing.port]] gives input_ns
            fail input_delay/shift: arb_gnt_queue[0], ... no [[timing.port]] gives input_ns
    7 passed, 0 failed
    3 passed, 2 failed

Two steps failed. The check for constraints that match nothing read the
library's STA-1111 warnings (a timing group missing between the fast and
slow views of a cell) as unmatched constraints, so it now reads only the
warnings that name a port, pin, net, instance, cell or clock that was not
found. The early sign-off run failed ``sdc``, because the locked limits give
the scan ports no budget in ``func`` and the functional ports none in
``shift``, while our SDC times them. The sign-off configuration now states
those budgets (scan ports at 40% of their clock's core period, the
functional ports at their functional budgets), and the early run on the
same database then passed ``sdc`` 23 of 23.

.. list-table::
   :header-rows: 1

   * - Figure
     - t4
     - t5
   * - worst setup slack, ``func``, SS
     - -18.0 ps
     - +4.9 ps
   * - cells, flops
     - 61,454, 10,306
     - 61,455, 10,285
   * - cell area
     - 8,940 um2
     - 8,950 um2
   * - SLVT share
     - 16.8%
     - 14.1%
   * - utilization
     - 53.6%
     - 53.6%

The worst ``func`` path now ends at ``u_ingress.inject_done`` (+4.9 ps).
Hold was read at the slow corner only, and the clocks are ideal, so neither
figure is a sign-off figure.

The same script on a clean clone of commit 7dd4cb3, with both fixes, passed
every step (``5 passed, 0 failed``) in 18 minutes, with the bench, mutants,
placement gate, unmatched-constraint scan, early sign-off run and floorplan
targets all passing.
