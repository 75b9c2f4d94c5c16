.. ----------------------------------------------------------------------------
.. zsa_channel-eco-2.rst : ECO round routed to the end
.. ----------------------------------------------------------------------------

zsa_channel ECO 2: a kept wire end on a gcell boundary
======================================================

The first ECO round stopped in detailed routing on a scan enable pin
(run record ``zsa_channel-eco-1``)::

    [ERROR DRT-1231] Pin u_decompressor.u_stencil_high.q\[91\]$_DFF_P_/SE does not have access point

The pin's net (``net6373``, 57 scan enable pins) has the same pins before and
after the round and kept its routed wire. The routed stage had left that wire
in two M2 pieces meeting at x = 67.830 um, inside the pin's M2 strap (67.819 to
68.837 um)::

    NEW M2 ( 67689 101565 ) ( 67830 * 0 )
    NEW M2 ( 67830 101565 ) ( 67833 * 0 )

67.830 um is a gcell boundary and the edge of a first-iteration work area. On
a database that already has routing, the router's first three iterations
cover the whole layout and keep untouched nets. The area west of the line
takes the pin as a terminal from the kept wire end, finds none of the pin's
access points inside its own box (the nearest is 3 nm east), and stops. The
earlier rule, which removed the wires of every cell beside a changed one
(1,998 nets), missed it.

Fix
---

``flow/common/eco.tcl`` decodes every kept wire and removes the wire of each
net with a path point or via exactly on a gcell line and inside a pin of the
same net. The test takes 6 s on the channel and finds 110 nets, ``net6373``
among them::

    eco: net6373 ends a wire on a gcell boundary inside u_decompressor.u_stencil_high.q\[91\]$_DFF_P_/SE
    eco: 259 cells added, resized or moved
    eco: wires of 110 nets removed, 109 of them for ends on a gcell boundary and 1 for the routed stage's violations

The round then routed to the end on four threads in 2 h 05 min (17.8 GB),
with 5 router markers left after its eight iterations::

    [INFO DRT-0199]   Number of violations = 3190.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1029.   (2)
    [INFO DRT-0199]   Number of violations = 50.     (3)
    [INFO DRT-0199]   Number of violations = 5.      (6 to 8)

The five markers are M4 shorts and end-of-line spacing at the west pin edge of
``u_staging.g_sram[1]``, between ``addr_in[3]`` (behind a new hold buffer) and
``wd_in[21]``. The routed stage had the same five at another pin edge of the
same SRAM, which the round cleared, so the fault moved rather than went.

Sign-off
--------

``signoff run signoff/zsa_channel_eco.toml --record`` read the routed round
(34 minutes on three cores)::

    SIGNOFF FAIL zsa_channel_eco (not signed off): 24 passed; failed: routing, lvs, slack, clocks; not applicable: antenna, rebuilt, levels, goals, faults, record
    FAIL  slack   setup/func/SS: -0.004544 ns, link_st_valid to u_compressor.u_input.u_head.q[235]/D, 14 of 17362 endpoints miss, by 0.02624 ns in all
                  output_setup/func/SS: -0.008365 ns, u_cmd_queue.link_cmd_ready to link_cmd_ready
                  hold/func/FF and hold/shift/FF: -0.000458 ns, u_link_if.u_data.q[240]/QN to u_staging.g_sram[3] wd_in[46]
    FAIL  clocks  port_skew/func/SS/clk: 0.062313 ns (at most 0.0444), u_cmd_queue.accepted_op at 0.3429, mean 0.2805; 5 of 1513 port registers over
    FAIL  lvs     shorts: 1 shorts: net13637 to net7077
    PASS  drc     3 of 3 items passed (20737 markers in 11 rules that stock blocks break too, not judged)

DRC, IR drop, the gate-level simulation (24 of 24), electrical rules,
equivalence and the frozen-layout comparison with the base passed.

==========================  ==============  ============  =============  ==========
Figure                      Routed (base)   ECO estimate  ECO, 6_report  Sign-off
==========================  ==============  ============  =============  ==========
Setup WNS, func, SS         -20.2 ps        +9.71 ps      -8.35 ps       -4.54 ps
Setup TNS, func, SS         -0.23 ns        0             -34.8 ps       -26.2 ps
Output setup, func, SS      -5.8 ps         -             -              -8.37 ps
Hold WNS, FF                -0.16 ps        +5.00 ps      -3.74 ps       -0.46 ps
Router markers / shorts     5 / 1           -             5              1 short
==========================  ==============  ============  =============  ==========

Routing lost about 14 ps of setup against the round's estimate. A second
round that repaired setup to a 30 ps margin changed 606 cells (259 in the
first), and its incremental global route then stopped on congestion::

    eco: wires of 111 nets removed, 109 of them for ends on a gcell boundary and 2 for the routed stage's violations
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The round keeps the flow's 10 ps margin, and the first round's database is
the one on record. Not checked: how many of the 110 removed wires would have
stopped the router, since the test also takes via stacks on a gcell line.
