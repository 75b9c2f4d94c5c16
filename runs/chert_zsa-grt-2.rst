.. ----------------------------------------------------------------------------
.. chert_zsa-grt-2.rst : fences by fan-out, own clock trunk, global route 2
.. ----------------------------------------------------------------------------

chert_zsa placement 7, clock tree 7 and global route 2
=======================================================

Run chert_zsa-place-6 left 2,101 placed nets across x = 225 um below the
channel band and 62,877 overflows after five global-route iterations. A trace
of every net that crosses x = 225 um back through its buffers to the register
that drives it showed where 517 of them came from. The skid buffers of the
eastern channels' uplinks keep two entries, and the multiplexer that picks one
had been drawn west to its loads, so both entries of every bit crossed the
header's corner::

    441 g_link[].u_link_pipe.u_data_stage.entry1_data[]    (nets over 40 um, of 2,233 crossing)
    441 g_link[].u_link_pipe.u_data_stage.entry0_data[]
    291 u_response_router.channel_r_data[]
    256 u_header/rsp_data[]

The header line also crossed the corner twice, west to the response router's
line multiplexer and back east to the link registers.

Changes
-------

* The fences grow forward from their registers as well: a gate that only
  members and partition pins drive joins, four levels deep, before the
  backward step. Each link fence now holds about 2,900 cells and 510 um2
  (link2 610 um2 with the line register), and every load of channel 3's
  skid-buffer entries lies inside its fence (1,030 of 1,030).
* The response router's line register and multiplexer join channel 2's fence,
  above the header's response pins.
* The top's halo is 1.08 um north and south (2.16 um east and west), so the
  strip keeps 8.64 um of rows.
* Repair placed a buffer 32 um inside the header, out of the legalizer's reach
  (``[ERROR DPL-0036] Detailed placement failed`` on ``wire16638``). A hook
  before detailed placement moves every cell over a partition or its halo to
  the partition's nearest edge (3,438 cells).
* The clock tree is built for the top's registers alone. A trunk of five
  BUFx12 buffers runs from the clock pin to the header's clock pin, each
  partition pin hangs from the nearest trunk buffer, and BUFx2 chains delay
  each branch and the root of the top's tree until the groups arrive
  together (``flow/chert_zsa/cts_pre.tcl`` and ``cts_post.tcl``). Hold repair
  is back on.

Clock tree
----------

The hook's own report, at SS with placement parasitics::

    cts_post: trunk at 1.7 5.0 um, 75.5 ps, slew 75.4 ps at its loads
    cts_post: trunk at 17.7 109.1 um, 150.7 ps, slew 99.6 ps at its loads
    cts_post: trunk at 137.7 109.1 um, 243.3 ps, slew 62.4 ps at its loads
    cts_post: trunk at 257.7 109.1 um, 336.5 ps, slew 45.9 ps at its loads
    cts_post: trunk at 350.1 109.1 um, 426.2 ps, slew 71.5 ps at its loads
    cts_post: registers aimed at 794.2 ps, top median 474.6 ps
    cts_post: u_channel0 clock pin 519.6 ps, its registers 799.6 ps
    cts_post: u_channel3 clock pin 507.5 ps, its registers 787.5 ps
    cts_post: u_header clock pin 430.0 ps, its registers 798.0 ps
    cts_post: 72 delay buffers, top median 799.2 ps

A trunk stage of 120 um takes 75 to 93 ps at SS, and the header's pin is the
last on the trunk, so with its 368 ps inside every register arrives at about
795 ps, 200 ps over the specification's 595 ps. On a trial of the same tree
on the earlier placement, 99% of the top's 9,575 registers lay between 750 and
850 ps. Hold repair then needed 6,442 buffers for 4,437 endpoints (16,391
before) and left hold at 0.0 ps. Setup repair left -222.4 ps and -117.05 ns
over 1,836 endpoints, most of them channel 3's uplink into its data head in
the top logic, a wire of about 300 um that repair buffered with small cells.

Global route
------------

The router stopped being useful after five iterations and the run was
stopped there. Overflow by 40 x 30 um tile::

     y \ x   0    40    80   120   160   200   240   280   320   360
     150     0     0     0     0     0    10    43    21     0     0
     120     0     0     0     0     0  3588  5641  1965  1691    56
      90     0     0     0     0     0  8945 10118  7445  5233  1463
      60     0     0     0     0     0  3413  7844  6888  2413    25
      30     0     0     0     0     0  1098  2471  3438   648   117

    congestion-5.rpt                 76,965 (listed entries)

