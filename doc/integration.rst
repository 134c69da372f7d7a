Bowfell-IQM integration notes
=============================

Bowfell-IQM is a hard block, placed nine times in the switch, once per x16
station. It connects to the station's data link layer on the south edge, to
the crossbar and the central arbiter on the north edge, and to the register
master on the west edge. The ports and registers are specified in the
Bowfell-IQM interface document. These notes give what the chip has to provide
around the block.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Requirement
   * - ``clk_core``
     - south centre
     - 1.0 GHz, the clock of the link layer and crossbar ports, from the same
       tree level as their registers
   * - ``clk_reg``
     - west
     - 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - south centre
     - active low, asynchronous at the pin, at least 4 ``clk_core`` cycles
       with the clock running
   * - ``rst_reg_n``
     - west
     - active low, asynchronous at the pin, at least 4 ``clk_reg`` cycles
       with the clock running

The block's insertion delay is at most 350 ps and its skew at most 80 ps. The
link layer and the crossbar are built to the same figures, so the 512-bit
crossings keep the port budgets below. The chip's tree should allow for the
block's arrivals at ``clk_core`` as ``make clock_check`` measures them over
every register and macro clock pin with extracted parasitics, at the SS and
FF corners: the README of the repository gives the insertion (the latest
arrival) and the skew of each revision, and the earliest arrival is the
insertion less the skew. The typical corner was not measured.

A core reset alone empties the buffer, returns the request credits to 8 per
class, and clears every core register, including ``PORT_ENABLE``. The chip
must therefore assert ``rst_core_n`` only together with:

* the station's data link down, so that flow control is initialized again
  from the reservations once the block's ports are enabled,
* the reset of this station's state in the arbiter (its requests, grants and
  request credits),
* the reset of this station's state in the crossbar, which may see a TLP
  cut off without ``xb_eop``.

The register port reset alone is always legal. It does not touch the core
domain. Both resets may be asserted together.

Port budgets
------------

The budgets are the part of the clock period taken outside the block,
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - External delay
   * - ingress
     - south
     - ``in_*``
     - 400 ps input
   * - UpdateFC
     - south
     - ``fc_*``
     - 400 ps output
   * - crossbar
     - north
     - ``xb_*``
     - 450 ps output
   * - arbiter link
     - north
     - ``arb_*``
     - 550 ps input and output
   * - register port
     - west
     - ``reg_*``
     - 4 ns input and output, in ``clk_reg``

Every input is timed with a ``BUFx2_ASAP7_75t_R`` driver and every output
with a 5 fF load. Scan ports take 40% of their clock's period.

Arbiter
-------

The arbiter must:

* grant every request in bounded time, also toward a destination whose link
  is down (the crossbar then discards the TLP), since the block cannot
  withdraw a request,
* grant the requests of one queue in request order (a grant names only the
  queue),
* return each request credit on ``arb_req_credit[c]`` once it no longer holds
  the request, or earlier while it has room for more requests, and never more
  than 8 per class in flight,
* keep the classes apart, so that a blocked non-posted request never delays
  the grant of a posted TLP or completion.

A grant for a queue with nothing requested is ignored and counted in
``STALE_GRANT_COUNT``. A granted TLP appears on ``xb_data`` 5 cycles after the
grant when the egress is idle, and the crossbar must take one cell per cycle
with no back-pressure.

Buffer errors
-------------

The data and check macros carry a (72,64) SEC-DED code. ``xb_err`` marks a
cell with an uncorrectable error, and the crossbar must treat it as an
uncorrectable buffer error of the station. The link macros carry no check
bits, so a flipped bit in a stored link entry is not detected and can send
the cells of another TLP. The credits that a TLP returns come from its
admission and not from the data banks, so an error in a stored cell never
disturbs flow control. The link entries carry the data credit count as
well as the pointers, so a flipped bit there can return credits that were
never taken, like the other unprotected fields of an entry.

Revisions
---------

Both revisions ship and have the same pins, outline, macros, grid, clock
tree and scan chains. They differ only at the crossbar port.

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off name
     - Uncorrectable error in cell k of a TLP
   * - A
     - ``iqm``
     - ``xb_err`` on cell k only, ``xb_nullify`` only when cell k is the last
   * - B
     - ``iqm_eco``
     - ``xb_err`` on cell k and every later cell of the TLP, ``xb_nullify``
       on the last cell

Revision A is rebuilt from the repository by ``make final``. Revision B is
made by ``make eco`` from revision A's routed database: the RTL and bench
patches in ``eco/`` are applied to a copy, the patched RTL is synthesized,
and the ECO script in ``flow/eco`` brings the changed logic into the routed
database and routes it incrementally. ``make signoff`` does both and signs
off each revision. The delivered pair was built with ``NUM_CORES=12``. A
rebuild at another thread count can place and route differently. A
rebuild at a commit after release 1.0 gives a different revision B,
because the ECO script now chooses the new flop's clock leaf by slack. The hand-off views of
each revision are built with ``make handoff_iqm`` and ``make
handoff_iqm_eco`` (both by ``make handoff``).

