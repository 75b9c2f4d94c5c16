.. ----------------------------------------------------------------------------
.. zsa_header-grt-1.rst : header global route overflows over the SRAMs
.. ----------------------------------------------------------------------------

zsa_header global route 1: east-west traffic over the SRAMs
============================================================

The header of commit "Register the header's request at its pins and copy the
set selects" (placed WNS +25.1 ps) was taken through its clock tree and into
global routing on the 177.12 x 90.72 um outline. The tree's repair ended at
-143.3 ps on clock-gate enables (``u_fill.g_buffer[1].u_data_gate``) with 5,353
hold buffers. Global placement already reported routing overflow::

    [INFO GPL-0042] Number of overflowed tiles: 7660 (15.54%)

and global routing ran three rounds of 30 extra iterations without removing
it. The congestion report after 25 iterations held 9,881 overflowed gcells
and 20,145 track overflows, every one horizontal. Summed over 20 x 15 um
tiles, the overflow lies in two columns, x 40 to 80 um and x 120 to 140 um::

     y \ x   0    20    40    60    80   100   120   140   160
      75     1    23   758  1403     0    74  1051     0     0
      45    22    38   739  1550     0   182   918     0     0
       0    11    19   690  1390     3   109  1303     0     0

Those columns are the way-select channels and the SRAMs beside them. Each data
SRAM is 84 um tall in a core of 88.56 um, so the strip above the SRAMs was
2.4 um, and every east-west net between the compare channel, the two
way-select channels and the L2 port on the west edge crossed an SRAM, where
M2 and M4 are blocked and only M6 runs east-west. The run was stopped.

The fix is a north strip of 13.2 um, which the plan's floorplan also asks for
(tracker and request logic along the north edge). The header is now 101.52 um
tall, and 161.136 um wide so that utilization stays at 52%. The top grows by
10.8 um to 400.896 x 265.68 um (1.51:1).

=============================  ================  ================
Figure                         90.72 um tall     101.52 um tall
=============================  ================  ================
north strip                    2.4 um            13.2 um
global-route overflow          20,145 (iter 25)  see the next run
overflowed GPL tiles           15.5%             see the next run
=============================  ================  ================

Not run on this outline: detailed routing.
