.. ----------------------------------------------------------------------------
.. chert_zsa-grt-9.rst : hold register moved north, stopped in repair
.. ----------------------------------------------------------------------------

chert_zsa global route 9: the hold register moved out of the crossing
======================================================================

Run ``chert_zsa-route-5`` found 72% of the top's routing markers in the 25 um
in front of the header's request and response pins, where the 263 response
bits ran south to the response router's hold register across the request
bus. Trial T9 is trial T8 of run ``chert_zsa-grt-8`` with one change in
``flow/chert_zsa/layout.tcl``: the hold register (``u_response_router.hold_*``)
joins the fence of the east downlink bank, which stands north of the
response pins (x 130 to 222 um, y 81.5 to 104.8 um). The views, thread
counts and settings are T8's.

::

    T8: Fence link2 at 130.14 81.54 222.48 104.76: 1009 registers and gates, 2591 cells, 482 um2 in 2144 um2
    T9: Fence link2 at 130.14 81.54 222.48 104.76: 1270 registers and gates, 2974 cells, 587 um2 in 2144 um2

Placement
---------

On each placed database the nets of the header's ``rsp_data`` pins and every
net whose pin box overlaps the box in front of the request pins (x 205 to
225 um, y 48 to 66 um) were counted.

============================================  ===========  ===========
Figure (placed top)                           T8           T9
============================================  ===========  ===========
``rsp_data`` nets reaching below y = 60 um    256 of 256   0 of 256
nets over x 205 to 225, y 48 to 66 um         2,822        2,256
============================================  ===========  ===========

The response bus no longer enters the box, and a fifth of the nets there are
gone.

Global route
------------

FastRoute's first pass ended with no overflow after 40 extra iterations in
73 minutes (T8: 36 in 57), with 866,043 um of wire (T8: 878,322 um). The
repair after it then stopped on a net that the repair itself had made::

    [ERROR GRT-0183] Net net9177: heap underflow during 3D maze routing.
    Error: global_route.tcl, 121 GRT-0183

``net9177`` is not in the clock-tree database, so it was added by the
design repair. The stage left no database, and T9 has no timing after
global route.

The global router's congestion never sat in that box in either trial. Its
overflow lies at x 220 to 240 um, y 80 to 120 um (the header's north-west
corner and the channel above it), and the change left it as it was::

    T8 congestion-10.rpt entries 1017 overflow 1629 at x200-240 y40-120 919
    T9 congestion-10.rpt entries 1020 overflow 1555 at x200-240 y40-120 871
    T8 congestion-20.rpt entries 305 overflow 450 at x200-240 y40-120 272
    T9 congestion-20.rpt entries 311 overflow 424 at x200-240 y40-120 264

Global route therefore cannot judge the change. Only the detailed router's
markers in front of the request pins can.

Taken out
---------

The change was committed once the placement showed the response bus out of
the box, and taken out of ``flow/chert_zsa/layout.tcl`` again when global
route stopped, so the flow keeps the hold register in the south band, as in
T8, whose global route ended. Whether the move or the tool's repair caused
the stop was not separated. The flow notes of ``signoff help closing`` report a GRT-0183 on a clock net
that went away once the tree's non-default rules were removed; ``net9177`` is a
repair net, and that remedy was not tried. The scan reorder, on in T8 and
T9, stays the flow's default (``ZSA_SCAN_REORDER ?= 1``).

Not run
-------

Timing after global route, detailed routing and the markers in front of the
request pins, which alone can judge the move.
