.. ----------------------------------------------------------------------------
.. zsa_channel-eco-3.rst : ECO round for port skew, margins and the SRAM short
.. ----------------------------------------------------------------------------

zsa_channel ECO 3: port skew met, but the round broke the south pin edge
=========================================================================

The second ECO round (run record ``zsa_channel-eco-2``) routed to the end,
and its sign-off failed on four checks::

    FAIL  slack   setup/func/SS: -0.004544 ns, link_st_valid to u_compressor.u_input.u_head.q[235]/D, 14 of 17362 endpoints miss, by 0.02624 ns in all
                  output_setup/func/SS: -0.008365 ns, u_cmd_queue.link_cmd_ready to link_cmd_ready
                  hold/func/FF and hold/shift/FF: -0.000458 ns, u_link_if.u_data.q[240]/QN to u_staging.g_sram[3] wd_in[46]
    FAIL  clocks  port_skew/func/SS/clk: 0.062313 ns (at most 0.0444), u_cmd_queue.accepted_op at 0.3429, mean 0.2805; 5 of 1513 port registers over
    FAIL  routing rules/Short/M4 2, rules/Lef58EolKeepOut/M4 3: net13637 and net7077 at 17.991 98.604 um
    FAIL  lvs     shorts: 1 shorts: net13637 to net7077

This round starts again from the routed database. Its script,
``flow/common/eco.tcl``, now prints the port skew at every corner as
sign-off defines it: each port register's clock arrival, midway between
early and late, less the mean over all 8,455 register clock pins.

Port skew
---------

Two leaves of the register tree end late. ``clknet_leaf_14_clk_regs`` feeds
the decompressor's credit and row-valid registers 41 to 48 ps after the mean
at SS. ``u_cmd_queue.accepted_op`` hangs 36 um from the driver of
``clknet_leaf_11_clk_regs``, at 47.6 ps and with 77 ps of clock slew at TT.
The routed stage was already 3.8 ps over the 44.4 ps window. The previous
round then split the slow-slew pins of that leaf, ``accepted_op`` among them,
behind a new buffer, and that extra stage put it at 62.3 ps::

    eco before: slow     port skew   48.2 ps (window 44.4), 4 of 1512 port registers over, worst u_decompressor.credits[0]$_SDFFE_PN1P_/CLK
    eco before: typical  port skew   41.1 ps (window 44.4), 0 of 1512 port registers over, worst u_cmd_queue.accepted_op$_DFF_P_/CLK

Port registers are now kept out of the slew split. Each one that lies
outside a window 5 ps narrower than sign-off's is moved to the nearest net
of its own tree whose loads arrive well inside the window. A trunk net, or
one more than 10 um away, feeds a new x12 buffer at the moved registers'
centroid. Eleven registers moved::

    eco: 1 port registers on clknet_2_3_0_clk_regs moved to eco_port_buffer_0 at 12.0 124.9 um
    eco: 10 port registers on clknet_2_1_0_clk_regs moved to eco_port_buffer_1 at 87.0 121.1 um
    eco clock tree: slow     port skew   40.3 ps (window 44.4), 0 of 1512 port registers over, worst u_cfg_regs.request_wdata[8]$_DFFE_PP_/CLK

Hung straight on the trunk net, the credit registers moved 84 ps earlier,
and the scan path into their neighbours on the old leaf missed hold by
34 ps, so the new buffer is needed. The worst port register after the move,
``u_cfg_regs.request_wdata[8]``, rose from 33.6 to 40.3 ps in the estimate.
The trunk net above its leaf gained a load and is estimated from its global
route in place of its extracted parasitics, so the routed figure may differ.

Setup and hold margins
----------------------

Routing took 14 ps of setup and 5.5 ps of hold from the previous round's
estimate. This round first repairs setup by threshold swaps and sizing alone
to a 25 ps margin. A swap in place keeps the cell's outline and pin shapes,
so its wires are kept. Buffering then keeps the flow's 10 ps margin, since
the round that buffered to 30 ps changed 606 cells and stopped in
incremental global route (GRT-0116). A hold margin of 9 ps found 1,976
endpoints against 188 at the flow's 5 ps, so hold gets 6 ps::

    [INFO RSZ-0051] Resized 408 instances: 53 up, 0 up match, 0 down, 355 VT
    [INFO RSZ-0051] Resized 16 instances: 1 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0046] Found 466 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 461 hold buffers.
    eco repaired: slow     setup      9.63 ps  hold     14.02 ps
    eco repaired: fast     setup    132.88 ps  hold      6.01 ps

