.. ----------------------------------------------------------------------------
.. chert_zsa-route-7.rst : the top routed without the second repair, signed off
.. ----------------------------------------------------------------------------

chert_zsa route 7: routed to 527 markers without the second repair, first sign-off of the outline
=================================================================================================

In run ``chert_zsa-grt-14`` the top's detailed route held 12,081 markers in
the gap above the header after iteration 1, against 2,741 in run
``chert_zsa-grt-13``, and was stopped. That run did not separate whether
the new placement or the second repair on global-route parasitics
(``grt_timing.tcl``) caused the rise. This run separates them, routes the
top to the end, and signs the result off.

Cause of the markers above the header
-------------------------------------

Trials T18b and T18d of run ``chert_zsa-grt-14`` share their placement,
clock tree and global route; T18d adds the second repair, which buffered
222 nets and rerouted the changed nets in FastRoute's incremental mode.
Their global-route guides were read from the databases (global-route cells
are 0.57 um tall):

=====================================================  ==========  ==========  ==========
Guides in the gap, y 95 to 106 um                      grt-13      T18b        T18d
=====================================================  ==========  ==========  ==========
M2 guide length, x 216 to 300 um                       19,489 um   20,079 um   17,422 um
M4 guide length, x 216 to 300 um                       19,969 um   19,633 um   17,035 um
M6 guide length, x 216 to 300 um                       13,920 um   13,302 um   21,830 um
M6 guides crossing x = 250 um, per cell row            -           9 to 11     15 to 22
long-wire and hold buffers in the gap, x 200 to 400    928         1,029       1,127
=====================================================  ==========  ==========  ==========

A 0.57 um row holds about nine M6 tracks. The second repair's reroute
filled M6 in the gap to about twice that, and reported no overflow.

Trial T19a routed T18b's global-route database in detail, as the flow
routes the top: ten threads, eight iterations after the first, with a
marker report after each. That database is what the flow now builds, since
the second repair was taken out of it (commit 4836620), on the views of the
header's previous build. Markers after iteration 1:

==============================================  =============  ============  ============
Markers after iteration 1                       grt-13 (T17)   T18d          T19a
==============================================  =============  ============  ============
whole die                                       12,964         21,154        9,707
above the header, x 216 to 400 um, y 88 to 108  2,741          12,081        2,325
the former pile, x 204 to 212 um, y 56 to 68    4,029          111           143
south-west logic, x 100 to 200 um, y 0 to 60    3,450          4,586         4,533
==============================================  =============  ============  ============

So the second repair caused the rise above the header, and the flow no
longer makes it.

Detailed route
--------------

T19a's markers after iterations 0 to 8::

    30,799  9,707  8,769  1,931  1,032  822  673  565  527

The route took 3 hours 45 minutes (27.5 GB) on a machine shared with the
header's rebuild. The south-west logic, where the AXI heads' registers
stand at up to 73% of 10 um bins (62% in T17), held 4,228 markers after
iteration 2 and 4 at the end. 495 of the last 527 stand at the header's
north-west corner, x 216 to 240 um, y 80 to 120 um, where the global
route's last congestion stood in every trial; 211 of them west of
x = 227 um.

The stages after the route (fill, route report, finish and GDS) were run on
T19a by the committed flow, reading the header's rebuilt views and swap
round (run ``zsa_header-eco-5``). The design, GDS, netlist and SDC were then
copied into the flow's build folder, and ``signoff run
signoff/chert_zsa.toml -j 8 --record`` judged them. The top's ECO round was
not run.

Sign-off
--------

The first sign-off of the 1.56:1 outline, against the routed first outline
(run ``chert_zsa-signoff-3``):

=====================================  ==================================  ==================================
Sign-off figure                        First outline (``signoff-3``)       This run
=====================================  ==================================  ==================================
setup, func, SS                        -58.3 ps on 266 endpoints           -178.0 ps on 37, -1.93 ns
hold, func, FF                         -15.5 ps on 463                     -5.1 ps on 69
hold, shift, FF                        -                                   -11.2 ps on 70
slew, SS (at most 320 ps)              192 pins, worst 553 ps              873 pins, worst 1,179 ps
capacitance (at most 46.08 fF)         -                                   6 pins, worst 65.1 fF
static IR drop VDD / VSS (at most 2%)  4.22% / 3.93% at the header         2.21% / 2.42% at channel 3
=====================================  ==================================  ==================================

