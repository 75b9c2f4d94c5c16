.. ----------------------------------------------------------------------------
.. zsa_header-cts-1.rst : header clock tree without root delay buffers
.. ----------------------------------------------------------------------------

zsa_header clock tree 1: gates set on the register tree
========================================================

The header's tree read 507.1 ps of insertion at sign-off (swap round, run
``chert_zsa-signoff-3``). The tree builder had put every clock gate on a tree
of its own, counted each gate's subtree as the gate's insertion delay, and
balanced the 1,345 ungated registers against the slowest gated branch with
seven BUFx12 in series at their root, about 170 ps on a path that every
ungated register and every SRAM shares (the SRAM clock pins hang on the
ungated leaves).

Tree builder options
--------------------

Each option was tried on the clock tree step alone of the old placement,
with the latency read at SS from placement parasitics (M5 clock wires, late
derate), without timing repair. Figures are the mean late arrival of each
group of registers.

==============================  ========  ========  =========  ========  ========
Option                          Ungated   Set       Tracker    Fill      Buffers
                                                    gates      data
==============================  ========  ========  =========  ========  ========
as built (insertion delay)      419.3     420.0     417.1      403.7     2,034
-balance_levels                 419.3     420.0     417.1      403.7     2,034
-delay_buffer_derate 0          419.3     420.0     417.1      403.7     2,034
-no_insertion_delay             223.1     316.0     320.4      413.1     2,074
the same, SLVT BUFx12           190.2     -         -          -         2,022
==============================  ========  ========  =========  ========  ========

``-balance_levels`` changes nothing here, and ``-delay_buffer_derate`` given
to ``clock_tree_synthesis`` is not applied in this version (its Tcl tests
``info exists info exists keys(...)``); ``set_cts_config -delay_buffer_derate 0``
left the tree as built too. ``-no_insertion_delay`` takes the delay buffers
away and treats each gate as a plain sink among the registers, so a gated
register then arrives late by its gate and subtree: about 95 ps behind a set
gate (an ICGx1, a root buffer and a leaf buffer for five registers) and 150
to 200 ps behind the data gates of the fill, write-back, request and response
registers, whose 256 to 291 registers each span the whole width.
``set_cts_config -skip_nets`` on the set gates' nets did not stop their
subtrees. Larger sink clusters (``-sink_clustering_size`` 20 and 30) cut the
buffers to 468 and 368 but widened the spread to 99 and 104 ps.

Gates set on the tree
---------------------

``flow/zsa_header/cts_post.tcl`` now follows the tree builder, with
``-no_insertion_delay`` and SLVT BUFx12:

- each gate of at most eight registers (the 256 set gates) drives its
  registers without a subtree, as an SLVT ICGx4 (an ICGx2 took up to 80 ps
  to reach five registers spread over 40 um);
- each gate whose registers arrive more than 0.6 of the ungated mean behind
  it (the eight data gates) joins the root buffer's net, placed beside it as
  an SLVT ICGx4 that drives the wire to its subtree's root;
- every other gate (the 16 tracker entries and the request gate) moves its
  clock pin up its own path to the ancestor whose arrival best matches the
  ungated mean less the gate's own delay;
- buffers left with no load are removed, and the SRAM clock pins join the
  nearest ungated leaf as before (``flow/common/cts_post.tcl``).

Two variants were dropped. Moving every gate to its best-matching ancestor,
the set gates included, put up to 39 gates on one net near the root and
slowed every register below it (ungated mean 223 to 312 ps). Raising the
leaf buffers that drive only set gates by one level, at most three on each
net, left the ICGx4 set gates early, and the spread was 62 ps without it
against 73 ps with it.

On the adopted placement (run ``zsa_header-place-6``), the first run of the
stage failed in legalization::

    Diamond Move Failure:             62
    Rip-up and replace Failure:       52
    Total Placement Failures:         71
    [ERROR DPL-0036] Detailed placement failed.

after 2,992 hold buffers, with the port buffers of the OPEN lanes and their
hold buffers at the north-west corner (x 1.3 to 2.5 um, y 81 to 94 um)
unplaced. Legalization now packs without the one-site padding, which global
placement keeps (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0``), and the stage
then passed::

    cts_post: 256 small clock gates drive their registers directly
    cts_post: 1345 ungated registers, mean late arrival 215.7 ps
    cts_post: 8 clock gates on the root buffer's net, 17 moved up the tree
    [INFO RSZ-0032] Inserted 3406 hold buffers.
    worst slack max 3.40
    worst slack min 5.01

Result
------

Late arrival at SS from placement parasitics (M5 clock wires), by group, on
the clock-tree database of the adopted placement. The sign-off figures on
the routed layout follow in the later records.

=================================  ======  ========  ========  ========
Group                              Sinks   Min (ps)  Mean      Max
=================================  ======  ========  ========  ========
ungated registers                  1,345   212.6     233.3     294.5
SRAMs                              6       233.5     246.3     280.9
set gates (256)                    1,280   232.4     251.5     300.1
tracker entry gates (16)           576     244.6     250.2     257.1
fill data gates (4)                1,024   211.5     227.9     238.2
write-back, request, response      1,112   213.7     225.0     239.4
all                                5,343   211.5     -         300.1
=================================  ======  ========  ========  ========

Against the old tree on the old placement (369.4 to 452.5 ps), the latest
sink is 152 ps earlier and the tree has 986 buffers instead of 2,034. The
spread (88.6 ps) is wider than the old tree's 83.1 ps. Its tail is one leaf
in the south-west corner, 128 um from the level-4 buffer that feeds it
(294.5 ps, port registers of the L2 address), and the set gates whose five
registers are spread farthest. ``scripts/clock_tree.tcl`` on this netlist
without parasitics reads 172.5 ps and 62.9 ps of skew, which is no estimate
of the routed tree.

Setup after the stage's repair is +3.4 ps at SS and hold +5.0 ps, with
3,406 hold buffers (4,289 in run ``zsa_header-route-3``). Not yet judged:
the routed latency and skew, which sign-off measures on the swap round.

Far leaves
----------

On the same tree, 41 leaves of the west edge's port registers hung from a
level-4 buffer 40 to 127 um away, up to 63 ps of wire. The hook now moves a
leaf that lies more than 40 um from its parent to the nearest buffer of the
same tree and level (a first version that ignored the tree moved ungated
leaves under clock gates, and was dropped). On that database the ungated
registers' latest arrival fell from 295.3 to 276.2 ps and the spread from
87.0 to 78.6 ps.

The header was then rebuilt with the interleaved L2 pins of run
``zsa_header-grt-5``, which moved 86 leaves. Its clock-tree database reads,
by the same method:

=================================  ======  ========  ========  ========
Group                              Sinks   Min (ps)  Mean      Max
=================================  ======  ========  ========  ========
ungated registers                  1,345   205.3     236.3     266.6
SRAMs                              6       222.0     255.5     275.9
set gates (256)                    1,280   227.0     250.4     291.3
tracker entry gates (16)           576     240.9     247.8     259.4
fill data gates (4)                1,024   189.4     224.2     239.5
write-back, request, response      1,112   207.3     226.0     239.7
all                                5,343   189.4     -         291.3
=================================  ======  ========  ========  ========

The early end is a fill buffer's registers two subtree levels below their
gate (189.4 ps), the late end the set gates with the most spread registers.
