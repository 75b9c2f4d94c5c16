.. ----------------------------------------------------------------------------
.. chert_zsa-grt-8.rst : new outline rebuilt, scan chains along the tree
.. ----------------------------------------------------------------------------

chert_zsa global route 8: the 1.56:1 outline with the chains reordered
=======================================================================

The machine's build folders were empty at the start of this run, so every
level was rebuilt from synthesis from the committed flow. The top could not
wait for the partitions' routed views, so trial T8 reads views written from
the partitions' clock-tree databases (``ZSA_VIEW_STAGE=cts`` of
``flow/common/abstract.tcl``) in a work folder of its own. It also turns on
the scan chain reorder along the built tree (``ZSA_SCAN_REORDER=1``), which
had been tried on one placement only (run ``chert_zsa-scan-1``). Everything
else is the flow of run ``chert_zsa-grt-7``, at four threads up to global
route.

Results
-------

The stages ran from 21:32 to 22:56: synthesis to the clock tree in 12
minutes, global route in 72 (57 of them in FastRoute's first pass, which
converged at extra iteration 36 of 60)::

    Total          6943506       1364846           19.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 878322 um

    Scan reorder: scan_in[20] as stitched: 875 hops over 8 ps of hold skew, worst 75.4 ps, 5017 um flop to flop
    Scan reorder: scan_in[20] reordered, 23 lockup latches: 23 hops over 8 ps of hold skew, worst 73.0 ps, 6916 um flop to flop
    Scan reorder: 9307 flops on 4 chains, 69 lockup latches, 10 buffers removed

The table compares T8 with T7, the trial of run ``chert_zsa-grt-7``. Timing
is the flow's estimate at SS (hold at FF), with the SRAMs' typical view.

=====================================  ===============  ===============
Figure                                 T7               T8
=====================================  ===============  ===============
Partition views                        routed           clock-tree stage
Scan chains                            by location      along the tree
Long-wire repeaters at placement       811 in 600 nets  837 in 636 nets
Setup after the clock tree's repair    +12.2 ps         +10.2 ps
Hold buffers at the clock-tree stage   2,913            3,527
Overflow after 10 / 20 / 30            1429/599/63      1629/450/17
Final overflow                         0                0
Global route time                      71 min           72 min
Wire length                            908,631 um       878,322 um
Slew violations at repair              188              152
Setup at the start of repair           -39.7 ps         -0.4 ps
Setup after repair                     +11.6 ps         +11.0 ps
Hold endpoints at global route         101              10
Hold buffers at global route           103              10
=====================================  ===============  ===============

The reorder took the hops whose hold skew exceeds 8 ps from 2,899 to 69, each
now through a lockup latch, and lengthened the chains from 13,864 to
19,901 um flop to flop. At global route only 10 hold endpoints were left. The
clock-tree stage still added 3,527 hold buffers, more than T7, so the reorder
did not lower that count. The worst endpoints of that repair were the R
capture register at the AXI port (``u_response_router.capture_data``), whose
input reference is the nominal mean arrival of the top's registers while the
capture clock is late-derated by 5% of about 550 ps in the hold check. That
repair is not driven by the chains, and T7 and T8 differ in their partition
views as well, so the two counts do not isolate the reorder.

The partitions' clock-tree views give other internal latencies than the
routed ones: 291.2 ps for the channel (243.0 ps routed, run
``chert_zsa-cts-4``) and 227.0 ps for the header (271.3 ps). The H's header
detour is derived from these figures (``cts_post: u_header arm 204.4 um
against the channels' 152.6 um``), so T8's balance holds only for its own
views. On the routed views the channels' registers would come about 48 ps
earlier and the header's about 44 ps later, by difference. A top for
sign-off must be built on the routed views.

Where the router crowds
-----------------------

FastRoute's congestion reports at extra iterations 10, 20 and 30 placed the
overflow in one area. Counted in 20 um bins, 576 of the 1,017
congested entries at iteration 10 and 159 of 305 at iteration 20 lie at x 220 to 240 um,
y 80 to 100 um, and most of the rest in the bin above it. That is the
header's north-west corner, where its response and OPEN pins leave its west
edge, the 10.8 um channel above the header begins, and the densest column of
top logic stands against the header's edge (picture ``chert_zsa-grt-8.png``).
The last 17 were on the horizontal layer over channel 2 (M6) at y = 162 um, where the eastern buses
cross with the header's clock arm.

Boundary paths
--------------

The worst setup slack through each group of partition pins was read on the
global-route database (``find_timing_paths -through`` the group's pins, SS).
Every group meets. The tightest are channel 3's ``cfg_rdata`` read back to
the register master (25.6 ps, 433 um), channel 3's ``dn_data_data`` from the
east downlink bank (26.5 ps, 236 um) and the header's ``rsp_kind`` into
channel 0's ``dn_msg`` stage (32.9 ps, 238 um). Channel 3's link data stage,
the miss of run ``chert_zsa-grt-6``, keeps 314.0 ps. The specification's
section 8.3 gives the table.

Not run
-------

Timing on the partitions' routed views, hold at FF read separately from the
repair's own figure, and the clock check through both levels were not run on
this database. Detailed routing follows in run ``chert_zsa-route-5``.
