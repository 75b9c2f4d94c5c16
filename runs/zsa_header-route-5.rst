.. ----------------------------------------------------------------------------
.. zsa_header-route-5.rst : routed header with split tree nets
.. ----------------------------------------------------------------------------

zsa_header route 5: the split nets move the delay up the tree
==============================================================

This trial is not adopted (see run ``zsa_header-cts-2``).

The database of run ``zsa_header-cts-2`` was routed in detail on five
threads in 23 min 17 s. The router's violations by iteration were 15,782,
4,403, 4,127, 388, 154, 64, 8, 3 and 3, so 3 markers are left, against 17 on
the base of run ``zsa_header-route-4``.

Timing was read with OpenSTA on the flow's extraction of the routed base
(``6_final.spef``), in mode func, with the SDC's port budgets counted from the
built tree. These are not sign-off's figures. The same script on sign-off's
own extraction of run ``zsa_header-eco-3`` read -43.7 ps where sign-off gave
-44.2 ps, but the flow's extraction was not compared with sign-off's here.

::

    setup SS  -37.4 ps, 163 endpoints, u_lookup.g_select[0].low[9] to u_writeback.mem_w_data[225]/D
    hold FF    -4.8 ps,  30 endpoints, u_fill.g_buffer[2].buffer_data[169] to u_fill.g_buffer[0].buffer_data[168]

The port registers' offset from the mean register arrival at SS, by the same
reading, is compared below with the routed base of run
``zsa_header-route-4``.

==================================  ====================  ====================
Group (port registers)              Run ``route-4``       This run
==================================  ====================  ====================
all 2,132                           -50.3 to +49.9 ps     -36.4 to +60.9 ps
over 44.4 ps at SS or FF            186                   161
tracker ``lane_line``, mean         +44.2 ps              +16.0 ps
response ``rsp_data``, mean / max   +16.7 / +49.9 ps      +14.8 / +38.5 ps
fill buffers, mean / max            -2.4 / +38.8 ps       +14.2 / +60.9 ps
==================================  ====================  ====================

The lane registers of the north-west corner now arrive near the mean, and
the response registers are 11 ps earlier at their latest. The fill buffers
got worse: every leaf of ``u_fill.g_buffer[3]``'s data gate arrives 54 to
59 ps after the mean, against 9 to 13 ps in the clock-tree estimate. The
clock path of ``u_fill.g_buffer[3].buffer_data[18]`` at SS shows where::

    Fanout    Cap   Slew  Delay   Time   Description
         1    8.4   30.1   32.6  116.9 ^ u_fill.g_buffer[3].u_data_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
         9   56.2   37.9   38.9  155.8 ^ clkbuf_0_u_fill.g_buffer[3].u_data_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)
         3    6.5   29.7  124.8  280.6 ^ clkbuf_2_3_0_u_fill.g_buffer[3].u_data_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)
         9   13.8   21.9   31.1  311.7 ^ clkbuf_leaf_29_u_fill.g_buffer[3].u_data_gate.gated_clk/Y (BUFx12_ASAP7_75t_SL)

The split gave the subtree's root buffer nine clones to drive over 56.2 fF
of wire, and the stage to the far clone takes 124.8 ps with its buffer. The
response gate's root buffer drives 57.9 fF, and its stage to
``clkbuf_1_1__f_u_response.data_clk`` takes 97.4 ps. Cloning moved each long
wire up one level without shortening it, and the placement estimate again
reads such a wire far faster than the router builds it. A long clock wire
needs a repeater, or the branch a level, and the tree has to be judged on
routed parasitics, since neither the placement estimate nor the global
routes read back from ``route.guide`` (deviation 24.7 ps) predicted this
spread.

The same comparison was made for every tree wire, as the arrival at a clock
buffer's input less its driver's output, on the clock-tree database
(placement estimate, M5 clock wires) and on the routed base, by the
buffer's distance from its driver on the routed base.

==============  =======  ==================  ==================  ===========
Distance        Buffers  Estimate, mean      Routed, mean        Routed, max
==============  =======  ==================  ==================  ===========
below 10 um     354      1.5 ps              1.8 ps              10.0 ps
10 to 20 um     153      3.2 ps              4.0 ps              20.0 ps
20 to 30 um     26       8.0 ps              11.0 ps             35.9 ps
30 to 40 um     27       6.2 ps              9.4 ps              20.6 ps
40 to 60 um     32       12.4 ps             26.6 ps             76.7 ps
over 60 um      21       19.4 ps             32.3 ps             79.5 ps
==============  =======  ==================  ==================  ===========

Up to 40 um the routed wire stays within about 1.5 times the estimate.
Beyond it the routed wire is about twice the estimate, and the worst cases,
the subtree buffers of ``u_fill.g_buffer[3]``'s data gate at 57 to 71 um,
take 71 to 80 ps against 24 to 30 ps. A tree whose wires stay within 40 um
is therefore much better predicted by the estimate, though single wires
below 40 um still reached 36 ps.

Not judged here: sign-off, which follows the repair rounds in run
``zsa_header-eco-4``.
