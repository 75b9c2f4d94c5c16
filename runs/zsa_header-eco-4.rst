.. ----------------------------------------------------------------------------
.. zsa_header-eco-4.rst : repair rounds on the split tree, sign-off
.. ----------------------------------------------------------------------------

zsa_header ECO 4: repair rounds on the split tree
=================================================

This trial is not adopted. The routed base of run ``zsa_header-route-5`` went
through the ECO, fix and swap rounds (``make header-eco-swap`` with
``FLOW_CORES=5`` and ``FLOW_ROUTE_CORES_zsa_header=5``), and sign-off of the
swap round fails worse than run ``zsa_header-eco-3`` on timing and clocks,
while its routing, DRC and LVS are clean. The tree steps of run
``zsa_header-cts-2`` were then taken out of the flow, and its scan port
buffers kept.

Rounds
------

The ECO round moved 160 port registers to other tree nets, 134 of them onto
26 new buffers. Of those, 73 hang on the subtree's root net
``clknet_0_u_fill.g_buffer[3].u_data_gate.gated_clk``, which the routed base
reads at 124.8 ps to its far clone, and 44 on three leaves of the same
subtree. Its own estimate then looked good::

    eco repaired: slow     setup      6.55 ps  hold     13.57 ps
    eco repaired: fast     setup     96.30 ps  hold      6.01 ps
    eco repaired: slow     port skew   55.4 ps (window 44.4), 7 of 2132 port registers over

with 384 hold buffers and a detailed route that ended with no violation. On
sign-off's extraction of that round the fix round read::

    eco before: slow     setup    -31.80 ps  hold    -28.25 ps
    eco before: fast     setup     89.55 ps  hold    -59.58 ps
    eco before: slow     port skew  111.0 ps (window 44.4), 187 of 2132 port registers over

The round estimates the edited nets from their global routes, and the new
buffers' wires from the root net came out far slower once routed, as the
subtree's own wires had in run ``zsa_header-route-5``. The fix round and the swap
round (3 cells to SLVT) did not recover it.

Sign-off
--------

``signoff run signoff/zsa_header.toml -j 5 --out build/signoff/zsa_header-eco4``
on the swap round::

    fail setup/func/SS: -0.054928 ns, rsp_ready to u_response.rsp_data[249]$_DFFE_PP_/D; 64 of 11581 endpoints miss, by 1.189 ns in all
    fail output_setup/func/SS: -0.078035 ns, u_response.rsp_data[51]$_DFFE_PP_/QN to rsp_data[51]; 3 of 629 endpoints miss
    fail hold/func/FF: -0.083357 ns, u_fill.g_buffer[3].buffer_data[193]$_DFF_P_/QN to u_fill.g_buffer[1].buffer_data[193]$_DFF_P_/SI; 126 of 11581 endpoints miss, by 2.948 ns in all
    fail port_skew/func/SS/clk: 0.079596 ns (at most 0.0444), u_fill.g_buffer[3].buffer_data[242]$_DFF_P_/CLK at 0.3141, mean 0.2345; 159 of 2133 port registers over
    fail slew/func/TT: 82.654 ps (at most 60), u_fill.g_buffer[3].buffer_data[242]$_DFF_P_/CLK; 17 of 5337 pins over
    fail slew/func/SS: 1 pins over; worst eco_fix_split_514535/A 0.4812 ns (at most 0.32)
    SIGNOFF FAIL zsa_header (not signed off): 20 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, record

Routing, DRC and LVS fail only because their pending rows of run
``zsa_header-eco-3`` find nothing under them. The port-buffer item passes,
since every scan input now has its buffer. ``scripts/clock_tree.tcl`` with
``ZSA_TOP=zsa_header`` on sign-off's netlist and SS extraction::

    insertion (late)                336.9 ps at u_fill.g_buffer[3].buffer_data[242]$_DFF_P_/CLK (limit 595)
    skew                            143.9 ps, ... 10.4 ps credit from clkbuf_0_clk/Y (limit 100)
    nominal spread                  119.6 ps, 5343 sinks (limit 50)

=================================  ====================  ====================
Figure (sign-off unless noted)     Run ``eco-3``         This run
=================================  ====================  ====================
setup WNS at SS, func              -44.2 ps (181)        -54.9 ps (64)
setup TNS at SS, func              -3.70 ns              -1.19 ns
output setup at SS                 -20.2 ps (26)         -78.0 ps (3)
setup at TT / FF                   +45.1 / +88.6 ps      -1.6 (output) / +42.3 ps
hold WNS at SS / TT / FF           +20.0 / -0.4 /        -61.9 / -75.4 /
                                   -20.5 ps (85)         -83.4 ps (126)
port skew at SS                    61.3 ps (192 over)    79.6 ps (159 over)
clock slew at TT                   55.4 ps               82.7 ps (17 pins)
router markers, shorts             13, 7                 0, 0
DRC beyond stock, LVS shorts       2, 5                  0, 0
IR drop                            0.81%                 0.76%
insertion / skew (clock_tree.tcl)  359.7 / 122.5 ps      336.9 / 143.9 ps
cell area                          4,692 um2             4,677 um2
=================================  ====================  ====================

Flow after this run
-------------------

With the tree steps taken out and the scan port buffers kept, the clock-tree
stage (``make header-cts``) was run once more on the same placement. It
buffered all four scan inputs and ended at -22.44 ps setup and +5.00 ps hold
with 3,292 hold buffers, against -22.4 ps and 3,295 in run
``zsa_header-grt-5``. The later stages of that flow were not run again, so
the adopted figures remain those of run ``zsa_header-eco-3``.

Conclusion
----------

The split shortened the leaves' wires and brought the north-west corner's
lane registers from +44 to +16 ps, and the corner routed clean, but it moved
each long wire to the gated subtree's root net, where the router makes it
slower than any estimate of the flow shows, and the ECO round then hung its
moved registers on the same net. Port skew, hold and the clock slew all come
from ``u_fill.g_buffer[3]``'s subtree. The next attempt needs repeaters on
every tree wire over about 40 um, judged on the routed base before the
repair rounds, and an ECO port step that does not hang registers on a net
that is late at its far end. Not run: the channel's rounds, the top, the
project checks other than the clock check, and ``make check-floorplan`` on
this placement. The DRC deck ran on its sample of windows, and its 20,093
markers in the rules that stock blocks also break were not judged.
