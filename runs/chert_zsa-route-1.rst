.. ----------------------------------------------------------------------------
.. chert_zsa-route-1.rst : first detailed route and GDS of the top
.. ----------------------------------------------------------------------------

chert_zsa route 1: routed, with markers at the header's M6 pins
================================================================

The top's detailed route starts from the global route of run
``chert_zsa-grt-4`` (no overflow, 64.8 um strip) and runs eight router
iterations. It is the first top database with a route, a GDS and a full
sign-off run.

First route
-----------

A first start on five threads was stopped by the kernel (signal 9) at 19 GB,
30% into the first pass, while the header's route and the channel's ECO round
held 15 and 17 GB. The route then ran alone beside the ECO round on eight
threads, in 57 minutes with a peak of 27.7 GB::

    [INFO DRT-0199]   Number of violations = 19458.
    [INFO DRT-0199]   Number of violations = 4712.
    [INFO DRT-0199]   Number of violations = 3993.
    [INFO DRT-0199]   Number of violations = 1906.
    [INFO DRT-0199]   Number of violations = 1588.   (iteration 8)

Every one of the 1,588 markers lies at x = 220 to 230 um, on M6, V6 and M7
at the header's west edge, between the nets of its M6 pins (``req_data``,
``req_line``, ``cfg_rdata``): 846 shorts, 438 end-of-line keep-outs, 222
cut-spacing and 78 cut shorts. The router dropped a V6 via into M7 on each
pin, in one column at the pin pitch of 0.256 um::

    violation type: Lef58CutSpacingTable
        srcs: net:req_data\[153\] net:req_data\[154\]
        bbox = (221.6640, 49.4720) - (221.6960, 49.4880) on Layer V6

The final report read setup WNS -75.1 ps and TNS -13.02 ns at SS.

Second route, with an M7 keep-out
---------------------------------

The header's abstract covers all of M6 with one obstruction, its pins
included, while M7 over the header is the top's. The second route held M7
over each of the 373 partition M6 pins during detailed routing
(``flow/chert_zsa/route_keepout.tcl``, removed afterwards by
``route_release.tcl``), so that each pin would be left on M6. It ran on six
threads in 65 minutes and was worse::

    route_keepout: 373 M7 keep-outs over partition M6 pins
    [INFO DRT-0199]   Number of violations = 20390.
    [INFO DRT-0199]   Number of violations = 5593.
    [INFO DRT-0199]   Number of violations = 4714.
    [INFO DRT-0199]   Number of violations = 2758.   (iterations 3 to 8)

The 2,758 markers stand at the same pins: 1,492 rectangle-only, 746 shorts
(665 of them against the keep-outs while they stood), 373 cut shorts and 147
metal spacing. The final stage of this route overwrote the first one's
database, so this is the top on record, and its hooks stay in the flow that
built it.

Cause
-----

The header's M6 pins lie off the top's M6 tracks. The top's M6 tracks run at
y = 16 + 64k nm, and the header stands at y = 2.16 um, which is a multiple of
the 48 nm M4 and M5 pitch but not of the 64 nm M6 pitch::

    M6 x: 60 8351 48 y: 16 4995 64
    pin 49200 49232 center 49216

``req_data[153]`` is centred at 49.216 um, 48 nm off its track, so every M6
pin needs a jog or a via, and the column of vias at 0.256 um breaks the cut
spacing. The header's M4 pins (``mem_``) and M5 pins (north edge) are on
track and have no marker.

Next run (not made in this pass): place the header at y = 8.64 um, the lowest
row position that is also a multiple of 64 nm, so that its M4, M5 and M6 pins
are all on track, and drop the keep-out hooks.

==========================  ====================  ====================
Figure                      Route 1               Route 2 (on record)
==========================  ====================  ====================
Threads, time, peak memory  8, 57 min, 27.7 GB    6, 65 min, 25.6 GB
First-pass violations       19,458                20,390
Violations after pass 8     1,588                 2,758
Setup WNS at SS (flow)      -75.1 ps              -75.1 ps
Setup TNS at SS (flow)      -13.02 ns             -13.03 ns
==========================  ====================  ====================

The top's full sign-off run on this database is recorded in
``runs/signoff.csv`` and summarised in run record ``chert_zsa-signoff-1``.
