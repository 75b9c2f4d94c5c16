.. ----------------------------------------------------------------------------
.. chert_zsa-grt-13.rst : the corner overflow separated, and the repair run
.. ----------------------------------------------------------------------------

chert_zsa grt 13: what kept the header's corner from clearing, and the repair after the route
==============================================================================================

Run ``chert_zsa-grt-12`` changed two inputs of the top at once against run
``chert_zsa-grt-11`` (trial R1): the escape band before the header's west
edge, and the header's view, now its routed swap round instead of its
clock-tree database. Its global route then left 52 overflows north-west of the
header's corner, where R1 had cleared at iteration 41, and it stopped before
the repair after the route. This run separates the two inputs, runs that
repair, and tries two changes against the overflow. All trials use the
register port change (the synthesized netlist of run ``chert_zsa-grt-11``),
the channel's clock-tree views, four threads for placement and the clock
tree, and the flow's 60 extra global-route iterations, which FastRoute runs
on one thread.

=======  ==========  ====================  ==========================================
Trial    Band        Header view           Start
=======  ==========  ====================  ==========================================
R1       none        clock-tree database   grt-11's placement and clock tree
T12      14.688 um   routed swap round     grt-12
T13      none        routed swap round     floorplan
T14      14.688 um   clock-tree database   floorplan
T15      none        clock-tree database   R1's clock tree, the committed global route
T16      14.688 um   routed swap round     T12's clock tree, CUGR in place of FastRoute
T17      14.688 um   routed swap round     T12's clock tree, M2 and M4 adjustments
=======  ==========  ====================  ==========================================

Clock tree
----------

=====================================  =========  =========  =========  =========
Figure                                 R1         T14        T13        T12
=====================================  =========  =========  =========  =========
Band                                   none       yes        none       yes
Header view                            tree       tree       routed     routed
Hold buffers at the clock-tree stage   3,577      2,861      3,439      2,285
Setup after that repair (SS)           +12.8 ps   +10.8 ps   +11.7 ps   +12.1 ps
=====================================  =========  =========  =========  =========

On either header view the band took 700 to 1,150 hold buffers off the
clock-tree stage. In the box x 185 to 227 um, y 50 to 106 um, T13 placed the
same 4,672 cells as R1 (4,667), and T12 the same 3,195 as T14 (3,185), so
the header's view did not move cells near the corner.

Global route
------------

Congestion entries after extra iterations 10, 20, 30 and 40, and the end:

=======  =====  =====  =====  =====  ==================================================
Trial    10     20     30     40     End
=======  =====  =====  =====  =====  ==================================================
R1       1,081  438    17     1      no overflow after iteration 41 (run grt-11)
T15      1,081  438    17     1      no overflow after iteration 41, 898,526 um
T14      1,197  531    41     -      no overflow after iteration 38, 911,299 um
T13      1,634  805    145    42     no overflow after iteration 48, 918,339 um
T12      1,836  866    221    44     52 after iteration 60 (GRT-0116), 1,006,594 um
T17      950    528    104    12     no overflow after iteration 44, 899,562 um
=======  =====  =====  =====  =====  ==================================================

T15 repeats R1 exactly (same counts and wire length), so the stage is
repeatable at a fixed thread count. The header's routed view, not the band,
is what slows the corner: T13 (no band) follows T12, and T14 (band) follows
R1. At iterations 10 and 20 the band adds 8 to 21% to the corner's entries
on either view; later the counts cross (T14 cleared three iterations before
R1, while T12 did not clear and T13 did).

Every trial's entries stand in the same place, x 220 to 240 um, y 80 to
120 um: where about 920 nets cross x = 227 um above the header (916 on T12,
920 on R1, counted on the clock-tree databases), mostly the east bank's
downlink data and the link data of channels 2 and 3. After iteration 20,
106 (R1) and 207 (T13) of them are gcells over the header at y 88 to 94 um
whose horizontal capacity is 0, which FastRoute's early passes cross.

The cause is in the header's abstract. The view written from its clock-tree
database blocks M1 to M6 from y = 1.057 to 93.983 um, and the routed view
from y = 0.037 to 95.021 um, since the routed header has wires up to its
edge. The clock-tree view thus left the top 1.06 um of routing along the
header's north edge, about 55 horizontal tracks at the corner (M2, M4 and
M6 at the reserves then used), that the routed header does not have. The routed view is the true one, so the top
has to clear the corner without them. The header's abstract written with
its real shapes instead of whole layers frees almost nothing there: with
the abstract writer's merged shapes, 21 of 314 heights at y 85 to 95 um are free on
M6 across the header, and 33 of 471 at its north-west corner.

T16 routed T12's clock tree with CUGR (``-use_cugr``) instead of FastRoute:
after its three stages (pattern, pattern with detours, maze), 10,813 nets
still had overflow, 24,824 in all, with the bottleneck at the same corner,
after 33 s. It was stopped; CUGR is not used.