Short at the SRAM pin edge
--------------------------

Every SRAM has its M4 pins on one edge, 24 nm wide and 0.288 um apart. An M5
track runs right over that pin column, at x = 18.012 um on the west SRAMs
(pins 17.992 to 18.016 um) and at 77.772 um on the east ones. The fakeram
obstruction stops at M4, so the track looks free. ``addr_in[3]`` is shared by
``u_staging.g_sram[0]`` and ``g_sram[1]``, and its shortest path runs up that
track. In the routed stage (``net4452``) it ran on M5 from y = 72.35 to
106.67 um and dropped to M4 at x = 18.012 um, onto the pin of ``wd_in[49]``
(``net9519``). In the previous round the same net, behind a new hold buffer,
dropped at y = 98.604 um onto ``wd_in[21]``. The router could not move the
via in eight passes either time.

The round places an M5 routing obstruction over each SRAM's pin column,
36 nm either side, for its own routing, and removes it before the database
is written. Pins keep their planar M4 access from the logic side. Nets with
M5 wires or vias under the obstruction are routed afresh. Only ``net4452``
had any, and it was already rerouted for the routed stage's markers::

    eco: M5 keep-out over the pin column of u_staging.g_sram\[1\].u_sram.u_macro at 17.956 73.452 18.052 115.164 um
    eco: 1866 cells added, resized or moved
    eco: wires of 101 nets removed, 99 of them for ends on a gcell boundary, 2 for the routed stage's violations and 0 under the M5 keep-outs

Routing
-------

The incremental global route passed. Detailed routing had far more work
than in the previous round, with 1,866 cells placed again against 259::

    [INFO DRT-0199]   Number of violations = 14193.   (iteration 0; previous round 3190)
    [INFO DRT-0199]   Number of violations = 3033.    (1; 1111)
    [INFO DRT-0199]   Number of violations = 2502.    (2; 1029)

The later passes left 1,091, 984, 956, 929, 846 and 826 markers. The round
took about four hours on four threads.

Results
-------

The round's own estimate, its final report and its sign-off run
(``signoff run signoff/zsa_channel_eco.toml``, not recorded in
``runs/signoff.csv``) are listed against the previous round's sign-off.

==========================  ==============  ==============  =============  ==============
Figure                      ECO 2 sign-off  ECO 3 estimate  ECO 3 report   ECO 3 sign-off
==========================  ==============  ==============  =============  ==============
Setup WNS, func, SS         -4.54 ps        +9.63 ps        -8.17 ps       -8.44 ps
Setup TNS, func, SS         -26.2 ps        0               -37.7 ps       -40.1 ps
Hold WNS, FF                -0.46 ps        +6.01 ps        -              -7.54 ps
Port skew, SS               62.3 ps         40.3 ps         -              36.4 ps
Port skew, TT / FF          48.1 / 41.1 ps  34.1 / 32.0 ps  -              31.3 / 29.7 ps
Clock slew, TT              48 ps           -               -              48.4 ps
Router markers              5               -               826            821
LVS shorts                  1               -               -              68
DRC beyond stock markers    0               -               -              0
IR drop                     0.24%           -               -              0.25%
==========================  ==============  ==============  =============  ==============

Port skew now passes at every corner, clock slew and electrical checks pass,
and the SRAM pin-edge short is gone. The router's 821 markers and the 68 LVS
shorts lie along the channel's south pin edge (x = 74 to 88 um, y = 0 to 5
um), where the uplink and configuration pins leave, and one of them joins VDD
to VSS through two signal nets. Setup is 3.9 ps and hold 7.1 ps worse than in
the previous round's sign-off: the 461 hold buffers and the 1,866 cells that
went through legalization, against 259 in the previous round, crowded that
edge, and the router's last five passes moved little.

Outcome
-------

The round is not adopted. The flow's ECO script stays at the version that
made run ``zsa_channel-eco-2``, which remains the channel's best routed
database, and this round's script is kept in the history (commit
``3fb6e12``). Its port-register move and the M5 keep-out over the SRAM pin
columns worked and are the parts to carry into the next round, with a hold
repair that adds fewer buffers at the south pin edge and a legalization that
moves only new and resized cells.

Not checked
-----------

Why 1,866 cells went through legalization, against about 900 new and
resized cells, was not traced. The hold repair inserted 461 buffers against
213 in the previous round: the extra 1 ps of margin, the moved port
registers and the trunk net's estimated parasitics all add endpoints, and
their shares were not measured.
