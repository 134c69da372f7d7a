Run t17: make signoff from a fresh clone, and the faults that the held route hid
===============================================================================

Run t17 was ``make signoff NUM_CORES=12`` in a fresh clone at 7915c8b with
an empty build folder, started at 11:55 UTC. The first invocation was
ended by a stop of the machine's session in revision A's final report,
after about four hours, and the same command in the same clone went on
from the last finished stage at 16:21 UTC. Everything that follows comes
from those two invocations, with no file of the clone changed between
them.

What it gave
------------

Through detailed routing the run repeated run t16 exactly (the same
global route, and router violations 27,862, 4,093, 2,754, 93, 8, 7, 7 and
0 pass by pass). The routed repair and the ECO used the held route of
``runs/held_route.rst`` for the first time in a full run::

    Routed repair: 257 nets routed with every other net held, in 2 rounds and 37 min, 0 markers left
    Routed repair end: setup 0.9 ps, TNS 0.0 ps (slow), hold 4.1 ps (fast), 0 max slew and 0 max capacitance violations
    ECO: 22 nets routed with every other net held, in 2 rounds and 12 min, 0 markers left
    ECO end: setup -0.6 ps, TNS -0.6 ps (slow), hold 4.1 ps (fast), 0 max slew and 0 max capacitance violations
    ECO done: 6 cells added, 3 removed, 0 resized, 0 moved, 22 nets rerouted

Both sign-off runs failed::

    SIGNOFF FAIL iqm (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL iqm_eco (not signed off): 26 passed; failed: routing, drc, lvs, slack; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``iqm``
     - ``iqm_eco``
   * - ``routing``
     - 75 violations: corner spacing on M2 (15), M3 (50) and M4 (4),
       end-of-line keep-out on M3 (3) and M4 (3)
     - 86 violations: corner spacing on M2 (16), M3 (58) and M4 (4), the
       same 6 keep-out faults, and 2 shorts on M2
   * - ``drc`` (deck, 156 of 777 windows)
     - M2.S.6 9, M3.S.6 26
     - M2.S.6 9, M3.S.6 29
   * - ``lvs``
     - pass
     - 2 shorts: ``net21785`` to
       ``u_alloc.g_bank[0].u_find_first.g_level[1].g_node[39].g_pair.low_position[0]``,
       and ``_002309_`` to the inside of the new flop
       ``u_egress.xb_err$_SDFF_PN0_``
   * - ``slack``
     - pass, setup +0.891 ps (func, SS), hold +9.79 ps
     - setup -0.564 ps at ``u_egress.current_dest[2]``, 1 of 26,215
       endpoints
   * - ``ir``
     - 1.44% VDD, 1.78% VSS
     - pass
   * - other checks
     - pass, ``rtl`` included
     - pass, ``rtl`` and ``frozen`` included

The own checks gave the same result on both revisions: ``make scan_sim``,
``make reset_sim`` and ``make final_targets`` pass, ``make clock_check``
fails at SS with the skew of run t16 (98.2 ps; insertion 332.6 ps, FF
213.8 ps and 70.3 ps), and ``make eco_frozen_check`` passes. The scan
chains hold 11,459 and 11,460 flops.

Cause of the routing faults
---------------------------

In the faults of revision A that we read from sign-off's list, one side
is a net that the routed repair routed (for example the new buffer nets
``net21795`` and ``net21800``) and the other a held net, and the router's
own report held no marker.
The router keeps special wiring as fixed obstacles, and in both routes it
reported no corner spacing, end-of-line or short marker against it, so
the held route could not see these faults. The two shorts of the ECO lie
on M2 over the new flop. One is a held wire that the flop was placed
under, which the router takes as two fixed objects.

We checked this with the router's own check (``drt::check_drc``) on the
routed database, where every net is an ordinary net again. Over the
tiles that the 51 nets of the sign-off list reach, it found 74 markers
that name them, the faults of the list among them, and at the new flop of
the ECO it found both shorts::

    violation type: Short
        srcs: net:u_alloc.g_bank\[0\].u_find_first.g_level\[1\].g_node\[39\].g_pair.low_position\[0\] net:net21785
        bbox = (160.8070, 176.0760) - (161.3030, 176.0940) on Layer M2
    violation type: Short
        srcs: net:_002309_ inst:u_egress.xb_err$_SDFF_PN0_
        bbox = (160.5010, 176.1120) - (161.3390, 176.1300) on Layer M2

A check of the whole block at once took 28 GB and was stopped by the
kernel when memory ran out. A tile of 60 um took about a minute at three
threads, and a session's memory grew with every tile (16.7 GB after 16).

Cause of the ECO's setup miss
-----------------------------

The failing path ends at ``u_egress.current_dest[2]``, whose clock leaf
(``clock_leaf_2_1_8_1_out``) received the new flop. Sign-off's two
reports of the path are the same up to the capture clock, where the
rerouted leaf gives an arrival 0.8 ps earlier and a setup time 0.5 ps
longer::

    iqm       16  13.7705  0.0224  0.0306  1.2498 ^ clock_leaf_ ...  1.2423  data required time  0.0009 slack (MET)
    iqm_eco   17  12.6998  0.0209  0.0304  1.2495 ^ clock_leaf_ ...  1.2410  data required time -0.0006 slack (VIOLATED)

The data path is unchanged, so no repair of the ECO's own cells could
help. The ECO took the leaf of the nearest register without looking at
the slack of the registers already on it.

A check after each round
------------------------

We first tried to keep the held route and let the router's check find
what its markers miss. After each round the wires were copied back, the
router's check ran in tiles of 60 um around the routed nets (eight tiles
to a session, about 12 minutes at 12 threads for 18 tiles, start and end),
and a marker that the same check also found on the start database was
left alone. The nets named in the new markers, on both sides, were routed
in the next round. On run t17's ``5_2_route.odb``, with the same repair
as run t17, the count of new markers grew instead of falling::

    Routed repair: round 1 routed 255 nets, 2 router markers left, and the check of 18 tiles found 78 new markers
    Routed repair: round 2 routed 119 nets, 0 router markers left, and the check of 17 tiles found 98 new markers