The worst setup path runs from ``u_cfg_master.cfg_wdata[3]`` to channel 3's
``cfg_wdata[3]`` pin, on the broadcast configuration bus, and the worst
slews stand on the link data stages' inputs from channels 2 and 3
(``g_link[2].u_link_pipe.u_data_stage``, 1,179 ps). On global-route
parasitics the same database read -128.9 ps on 36 inputs of channels 2
and 3 (run ``chert_zsa-grt-14``). These are left to the ECO round on routed
parasitics, which was not run. Port skew, clock slew and the scan-out port
buffers, which failed on the first outline, pass.

The ``macros`` check fails: the header's abstract differs from the one that
the layout was made with in 12 obstruction entries (the rebuilt header
blocks up to 94.877 um, the previous one to 95.021 um; the pins are the
same). The top has to be placed again on the rebuilt views to clear it.

Sign-off's router check lists 530 entries for the 527 markers, and LVS
finds 50 shorts. The nets of the five that it names in full are nets of
router markers: ``dn_data_data`` bits, ``clock_header_net_1`` with
``net4473``, ``dn_msg_kind[7]`` and ``net4326`` at x 209 to 235 um, y 94 to
106 um, around the header's north-west corner, and ``_02800_``, shorted to
VDD, at 141.9 32.7 um in the south-west logic.

Sign-off's DRC, on 214 sampled windows, finds 67 results beyond the stock
blocks: 38 M4.S.2, 8 M5.S.2, 6 M6.S.2, 5 V4.S.1-2-3, 4 M4.S.1, and 2 each of
M4.AUX.3, M7.AUX.3 and V6.S.1-2-3, most at x 226 to 234 um, y 96 to 105 um,
at the markers. The ``levels`` check fails because the header's own
sign-off of the same GDS does not pass (run ``zsa_header-eco-5``). The
outline goals pass (103,046 um2 of die), and the goals pending row is
removed. Verdict: ``SIGNOFF FAIL``, with 19 checks passed; failed: macros,
routing, DRC, LVS, clocks (the stale pending row), levels and goals (the
stale pending row); open: IR drop, slack and electrical.

Project checks on this layout
-----------------------------

``make flat-timing-func-slow flat-timing-func-fast CHECKS_SIGNOFF=build/signoff``
on sign-off's netlists and parasitics of all three levels:

=========================================  =====================  =====================
Flat, func                                 SS                     FF
=========================================  =====================  =====================
setup                                      -269.7 ps, -7.32 ns    not judged at FF
hold                                       +12.5 ps               -5.1 ps, -0.33 ns
ports outside their own budget, ch. 0-3    272, 271, 307, 314     261, 262, 263, 266
ports outside their own budget, header     136                    0
=========================================  =====================  =====================

The link inputs of every channel miss on both sides: their earliest arrival
is up to 21.6 ps before the mean clock arrival (the budget's minimum is 0)
and their latest up to 545.7 ps after it (at most 500 ps). The header's
``mem_ar_ready`` arrives 774.4 ps late against 488.4 ps.

``make ir-partitions`` spreads each partition's current over its pins: the
top's grid drops at most 12.11 mV (1.92%, limit 2%) at channel 3's taps,
and the header's 8.90 mV with its own 5.27 mV make 2.25% of VDD (limit 3%);
VSS at most 2.36% at the header. The check passes.

``make clock-tree`` on the same parasitics, flat through both levels at SS:
insertion 613.4 ps at a channel 2 register (limit 595), skew 210.8 ps
(limit 100), nominal spread 166.7 ps (limit 50) and unshared latency
430.3 ps (limit 450). The header alone reads 362.0 ps of insertion and
154.0 ps of skew, the channel alone 364.4 ps and 123.8 ps.

``make slvt-share`` on sign-off's netlists: channel 8.0%, header 17.8%, top
18.0% (limit 35%).

The shift mode was not run through the flat check.

Global route at placement density 0.50
--------------------------------------

T19c takes trial T18c's clock-tree database (placement density 0.50, run
``chert_zsa-grt-14``) through the flow's global route without the second
repair, to be routed in detail against T19a. Its global route repeats
T18c's congestion reports at iterations 10 to 40 line for line; it was
still running when this record was written.

The picture ``chert_zsa-route-7.png`` beside this record shows T19a's
final database.

Not run
-------

The top's ECO round, its placement on the header's rebuilt views, and the
flat check in shift mode.
