.. ----------------------------------------------------------------------------
.. zsa_header-grt-3.rst : header global route without overflow
.. ----------------------------------------------------------------------------

zsa_header global route 3: requests from the west, M6 straps halved
====================================================================

The header's last global route left 682 horizontal overflows where the west
SRAM pair crosses the routes from the west edge to the east pair (run record
"zsa_header global route 2"). Over a data SRAM only M6 runs east-west, and
the traffic there is the L2 data of the far pair: write-back data from the
east SRAMs to the west edge, and fill data the other way, about 975 nets. The
header's M6 straps took one track pair in every 5.4 um, and the global router
kept 10% of the rest in reserve.

Three changes went into this run. The M6 straps stand 10.8 um apart, the
global router counts every M6 track in the header, and the request pins moved
from the north edge to the west edge on M6, beside the L2 port, since the
top's request arbiter lies west of the header once the header stands at the
east end of the top's south band. The responses stay on the north edge's west
half and the OPEN lanes on its east half.

Placement read WNS -33.6 ps and TNS -0.10 ns, against -86.4 ps before, and
the clock tree's repair ended at -6.3 ps with 4,527 hold buffers (hold +5.0
ps). Global routing converged with no overflow::

    M2              269712        116813           43.31%             0 /  0 /  0
    M3              406833        196742           48.36%             0 /  0 /  0
    M4              343959        131945           38.36%             0 /  0 /  0
    M5              408366         94202           23.07%             0 /  0 /  0
    M6              458146        155827           34.01%             0 /  0 /  0
    Total          1887016        695529           36.86%             0 /  0 /  0

Repair on the global routes then left setup at -14.1 ps on one output
(``mem_ar_addr[8]``, a port register driving its pin) and hold at -2.1 ps on a
scan input. The flow's closing report read -34.6 ps with the global routes'
parasitics.

==========================  ============  ============
Figure                      Run 2         Run 3
==========================  ============  ============
Placed WNS                  -86.4 ps      -33.6 ps
WNS after the clock tree    -22.6 ps      -6.3 ps
Global-route overflow       682           0
Utilization (floorplan)     43.9%         43.9%
==========================  ============  ============

Detailed routing followed on eight threads. Its violation count after each
iteration fell from 21,052 to 8,007, 6,783 and 3,075, each iteration taking
15 to 45 minutes, and the fifth had not ended when the pass closed. The header
therefore has no routed database, GDS or sign-off run yet.