The 78 markers of the first round were 66 corner spacing, 9 end-of-line
keep-out, 2 shorts and 1 metal spacing fault, close to what sign-off
found on run t17. Each round only moves the edge between routed and held
wiring, and the router cannot see the faults on that edge, so we stopped
the trial in its third round.

Fixes
-----

- The routed repair and the ECO go back to one ``detailed_route`` on the
  whole block, as in run t16, whose two databases passed sign-off's
  ``routing``, ``drc`` and ``lvs`` checks. The held route and its copy
  are removed. This costs about 130 minutes in the routed repair and 70 in
  the ECO (run t16).
- ECO (``flow/eco/eco.tcl``): a new flop takes the nearest leaf within
  20 um whose registers keep 5 ps of setup and hold slack, or else the one
  with the most slack among them.

Not done
--------

Run t17 is not the signed-off run that it was meant to be, and no full run
has been made with the fixes. The leaf choice was run only up to the end
of the ECO's repair (``ECO_STOP_BEFORE_ROUTE``), on run t17's revision A::

    ECO: u_egress.xb_err$_SDFF_PN0_ on clock leaf clock_leaf_2_1_8_2_out of u_alloc.bitmap\[0\]\[152\]$_SDFF_PN1_, 1.4 um away, worst slack on the leaf 16.8 ps (2 leaves tried)
    ECO repaired: setup 0.9 ps, TNS 0.0 ps (slow), hold 4.1 ps (fast), 0 max slew and 0 max capacitance violations

The leaf of run t17's ECO, ``clock_leaf_2_1_8_1_out``, was the first one
tried and kept less than 5 ps.
