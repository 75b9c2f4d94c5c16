.. ----------------------------------------------------------------------------
.. chert_zsa-grt-3.rst : what crosses the header's shadow, global-route trials
.. ----------------------------------------------------------------------------

chert_zsa global route 3: the nets across the header's shadow
==============================================================

Run ``chert_zsa-grt-2`` left 76,965 overflows. These trials were made on its
global-placement database (``3_3_place_gp.odb``, no repair or clock buffers)
with copies of the flow's layer settings, in sessions outside the flow, to
find whether the top lacks tracks or the routers fail to use the ones it has.
Nothing here changed the flow.

Overflow by place
-----------------

FastRoute with two extra iterations put every overflow over the header and in
the strip above it (x = 220 to 380 um), none over the channel band::

    M2   826387   314072   38.01%   10 /  1 / 58363
    M4   980968   426239   43.45%   11 /  1 / 37306
    M6  1342516   305214   22.73%   28 /  2 / 77819
    M7  2158072    75774    3.51%    2 /  6 /   939
    Total                                    238411

M7 carries 3.5% of its tracks. Over the header there is no horizontal track at
the top level, yet the report lists nets such as
``g_head[3].u_read_head.in_data[34]`` running east-west at y = 37 um inside
the header's outline. The router's searches stay near each net's bounding box,
and a net from the strip above the header to the top logic has its box below
the channel band, where M6 is free.

Nets across the shadow
----------------------

1,553 signal nets have a pin east of x = 225 um (in the strip above the
header or on the header's north edge) and a pin west of x = 215 um. Traced
through their gates to the registers or pins at both ends, they group as
follows:

=================================================  ======================================  =====
From                                               To                                      Nets
=================================================  ======================================  =====
header response pins                               downlink data registers of channels     370
                                                   0 and 1
response router R data                             downlink data registers of channels     335
                                                   2 and 3
uplink skid entries of channels 2 and 3            data heads                              369
response router line register                      downlink data registers                 66
link registers' open line                          header request pins                     74
uplink read and write entries                      read and write heads                    73
channel and configuration ports                    configuration master and channel 1      102
other                                                                                      164
=================================================  ======================================  =====

The east-west tracks at x = 225 um are about 1,950 on M6 over the channel
band (146.9 um at a 64 nm pitch, less the supply straps) and about 490 in the
strip on M2, M4 and M6, so the 1,553 nets fit in numbers if they use the band.

Trials
------

Each trial below ran CUGR (``global_route -use_cugr``) on two threads:

==============================================  =================
Trial                                           CUGR wire overflow
==============================================  =================
as placed                                       45,754
M7 supply straps removed over the channel band  43,039
the 1,553 crossing nets left out                5,257
the 11,072 nets with pins only in the strip     33,332
(its cells and the channels' south pins) left
out
every other net of the three largest buses      24,723
below (542) left out
all 1,084 nets of those buses and their         12,830
valid bits left out
each crossing net given an M6 waypoint over     50,308
the band, west of the shadow
the same, waypoint above its easternmost pin    54,266
==============================================  =================

Without the crossing nets the rest routes nearly clean (FastRoute 15,603
after two iterations, at the header's north-west corner and above its
response pins). The waypoints did move the crossing nets onto M6 over the
band, as their guides show, but the strip above the header stayed full on M4
and M6 between x = 190 and 370 um. The broadcast nets (R data and the header
line to the downlink registers of both eastern channels) still run along the
strip between the two eastern link register groups, and every crossing net
leaves a cell in the strip.

A wider die
-----------

A last trial widened the die to 422.928 um (1.59:1, the specification's
ratio) with gaps of 11.664 um between the channels, which leaves a column of
rows 7.34 um wide in each gap, and fenced the link registers of channels 2
and 3 into the two eastern gaps instead of the strip above the header. It was
built from this run's synthesized netlist in a copy outside the flow, through
global placement. CUGR then left 47,957 wire overflow against 45,754, and the
strip stayed full on M4 and M6 from x = 70 to 250 um, above the top logic as
well as above the header::

    M4 use per 10 um tile, tenths (# = 100% or more), x = 0 to 420 um
     110  .1222123468444444444895676665557654444432
     100  .14455679###8889999######9888877777666543

Each link register group is about 2,900 cells and 510 um2 in 96 x 8.64 um of
rows, and a channel's thousand south pins land along the same 96 um.

Outcome
-------

The nets across the header's shadow are what overflows: without them the rest
routes nearly clean, while the strip's own wiring accounts for about a quarter
of the overflow. The band has the tracks, but neither router takes the
crossing nets there, and waypoints, fewer supply straps or a wider die with
the eastern link registers in the gaps do not clear the strip. 1,074 of the
1,553 nets are three buses: the header's line data west to channels 0 and 1,
R data east to channels 2 and 3, and the uplink data of channels 2 and 3. Halving those three buses, as merging them in the RTL would,
leaves 24,723, and removing them whole 12,830, so fewer bits alone do not make
the top routable. The next step needs both: fewer bits across the shadow (an
RTL change to the link and response paths, with this run as its reason) and a
bus plan that takes the rest over the channel band, or a floorplan that does
not put the header under two channels. Not done:
any flow change, detailed routing, GDS, sign-off.
