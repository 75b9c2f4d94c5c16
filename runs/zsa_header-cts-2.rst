.. ----------------------------------------------------------------------------
.. zsa_header-cts-2.rst : header tree with wide nets split, not adopted
.. ----------------------------------------------------------------------------

zsa_header clock tree 2: wide tree nets split
==============================================

This trial is not adopted. Its tree steps were taken out of
``flow/zsa_header/cts_post.tcl`` again after the routed base and the repair
rounds (runs ``zsa_header-route-5`` and ``zsa_header-eco-4``). Only its scan
port buffers stay in the flow.

Cause
-----

Sign-off of run ``zsa_header-eco-3`` failed on port skew (61.3 ps against
44.4 ps), on hold at FF and on the north-west corner's routing. Both come
from the tree. The clock-tree stage's estimate (placement parasitics, M5
clock wires) was compared with the flow's extraction of the routed base of
run ``zsa_header-route-4``, which has the same placement and tree. The table
gives the port registers' offset from the mean register arrival at SS.

=================================  ====================  ====================
Group (port registers)             Clock-tree estimate   Routed base
=================================  ====================  ====================
all 2,132                          -43.4 to +27.4 ps     -50.3 to +49.9 ps
response ``rsp_data``, mean / max  -5.8 / +3.3 ps        +16.7 / +49.9 ps
tracker ``lane_line``, mean        +25.6 ps              +44.2 ps
fill buffers, mean                 -10.8 ps              -2.4 ps
write-back ``mem_w_data``, mean    -7.0 ps               -15.4 ps
=================================  ====================  ====================

The routed offset less the estimate averages +6.7 ps with a standard
deviation of 17.4 ps. Estimates with M4, M3 or the platform's clock wire
values left a deviation of 16.0 to 17.3 ps, so no wire model fits. The
largest errors, +44 to +60 ps, are on the leaves of the response data gate
and of two fill data gates. The response gate's two level-1 buffers, at
(39, 59) and (49, 21) um, each drove 14 leaves, the second from x = 7 to
x = 109 um across the west SRAM pair. On the routed swap round the wire from
it to ``clkbuf_leaf_26_u_response.data_clk`` took 52.1 ps at SS.

The tracker's lane registers stand in the north-west corner at the far end of
a 75 um level-4 net. Their input paths from the west edge, whose minimum
input delay is 0 ps from the mean arrival, need a hold delay about as long as
their clock is late, and the corner held 1,019 hold buffers on the swap round.

Changes
-------

Three steps were added to the header's tree hook, ahead of the SRAM step and
the repair of ``flow/common/cts_post.tcl``:

- a buffer whose net drives only tree cells and spans more than 50 um is
  cloned, one copy for each 40 um of span, each at the centre of its own
  group of loads, so that the number of levels stays the same;
- a leaf whose port registers arrive more than 10 ps after the mean moves its
  input up its own path to the ancestor expected nearest -5 ps, and the move
  is undone when a fresh estimate does not bring the leaf nearer;
- each scan input that meets a flop's SI pin gets a BUFx2 beside its pin,
  because the chains are stitched after the flow buffers its ports.

The first build stopped twice in the hook (a pin property that this version
does not give, and ``EST-0104`` when a buffer was inserted on nets that
waited for new parasitics).

Result
------

::

    cts_post: 27 wide tree nets split by 44 cloned buffers
    cts_post: 1 of 2 late port leaves moved up their path
    cts_post: scan_in[3] buffered

The other three scan inputs were buffered as well. The figures below are the
flow's own, from placement parasitics after the clock tree and from
global-route parasitics after global route.

=================================  ====================  ====================
Figure                             Run ``grt-5``         This run
=================================  ====================  ====================
port registers, clock-tree est.    -43.4 to +27.4 ps     -24.0 to +21.2 ps
``lane_line`` mean, estimate       +25.6 ps              +4.5 ps
setup after the tree's repair      -22.4 ps              -18.1 ps
hold buffers, clock-tree stage     3,295                 2,948
global-route overflow              0                     0
setup / hold after global route    -4.2 / +5.0 ps        +5.7 / +5.0 ps
hold buffers, global-route stage   267                   1,690
=================================  ====================  ====================

After the tree, the worst setup paths are the write-back's L2 data outputs,
whose registers came 5 ps later on the estimate than before. The global-route stage met the
repair's margin but found 1,217 hold misses first, down to -43.6 ps at
``u_fill.g_buffer[1].buffer_data[231]/SI``, so global-route parasitics
already saw a wider spread than the tree's estimate. Counted by place, the
north-west corner (x below 20 um, y above 75 um) held 456 hold buffers after
the tree and 628 after global route, and the rest of the west channel 1,385
and 2,625.

The stages took 5 min 33 s (clock tree) and 8 min 11 s (global route) on
five threads. Whether the spread survives routing is judged in run
``zsa_header-route-5``.
