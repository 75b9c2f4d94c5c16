.. ----------------------------------------------------------------------------
.. zsa_channel-eco-1.rst : first ECO round on the routed channel
.. ----------------------------------------------------------------------------

zsa_channel ECO 1: repair on the routed database, stopped in routing
=====================================================================

``make -f flow/flow.mk channel-eco`` runs ``flow/common/eco.tcl`` on the
routed channel (``6_final.odb`` with its extracted parasitics for each corner)
in a variant of its own, so the base database stays as the flow built it. The
round splits the clock leaf nets whose far registers see a slow edge, runs
``repair_design`` and setup and hold repair, legalizes the new and resized
cells with every other cell locked, removes the wires of every changed net and
of the nets beside it, and routes them again.

Before routing, the round's own timing read the following, with the routed
nets' extracted parasitics and the changed nets estimated from their global
routes::

    eco before:   slow setup -20.93 ps  fast hold -0.16 ps  slew violations 15
                  clock pins over 50 ps at typical: 36, worst 79.3 ps
    eco repaired: slow setup   9.71 ps  fast hold  5.00 ps  slew violations 0
                  clock pins over 50 ps at typical: 0
    eco: 259 cells added, resized or moved, 1028 cells beside them
    eco: wires of 1998 nets removed, 1 of them for the routed stage's violations

Eight BUFx12 clock buffers took 36 clock pins off eight leaf nets, two buffers
mended slew on the ``scan_en`` net, and setup and hold repair added 222
buffers and resized 26 cells. Detailed routing then stopped in its first
iteration, after 15 minutes, on a pin that the round did not touch::

    [ERROR DRT-1231] Pin u_decompressor.u_stencil_high.q\[91\]$_DFF_P_/SE does not have access point

The pin is a scan enable on the ``scan_en`` tree. The same error stopped an
earlier attempt that removed only the changed nets' wires. No routed ECO
database exists from this pass, and the figures above are estimates from the
round's own timing, not sign-off's. Run record ``zsa_channel-eco-2`` found the
cause: the pin's own net was unchanged, and a kept wire ended on a gcell
boundary inside the pin.

=====================================  ==============  =====================
Figure                                 Routed (base)   ECO, before routing
=====================================  ==============  =====================
Setup WNS at SS                        -20.93 ps       +9.71 ps
Hold WNS at FF                         -0.16 ps        +5.00 ps
Slew violations                        15              0
Clock pins over 50 ps at TT            36              0
=====================================  ==============  =====================

Not run: detailed routing to the end, the final report, GDS and the ECO's
sign-off configuration (``signoff/zsa_channel_eco.toml``).