Register port
-------------

The register master drives a four-phase handshake in ``clk_reg``. It raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, holds them
until ``reg_ack`` rises, then lowers ``reg_req``, and starts the next access
only once ``reg_ack`` is low. ``reg_ack`` rises within 12 ``clk_reg`` cycles
when neither reset is asserted. Reservations are written while the port is
idle (``PORT_STATUS`` bits 11:8), followed by the port's enable. Every queue
of an enabled port reserves at least PCIe's minimum initial advertisement:
1 header credit, data credits for the largest payload in posted and
completion queues, and at least 1 data credit in non-posted queues.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
     - Use
   * - ``func``
     - 0, with ``scan_in`` at 0
     - ``clk_core`` 1.0 GHz, ``clk_reg`` 100 MHz
     - normal operation, ``scan_out`` unused
   * - ``shift``
     - 1
     - both at 100 MHz
     - shift 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``

Chain 15 holds the ``clk_reg`` flops alone and is timed against ``clk_reg``.
The other 15 chains hold the ``clk_core`` flops. Chains are stitched by
location after placement, so the chain order is given with the netlist and
changes with every layout. ``scan_en`` also opens every clock gate of the
block.

Hand-off views
--------------

The Makefile builds the views of each revision (``iqm`` and ``iqm_eco``) from
its routed database with ``make handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the layout, with the SRAM macros as abstract cells to be merged from
       the PDK
   * - LEF
     - the block abstract, pins on M4 and M5 at the edges, supply pins on M9,
       routing obstruction on M1 to M7
   * - Liberty
     - timing model at the slow, typical and fast corners, each written in a
       session of its own from the functional constraints without the
       ports' driving cells
   * - netlist
     - the routed Verilog netlist, with scan chains
   * - SPEF
     - parasitics extracted from the routed database, one file per corner.
       The kit has one extraction rule set, so the three files hold the same
       extraction
   * - SDC
     - one file for each mode (``iqm_func.sdc``, ``iqm_shift.sdc``), written
       from the routed database, with every port budget tied to a register
       clock pin

The macros have typical-only timing views, so every macro figure in the
Liberty view is an estimate.

Hand-off SDC
~~~~~~~~~~~~

Our own constraint files are not handed over, because they find the clock
arrival that each port budget counts from with Tcl procedures of our
sign-off tool. Instead, ``make handoff`` reads them on the routed database
with the SS and FF corners loaded and writes out what the timer holds. Each
input and output delay then names one register clock pin as its
``-reference_pin``, the one nearest the mean arrival at both corners, which
each file names. The files are in ps and fF and contain the clocks with their
uncertainty, propagated clocks, input and output delays, driving cells,
loads, the case analysis on ``scan_en``, the derates (5% on cells and nets,
10% on the macros) and the exceptions for the register port crossing and
the resets. They need no other file.

The derates are part of the SDC, but the analysis mode is not. Time the
block with on-chip variation, as sign-off does. ``make handoff_check`` times
each revision's hand-off netlist, SPEF and functional SDC in a fresh OpenSTA
session that reads nothing else but the kit's Liberty of one corner and the
macro Liberty files. It fails if its worst setup slack at SS or hold slack
at FF differs from the sign-off figures by more than 0.1 ps. The README of
the repository gives its result for each revision.

Port paths can differ by a fraction of a picosecond, because sign-off picks
the register nearest the mean at each corner on its own, while the hand-off
SDC uses one register for both.

Note that in shift mode ``scan_en`` holds the scan enable of every clock
gate at 1. OpenSTA then passes no clock edge through the kit's ``ICGx4``
model, whose clock arcs carry conditions, so the registers behind the
block's clock gates are left untimed, and the slacks of such an analysis
leave their paths out. Sign-off removes those conditions and times them. A
chip-level analysis of shift mode must therefore use a Liberty view of
``ICGx4`` without the conditions on its clock arcs.

IR drop
-------

The block is signed off at 3% static drop per rail with the macro powers of
6, 3.5 and 3 mW per
``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``. The
drop run feeds each rail at one bump every 50 um in a staggered pattern
(rows 25 um apart, VDD and VSS bumps offset by half a pitch), each moved onto
the nearest M9 strap of its rail, 60 points per rail (``[power]`` sources in
``signoff/iqm_common.toml``). The M8 and M9 straps are 2.0 um wide at a
pitch of 8.64 um. The chip's bumps must lie on that pattern or closer. The
README of the repository gives the measured drop of the worst rail of each
revision. The chip grid feeding those points adds its own drop to the
block's. The block's grid is
planned for about half of the 3% (about 9 mV at 0.63 V), so if the chip
holds 3% from its bumps to every cell, the chip grid has the other half up to
the block's pins. At 0.63 V, each mW of the block's power (the README gives
sign-off's estimate) draws about 1.6 mA per rail, spread over the block's
whole area.

Open items
----------

None. The README of the repository gives each target against the measured
results of both revisions.