The overflowing nets over the header are mostly the uplinks of channels 2
and 3 to their data heads (``g_head[].u_data_head.in_data``, 4,681 entries)
and the buffers on them. Two trials on saved databases, outside the flow:

==========================================  =========================================
Trial                                       Result
==========================================  =========================================
FastRoute on global placement (no repair    211,719 overflows after five iterations,
buffers), five iterations                   over the header and the strip
CUGR (``global_route -use_cugr``) on the    22,269 nets over, 139,481 wire overflow,
clock-tree database                         bottleneck at the header's north-west
                                            corner on M4
==========================================  =========================================

The CUGR guides show M6 over the channels 40 to 80% used up to the north
edge, so the channel band does carry the east-west buses. What is full is M7
in the 30 um above the strip between x = 220 and 370 um, where every bus
between the strip and the channel band climbs, and M4 and M6 along the
header's west edge, where the top logic meets the header's 977 west pins::

    M7 use per 10 um tile, tenths (# = 100% or more), x = 0 to 400 um
     130  2011111123333334454565689999#999987655550
     120  201111222433344545667779#####9###99875560
     110  211221224444444567788##9#####9##999#96450

Both routers overflow by more than an order of magnitude beyond what detailed
routing can clear, so the top was not routed in this pass.

Trial: long nets kept whole
---------------------------

The CUGR guides also show what climbs through M7 above the strip between
x = 220 and 370 um: 1,929 nets, 522 of them driven by repair's long-wire
buffers and 277 by its placement buffers. Repair buffers a long net along its
straight estimate, which runs over the header, and those buffers are then
moved to the strip, so each segment climbs to M6 and down again. In a trial
the 922 nets with a pin in the strip above the header (or on the header's
north edge) and a pin more than 20 um west of the header were marked
don't-touch after global placement, so that repair left their wires whole:

=====================================  ==================  ==================
Figure                                 this run            trial
=====================================  ==================  ==================
CUGR wire overflow                     139,481             77,312
CUGR nets with overflow                22,269              17,878
FastRoute, five iterations (listed)    76,965              67,650
setup after tree (SS, estimate)        -222.4 ps           -1,269.5 ps
hold after tree                        0.0 ps              -32.9 ps
=====================================  ==================  ==================

With the climbs relieved, the full tiles move into the strip itself: 1,594
nets run east-west on M4 or M6 across x = 250 um between y = 103.7 and 120 um,
where those layers offer about 480 tracks. Their drivers are gates of the link
and line logic (404), hold buffers (299), channel 2's link registers (285),
long-wire buffers (229), channel pins (122) and header pins (91). The hold
buffers come from balancing the clock at SS only: the delay chains are cells
and the trunk is mostly wire, so at FF the chains shrink more than the trunk,
and the top's registers run ahead of the header's and the eastern channels'.
The trial's wires stay unrepaired under the placement estimate, so its setup
figure is not a fair reading, but its drivers were left small as well. With the trial's 6,666 hold buffers taken out as well,
CUGR still left 56,393 wire overflow on 14,563 nets, so even ideal clocks
would not make this floorplan routable. The trial was not kept.

A last trial measured room above the header. On the global placement alone
(no repair or clock buffers) CUGR left 45,754 wire overflow with this run's
10.8 um strip, and 29,463 with a 21.6 um strip on a die 10.8 um taller (a
copy outside the flow, not adopted). Doubling the strip removes about a third
of the overflow, so room alone does not clear it either.

Figures
-------

===========================  =================  =======================
Figure (SS)                  chert_zsa-place-6  this run
===========================  =================  =======================
nets over 40 um at x = 225   1,720              1,533
placed WNS                   -212.8 ps          not read
setup after tree             -66.6 ps           -222.4 ps, -117.05 ns
hold after tree              -152.3 ps          0.0 ps (6,442 buffers)
top registers                370 to 847 ps      750 to 850 ps (99%)
partition registers          574 to 745 ps      788 to 800 ps
global-route overflow        62,877 (5 it.)     76,965 (5 it.)
===========================  =================  =======================

Not done: detailed routing, GDS, sign-off. The partition registers' arrival is
the pin's arrival plus each partition's mean insertion from its own run, not
measured flat.
