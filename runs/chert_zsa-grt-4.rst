.. ----------------------------------------------------------------------------
.. chert_zsa-grt-4.rst : top global route on a taller link register strip
.. ----------------------------------------------------------------------------

chert_zsa global route 4: a 64.8 um strip routes without overflow
=================================================================

Run ``chert_zsa-grt-3`` traced the top's overflow to the nets that pass
between the header's north-west corner and channel 2. Only M7 crosses the
header, and neither router takes those nets onto M6 over the channel band,
so every one of them runs in the strip of rows between the two bands. This
run measures how tall that strip must be, and then takes the top through the
flow's global route on the chosen height.

Strip height
------------

``ZSA_STRIP`` (``flow/chert_zsa/config.mk``) now sets the strip, and the die
height follows it. Each trial ran the flow from this run's synthesized
netlist through global placement in a work folder of its own, then CUGR
(``global_route -use_cugr``) on two threads with the flow's layer settings:

==============  ===============  ==================  ==================
Strip (um)      Die (um)         CUGR wire overflow  Nets with overflow
==============  ===============  ==================  ==================
10.8 (plan)     400.9 x 265.7    45,754              -
32.4            400.9 x 287.3    20,127              8,668
43.2            400.9 x 298.1    10,116              6,912
54.0            400.9 x 308.9    3,592               5,393
64.8            400.9 x 319.7    376                 3,529
==============  ===============  ==================  ==================

At 43.2 um the guides still filled M4 and M6 between x = 190 and 230 um,
the neck between the header's corner and channel 2, and the channel band's
M6 stayed empty. At 64.8 um no 10 um tile of the strip is full. The strip is
now 64.8 um, which misses the plan's strip of at most 12 um and its outline
ratio (1.25:1 against about 1.6:1). The floorplan check reports both::

    u_channel2 to u_header (um)                  64.80
    FAIL: channel of 64.80 um between u_channel2 and u_header

Flow run
--------

The flow then ran from synthesis to global route on four threads. The clock
trunk and its balance come from ``flow/chert_zsa/cts_post.tcl``, unchanged::

    cts_post: trunk at 350.1 136.1 um, 525.0 ps, slew 110.0 ps at its loads
    cts_post: registers aimed at 893.0 ps, top median 480.9 ps
    [INFO RSZ-0046] Found 2350 endpoints with hold violations.
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 4869 hold buffers.

FastRoute converged with no overflow in its first pass::

    M4             1623718        425952           26.23%             0 /  0 /  0
    M6             1858878        172678            9.29%             0 /  0 /  0
    M7             2675420          9710            0.36%             0 /  0 /  0
    Total         11012763       1479183           13.43%             0 /  0 /  0

The global-route report reads setup WNS -78.1 ps and TNS -17.05 ns at SS,
worst at the AXI beat stage, whose registers' clock arrives at 804 ps after
the trunk and the delay buffers.

==========================  ==================  ==================
Figure                      chert_zsa-grt-2     this run
==========================  ==================  ==================
Strip, die height           10.8, 265.68 um     64.8, 319.68 um
Placed WNS (SS, ideal)      not read            +5.7 ps
Setup after the tree (SS)   -222.4 ps           -54.9 ps
Hold after repair           0.0 ps              -10.9 ps
Hold buffers                6,442               4,869
Global-route overflow       76,965              0
Setup at global route       -                   -78.1 ps, -17.05 ns
==========================  ==================  ==================

The top's registers are aimed at about 893 ps of insertion at SS, since the
trunk reaches the header's and channel 3's pins at 525 ps and the header's
own tree adds 368 ps. That is over the 595 ps limit by about 300 ps, as in
run ``chert_zsa-grt-2`` (795 ps); the trunk, not the floorplan, sets it.

Not done in this run: detailed routing, which followed in run
``chert_zsa-route-1``. The channel band's M6 still carries none of the
crossing nets, so a floorplan that meets the plan's strip needs them there.
