.. ----------------------------------------------------------------------------
.. chert_zsa-scan-1.rst : top scan chains reordered along the clock tree
.. ----------------------------------------------------------------------------

chert_zsa scan 1: scan chains reordered along the clock tree
============================================================

Cause
-----

Sign-off 3 missed hold at FF by 15.5 ps on 463 endpoints, from the response
router's registers into the scan inputs of the link data stages, after the
clock-tree stage had put in 4,055 hold buffers. The top's four chains are
stitched by location after global placement, before the tree exists. Two
neighbours on a chain then often hang on branches that split near the
trunk's end and arrive apart, and with the derates on the unshared part of
their clock paths the skew outweighs the 14 ps of hold slack that a hop
between two flops of one leaf has at FF. The stitched chains of this run's placement had 4,320 of their
9,303 hops over 8 ps of hold skew (the capture flop's late arrival less the
launch flop's early arrival, less the common path's difference), the worst
at 59.4 ps.

Fix
---

``flow/chert_zsa/scan_reorder.tcl`` runs in the top's ``cts_post.tcl`` after
the partition arms and before timing repair, so that nothing in
``flow/common`` and neither partition changes. Each chain keeps its scan_in
and scan_out ports and its own flops, so chain 23 stays on ``reg_clk`` alone,
and no synchronizer joins a chain (they are not scan flops). The chain's
flops are grouped by the leaf net on their clock pins and walked in the order
of a depth-first walk of the clock tree, through the clock gates. At each
branch point the subtrees go from the latest to the earliest arrival below
that point, and among those within 8 ps of the latest the nearest goes first.
Each leaf's flops are walked nearest first. A hop whose hold skew is still
over 8 ps gets a lockup latch (``DLLx1``, transparent while its clock is low)
clocked from the launching flop's leaf, which gives the capture flop half a
period of hold. QN still drives the next SI directly, as in the stitch, so
the chains keep their inversion. Old scan connections are taken off, buffers
left with no load are removed, and the script walks every chain again from
its scan_in and stops with an error if one does not follow its new order to
its own scan_out or if a scan flop is left off.

The chain tracers of ``scripts/check_floorplan.py`` and
``scripts/scan_shift.py`` now pass a lockup latch (D to Q, in the same shift
cycle), and ``signoff/chert_zsa.toml`` lists the latches under ``[[allow]]``.

Trial
-----

The trial ran ORFS's ``do-4_1_cts`` with the new scripts on a copy of the
flow build's placed top (``3_place.odb``), with that build's partition views
and ``NUM_CORES = 4``. The reference is the flow build's own ``4_1_cts.odb``
from the same placement, without the reorder. The stage took 3 minutes in both. The script's lines:

.. code-block:: text

    Scan reorder: scan_in[20] as stitched: 1298 hops over 8 ps of hold skew, worst 59.4 ps, 5777 um flop to flop
    Scan reorder: scan_in[20] reordered, 31 lockup latches: 31 hops over 8 ps of hold skew, worst 60.3 ps, 7853 um flop to flop
    Scan reorder: 9307 flops on 4 chains, 81 lockup latches, 14 buffers removed
    [INFO RSZ-0046] Found 1458 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2642 hold buffers.

The worst hop is the one that a latch now covers. The hold repair's first
line, before any buffer, read -78.6 ps in both runs, at the SI pin of the
first flop of chain 20, which is timed from the scan_in port.

Results
-------

The table compares the two databases. The repair figures come from each
stage's log. The others were read in a session of their own at FF alone,
with placement parasitics (``estimate_parasitics -placement`` before the
SDC, clocks propagated) and ``constraints/chert_zsa.sdc`` in each sign-off
mode. Chain lengths run from the scan_in pin through every flop and latch,
and the SI nets' half-perimeters include the functional loads of each QN
net.

