Placement of the control logic by unit
======================================

In the picture of run t10 the slice 0 and slice 1 channels and the
south-west strip were full of logic, while the slice 2 and slice 3 channels
were nearly empty, and the worst setup paths ran from
``u_ingress.accept_queue`` into ``u_credit.queue_state``. The placement is
flat, so only registers keep their unit's name. ``make unit_placement``
(``scripts/unit_placement.py``) gives every other cell the unit of its
nearest register through the netlist and prints, for each unit, the box of
the middle 90% of its cells and its area-weighted centre. The picture
colours cells by unit (``runs/units_t12.png``, ``runs/units_t14.png``,
``runs/units_t15.png``).

Cause
-----

The control units hold about 7,800 um2 of cells, and a slice about 550
um2. With slice channels of 26 um and a control channel of 50 um (run t12),
the control channel had about 8,500 um2 of rows, and the placer spread the
largest units, the credit unit and the allocator, out through the south and
north strips into the slice 0 and 1 channels. The credit unit's centre was
at (112, 27), in the slice 1 channel, while the ingress context that feeds
it sat in the control channel. The slice channels, which need room only for
their own 550 um2 and the hold buffers on the macro inputs, stayed mostly
empty.

Fix
---

The slice channels were narrowed to 18 um and the control channel widened
to 82 um (ff5adc8), which keeps the outline. A placement trial on that
floorplan (fp14) gave a placement TNS of -0.28 ns against -1.49 ns, and run
t14 placed with -7.5 ps of setup slack (TNS -21 ps).

Before and after
----------------

Centres in um (x from the west edge, y from the south edge). The control
channel spans about x = 121 to 236 from ff5adc8 on.

.. list-table::
   :header-rows: 1

   * - Unit
     - t12 centre
     - t14 centre
     - t15 centre
     - t15 box (x, middle 90%)
   * - ``u_credit``
     - (112, 27)
     - (153, 23)
     - (153, 23)
     - 72.9 to 217.6
   * - ``u_alloc``
     - not kept
     - (158, 183)
     - (159, 181)
     - 54.0 to 224.2
   * - ``u_request``
     - not kept
     - (193, 138)
     - (193, 138)
     - 152.8 to 230.8
   * - ``u_ingress``
     - not kept
     - not kept
     - (160, 64)
     - 49.5 to 215.7

Run t15 (table from ``make unit_placement`` on its ``3_place.odb``)::

    unit                cells     um2  x min  x max  y min  y max  x ctr  y ctr
    u_request           14465    2229  152.8  230.8  102.5  170.2  193.4  137.7
    u_credit            13475    1826   72.9  217.6    4.7   59.5  152.8   22.9
    u_alloc              7636    1014   54.0  224.2  110.3  199.1  158.8  181.4
    u_link               3980     597  164.0  234.1   69.5   90.3  198.7   78.9
    u_queue              3210     487  134.3  232.7   71.1  113.8  178.8   97.7
    u_egress             3759     460  110.8  283.8   48.7  170.2  222.0  127.3
    u_order              3350     455   99.9  180.4   66.0  114.9  146.0   92.6
    u_ingress            2660     351   49.5  215.7   41.2   96.0  160.1   63.5

The credit unit now sits in the control column, but its west tail still
reaches along the south strip below the slice 1 macros, and the allocator's
along the north strip. Both follow their pins: the UpdateFC outputs lie on
the south edge and the allocator feeds the write addresses of all four
slices. The requester fills the middle of the control channel. Placement setup of
run t15 was -32.8 ps (TNS -163 ps), against -7.5 ps for run t14 on the same
floorplan and RTL. Between the two, the flow constraints changed only in the
hold uncertainty of the macro clock pins (b107fbb), so we read most of the
difference as the placer's own variation. The repair after the tree and at
global routing closed it (run t15: +0.13 ps at global routing). Regions or
guides for the control units were not tried.
