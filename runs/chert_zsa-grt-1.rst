.. ----------------------------------------------------------------------------
.. chert_zsa-grt-1.rst : top global route congests the strip and header
.. ----------------------------------------------------------------------------

chert_zsa clock tree 2 and global route 1: the strip above the header
======================================================================

The top was built again on the RTL of commit ``91c0614`` and on partition
views from the partitions' clock-tree databases, with scan ports given five
periods in the flow and hold repair allowed 40% of the cells. Placement read
WNS -16.0 ps and TNS -40.6 ps. The clock tree then met hold::

    [INFO RSZ-0032] Inserted 12733 hold buffers.
    worst slack max -2.00
    worst slack min 10.00

The tree reads 773 ps of insertion to the top's latest register and 259 ps
to the header's clock pin, so the registers of both levels sit well beyond the
specification's 595 ps::

    773.34 source latency u_response_router.rsp_ready$_SDFF_PN0_/CLK ^
   -258.54 target latency u_header/clk ^

Global routing did not converge. After ten iterations its report held 58,443
track overflows (36,910 horizontal), summed below over 40 x 30 um tiles::

     y \ x   0    40    80   120   160   200   240   280   320   360
     150     0     0    20   227  1196  1756  1373   571    67     0
     120     0     0     0   442  2317  2344  1875  1438   397     0
      90     0     0     0  1050  6235  4661  4933  3471  1261     0
      60     0     0     0     0  3622  3475  4128  1936   416     0
      30     0     0     0     0  1389  1735  2781   735   139     0
       0     0     0     0     0   448   515  1342   142     6     0

The overflow lies over the header (x 160 to 337 um, y 2 to 104 um) and in the
10.8 um strip above it. The header's abstract blocks M1 to M6, so only M7
crosses it, and the strip carries the header's 720 north pins, the link
registers and the south pins of all four channels, with the east-west buses
between the channels and the arbiters west of the header. The run was stopped
after ten iterations.

Not run: detailed routing, GDS and sign-off of the top. The next changes are
in the floorplan: a taller strip, or the header's north-pin row split so that
its buses leave toward the arbiters on the west edge, and east-west buses kept
on M6 over the channel band. The insertion delay needs shorter partition trees
(355 to 393 ps inside against the plan's 220 ps) and a top trunk that does not
balance the top's registers through delay chains.