=============================================  ==================  ==================
Figure                                         Stitched            Reordered
=============================================  ==================  ==================
hops over 8 ps of hold skew                    4,320               81
lockup latches                                 0                   81
hold endpoints before repair (RSZ-0046)        2,918               1,458
hold TNS before repair                         -34,638 ps          -22,518 ps
hold buffers inserted (RSZ-0032)               4,437               2,642
hold buffers on chain hops                     1,862               71
setup WNS after repair, flow                   +10.7 ps            +10.7 ps
SI hold at FF, func: worst, pins missing       -0.1 ps, 1          +7.8 ps, 0
SI hold at FF, shift: worst, pins missing      +1.3 ps, 0          +8.2 ps, 0
all hold at FF, func: worst, endpoints         -1.3 ps, 100        -1.3 ps, 103
all hold at FF, shift: worst, endpoints        +1.0 ps, 0          +2.2 ps, 0
chain length, scan_in to the last flop         15,221 um           23,727 um
SI nets' half-perimeter, sum                   40,524 um           50,931 um
=============================================  ==================  ==================

Of the 71 hold buffers left on chain hops, 10 are on the first hop of a
chain, from its scan_in port, and 61 are single buffers on other hops, 58 of
them between two flops of one leaf. Whether repair put those for the SI pin
or for a functional load of the same QN net was not traced. The FF misses of
func mode, about 100 in both runs and at most 1.3 ps, are partition link
inputs and D pins, and in the reordered run none is an SI pin.
The chains are 56% longer, because a leaf's flops are spread among those
of other leaves, so the walk goes back over ground that the stitch covered
once.

Global route
------------

Global route (``do-5_1_grt``) was run on both databases, and both stopped on
congestion after the 30 extra iterations, before any repair, so neither
gives hold on global-route parasitics. The placement of this session
overflows with or without the reorder, and the reorder does not add to it.
The final congestion reports:

=============================================  ==================  ==================
Figure                                         Stitched            Reordered
=============================================  ==================  ==================
total overflow (GRT-0096)                      18,079              17,359
overflow on M2                                 3,873               3,713
overflow on M3                                 3,287               3,057
overflow on M6                                 9,103               8,917
routed nets (GRT-0014)                         44,731              43,003
total wire length (GRT-0018)                   1,310,644 um        1,318,070 um
=============================================  ==================  ==================

.. code-block:: text

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Checks
------

``scripts/scan_shift.py --level chert_zsa --odb`` on the trial's
``4_1_cts.odb``, with the partitions' handed-off layouts (``eco_fix`` and
``eco_swap``), traced 24 chains and 48,464 flops and passed: every chain
shifted with no mismatch, chain 20 (3,075 flops) still inverted and chains
21 to 23 not. ``scripts/check_floorplan.py --level chert_zsa --odb
4_1_cts.odb`` passed with the four top chains stitched through (3,075,
3,076, 3,076 and 80 flops) and no scan flop off a chain. The same check
before its tracer knew the latches failed on this database (every top chain
"not stitched through to a scan_out", 9,027 flops on no chain). The script's
own check stopped with FLW-0953 on a copy of the database in which one SI
pin of chain 21 had been disconnected.

Not checked
-----------

Global route stopped on congestion in both runs, so no figure here is on
global-route or extracted parasitics, and the sign-off miss of 15.5 ps is not
remeasured.
Sign-off was not run on the trial, so ``structure`` (with the new
``[[allow]]`` entry), ``equiv`` with the latches in the final netlist,
``crossings`` and the clock checks are not judged. The skew limit of 8 ps
was set from the hold slack of hops within one leaf at FF on placement
parasitics, and no other limit was tried. Slow-corner figures are only the
flow's setup WNS. The partitions' chains were not touched.

Not adopted yet
---------------

The trials of run ``chert_zsa-grt-6`` found the cause of the congestion, and
the top that is now routed was placed and globally routed without the
reorder. The reorder stays in ``flow/chert_zsa/scan_reorder.tcl``, switched
off by ``ZSA_SCAN_REORDER = 0`` in the top's configuration until it is taken
through routing. Its ``[[allow]]`` entry for the lockup latches returns to
``signoff/chert_zsa.toml`` with it.