T17 keeps T12's clock tree and lowers the top's global-route reserve on M2
from 0.30 to 0.15 and on M4 from 0.10 to 0 (``flow/chert_zsa/fastroute.tcl``).
The top's fences are 19 to 37% full, so the reserve for pin access there is
larger than the cells need, and at the corner the two layers give about 64
more tracks across the 10.8 um above the header, against the 55 that the
routed view took. Its entries after iterations 10 to 40 were about half of
T12's, and it ended with no overflow after extra iteration 44 and 899,562 um
of wire, in 2 h 11 min of routing. That change is now in the flow. The late
iterations were slow (about 10 minutes each from iteration 43), so the
stage's time depends on how close the corner runs to its capacity.

The repair after the route
--------------------------

The committed flow repairs after global route on placement parasitics and
reroutes the changed nets in one incremental pass (``grt_repair.tcl``). It
ran to the end on T15, T13 and T17, and wrote the database, with no
GRT-0183:

=====================================  ================  =================  =================
On global-route parasitics (SS)        T15               T13                T17
=====================================  ================  =================  =================
Setup before / after the repair        -61.5 / -61.7 ps  -111.7 / -79.3 ps  -92.9 / -92.9 ps
Hold before / after                    -13.1 / -5.3 ps   -0.9 / -0.6 ps     -11.8 / +2.1 ps
Slew and capacitance violations after  218 and 11        210 and 5          196 and 5
Repair: buffers, hold buffers          21, 569           30, 407            30, 885
Stage time                             1 h 58 min        3 h 3 min          2 h 24 min
=====================================  ================  =================  =================

On T17, the flow as committed, the 15 failing setup endpoints are all
inputs of channels 2 and 3: the configuration bus that the register master
broadcasts to the four channels (``cfg_addr[4]``, ``cfg_wdata``,
``cfg_valid``, ``cfg_write``; the worst ``u_channel3/cfg_addr[4]``,
-92.9 ps) and five downlink pins, -0.78 ns in all. On T15 the 11 failing
setup endpoints are inputs of channels 2 and 3 (the
worst ``u_channel2/dn_msg_kind[1]``, -61.7 ps) and one
``u_cfg_master.read_data`` register, the nets that cross the corner; the
worst slews (up to 1.27 ns) are on the long-wire repeaters of the same
buses. Placement parasitics do not see the detours, so the repair finds
5 (T15) and 20 (T13) setup endpoints where global-route parasitics show 11
and more. The routed ECO round, which reads extracted wires, is where these
are to be mended; it has not been run on the top.

On T14 the repair stopped with DPL-0036: repair_design had put four
buffers (``wire8204`` to ``wire8207``) over the header at x 239 um, y 24.5 um,
and with the band blocked and the fences exclusive, the nearest free rows
were 28 to 29 um away, beyond the placer's default reach of about 27 um.
Replayed on T14's unrepaired route, a reach of 50 um placed all four. The
hook now gives the detailed placer that reach; on T17 its largest move was
28.8 um.

Detailed route probe
--------------------

T12's failed route keeps its guides, all flagged congested, which the
detailed router refuses (DRT-0352). For a probe only, the guides were made
again unflagged and iteration 0 was routed at four threads: 25,809 markers,
against 30,192 (T11, run ``chert_zsa-route-6``) and 31,562 (T8, run
``chert_zsa-route-5``) without the band. The router writes no marker report
after iteration 0, and the probe was stopped in iteration 1 to free memory
for the channel's route, so the box in front of the header was not counted.
These are on different placements, so the band's share of the difference
is not measured.

Detailed route of T17
---------------------

With no overflow left, T17's database was routed in detail at eight threads
(``-droute_end_iter 2``, a marker report after each iteration), although
setup on the global-route estimate was 92.9 ps short on 15 channel inputs,
so as to see where the markers stand with the band. Iteration 0 ended with
32,666 markers (T11: 30,192, T8: 31,562, run ``chert_zsa-route-6``), in
about 40 minutes. After iteration 1 (about 45 minutes):

=====================================  ============  =============  ============
Markers after iteration 1              T8 (route-5)  T11 (route-6)  T17
=====================================  ============  =============  ============
whole die                              12,607        13,563         12,964
box x 200 to 227, y 40 to 106 um       8,123         10,825         6,252
crossing x 210 to 225, y 50 to 70 um   5,433         102            1,700
the band, x 212 to 225, y 0 to 97 um   -             -              146
=====================================  ============  =============  ============

The band took about a quarter of the markers out of the box in front of the
header against T8, but did not clear it: 4,133 of them now stand in the
20 um bin at x 200, y 60 um, at the fences' east end just west of the band,
and 146 in the band itself. By type: 5,443 end-of-line keep-outs, 2,885
shorts and 1,733 spacing markers, on M2 (3,859), M4 (3,457) and M3 (3,103).
The route was stopped in iteration 2 at the session's end, so it has no
routed database.

The picture ``chert_zsa-grt-13.png`` shows T17's global-route database,
with the band clear before the header's west edge.

Not run
-------

Flat timing on these databases, the top's ECO round and sign-off were not
run. The timing misses above are on global-route estimates only.
