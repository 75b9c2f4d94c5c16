.. ----------------------------------------------------------------------------
.. chert_zsa-route-5.rst : where the new outline's detailed route sticks
.. ----------------------------------------------------------------------------

chert_zsa route 5: the markers of the new outline located
==========================================================

Trial T8 of run ``chert_zsa-grt-8`` went on to detailed routing at ten
threads, with a marker report after every iteration
(``DETAILED_ROUTE_ARGS = -droute_end_iter 14 -verbose 1 -drc_report_iter_step
1``, otherwise the flow's arguments). It shared the machine with both
partitions' ECO rounds, so its times are longer than run
``chert_zsa-route-4``'s and do not compare.

Result
------

=========  ===============  ===============
Iteration  Route 4 (T7)     Route 5 (T8)
=========  ===============  ===============
0          32,734           31,562
1          13,038           12,607
2          12,362           11,876
3          6,940            -
4          6,015            -
=========  ===============  ===============

The run was stopped during iteration 3 so that the partitions' ECO rounds
could use its threads and its 23 GB. It left no routed database.

Where the markers lie
---------------------

The reports after iterations 1 and 2 were counted in 20 um bins. One area
holds most of them, and its share grows while the rest of the die clears::

    iteration 1: 12,607 markers, 8,122 at x 200 to 227 um, y 40 to 106 um
    iteration 2: 11,876 markers, 8,545 at x 200 to 227 um, y 40 to 106 um

    (200.0, 60.0) 2930 [('Lef58EolKeepOut/M4', 461), ('Lef58EolKeepOut/M3', 286), ('Short/M3', 261), ...]
    (220.0, 60.0) 2025 [('Lef58EolKeepOut/M4', 328), ('Lef58EolKeepOut/M5', 190), ...]

In 5 um columns after iteration 1, 7,572 of them lie at x 210 to 225 um, the
15 um west of the header's halo, and 5,869 at y 50 to 70 um. That box is
not the densest placement of the die (39% to 48% of its 20 um bins holds
cells, against up to 66% in the south band). Of the nets named in its
markers, 2,859 entries are ``rsp_data`` bits, then ``req_data`` bits (292)
and the request heads' data (``g_head[*].u_data_head.in_data``, 293).

The header's west edge carries, from south to north, the L2 port, the
register bus, the clock, the request pins (``req_``, about y 46 to 65 um),
the response pins (``rsp_``, about y 66 to 82 um) and the OPEN lanes. On the
placed top, the router's 261-bit hold register stands at x 196 to 222 um,
y 44 to 58 um, south of the response pins and in front of the request pins,
and the request arbiter's registers reach to x 221 um, y 25 to 52 um. The
response bits therefore run south past the request pins to the hold
register, while the request bits run north-east to their pins, so the two
buses cross on M2 to M5 in the 25 um in front of the header's edge, beside
the header's M4 pins there. The global router's congestion of run
``chert_zsa-grt-8`` pointed at the same corner.

Cause and next step
-------------------

The markers come from one crossing of two 256-bit buses at the header's
edge, not from the outline's area or its density. Between iterations 1 and
2 the rest of the die fell from 4,485 to 3,331 markers, while this area rose
from 8,122 to 8,545, and the south band holds more cells per bin. Either the
response router's hold register must stand north of the response pins, or
the header's edge must place ``rsp_`` south of ``req_``, which changes the
header's pin order and needs its outline rebuilt. Neither was tried in this run.

Not run
-------

Iterations 3 to 14, the fill, the final report, the GDS and sign-off of this
outline. Every top figure in ``signoff/pending`` is still the first
outline's.
