.. ----------------------------------------------------------------------------
.. zsa_header-grt-2.rst : header global route on the taller outline
.. ----------------------------------------------------------------------------

zsa_header global route 2: outline, density and layer changes
==============================================================

The header of the freeze RTL (clock gates opened from registers, inputs with
488.4 ps outside) was taken through global routing on three outlines. Each run
below changed only what its row names; the overflow is the global router's
count of track overflows.

==========================  ==========  =========  ==========  ===================
Outline (um)                Density     Layers     Overflow    Where
==========================  ==========  =========  ==========  ===================
177.12 x 90.72 (run 1)      0.60        0.25 all   20,145      over the SRAMs, H
161.136 x 101.52            0.60        0.25 all   112,263 V   between the tags
177.12 x 101.52 (old RTL)   0.60        0.25 all   5,869       above the east pair
177.12 x 101.52             0.52        see below  925, 682    beside the west pair
==========================  ==========  =========  ==========  ===================

The narrow outline kept the requirement's 52% utilization but squeezed the
compare channel between the tag SRAMs to 25 um, and it overflowed vertically
over the whole height of the tags. The wide, taller outline with a placement
density of 0.52 (near its 43.9% utilization) and layer adjustments of 0.30 on
M2, 0.20 on M3 and 0.10 above left 925 overflows after 25 iterations, all
horizontal, where the way-select channel of the high half meets the SRAM pair
beside it. Each repair's reroute then began another round of 30 iterations,
seven rounds in the first call, and the run was stopped. The header then
routed once with five iterations and no repair at global route. The first
route ended with 682 overflows and a warning, but the flow's closing
incremental reroute, which -allow_congestion does not reach, stopped on them::

    Total          1804714        779910           43.22%             8 /  2 / 682
    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -end_incremental ...
    [ERROR GRT-0116] Global routing finished with congestion.

The header is therefore not routed in this pass. The overflow lies where the
high half's way-select channel meets its SRAM pair, so the next change is
there: a wider way-select channel taken from the compare channel, or its
output register moved into the north strip.

Setup after the clock tree on this outline was -22.6 ps (72 endpoints, led by
``u_response.rsp_data``) with 4,516 hold buffers and hold met at +5.0 ps.
