.. ----------------------------------------------------------------------------
.. zsa_channel-eco-4.rst : ECO round with a local repair at the pin edges
.. ----------------------------------------------------------------------------

zsa_channel ECO 4: hold buffers placed without moving the pin edge
===================================================================

The third ECO round (run record ``zsa_channel-eco-3``) met port skew and
removed the SRAM pin-edge short, but detailed routing left 821 markers and
68 LVS shorts along the channel's south pin edge, with setup at -8.44 ps and
hold at -7.54 ps at sign-off. This round keeps its port-register move and its
M5 keep-out over the SRAM pin columns, and changes how the repair is placed.

Cause
-----

The third round's database was compared with the routed stage cell by cell.
Besides its 474 new and 403 resized cells, 1,342 cells that the round had
not changed stood in new places: 685 of them within 10 um of the south edge
and 374 within 7 um of the north edge. In the marker area (x = 74 to 88 um,
y = 0 to 5 um) 272 cells had moved: 162 hold buffers of the routed stage, 80
input buffers and 17 output buffers, with 13 of the round's new hold
buffers among them.

The moves came from hold repair. The resizer legalizes each new buffer with
the detailed placer, and that run shifted the cells around it::

    [INFO RSZ-0046] Found 466 endpoints with hold violations.
    Total cells:                   43842
    Diamond Move Success:          43842 (100.00%)
    [INFO RSZ-0032] Inserted 461 hold buffers.

The round's own lock around legalization held only the cells that were still
in their routed places, so the 1,342 shifted cells counted as changed (1,866
in all), and their nets were routed again. 772 of the 826 markers lie at x =
70 to 92 um, y below 8 um, on M2 (326), M4 (241) and M3 (142), most of them
between the ``dn_data_data`` port nets (262 marker ends), ``cfg_rdata`` (59)
and the supply rails.

The hold miss at sign-off had a second cause. After the port-register move,
the SRAM clock pin of ``u_staging.g_sram[1]`` was the only slow pin left on
``clknet_leaf_11_clk_regs``, and the clock-slew split put it alone behind
``eco_clock_buffer_7``. That buffer added 25 ps to the SRAM's clock (0.2017 to
0.2267 ns at FF), which the estimate did not carry, and its inputs missed hold
by 7.5 ps::

    hold/func/FF: -0.0075 ns, u_link_if.u_data.q[110] to u_staging.g_sram[1] wd_in[44]

Fix
---

``flow/common/eco.tcl`` makes four changes:

- Every placed cell is locked through hold repair, so the resizer's
  legalizer moves only the new buffers. Any unchanged cell that moved all
  the same is put back at its routed place and orientation before the final
  legalization, and the round stops before routing if an unchanged cell has
  moved.
- A new hold buffer within 5.4 um of the north or south edge is moved to the
  centroid of its loads, at least 5.4 um inside, before legalization.
- An SRAM clock pin stays on its leaf while its slew is within the
  specification's 60 ps less 2 ps. ``g_sram[1]`` measured 56.6 ps at TT.
- Setup is repaired to 15 ps with buffering (the flow's 10 ps before), and
  hold to 6 ps. The estimate of run ``zsa_channel-eco-2`` came out 14.3 ps
  high for setup and 5.5 ps high for hold at sign-off.

The round's log::

    eco: u_staging.g_sram[1].u_sram.u_macro/clk kept on its leaf at 56.6 ps
    [INFO RSZ-0051] Resized 408 instances: 53 up, 0 up match, 0 down, 355 VT
    [INFO RSZ-0046] Found 438 endpoints with hold violations.
    Total cells:                     244
    [INFO RSZ-0032] Inserted 436 hold buffers.
    eco: 0 unchanged cells returned to their routed places, 27 hold buffers moved off the pin edges
    eco: placement: 497 cells new or resized, 0 unchanged cells moved
    eco: 2200 nets without wires go to the router
    eco: wires of 108 nets removed, 106 of them for ends on a gcell boundary, 2 for the routed stage's violations and 0 under the M5 keep-outs

A first attempt that only put shifted cells back after hold repair returned
1,303 of them, but its first routing pass was as slow as the third round's
(6,855 violations at 60%, against 8,311), because the resizer had already
removed their nets' wires. It was stopped there.

Every net that the resizer touches loses its wires, threshold swaps
included, so the 355 swaps of the sizing pass are routed again too. That is
most of the 2,200 nets.

Routing
-------

The incremental global route passed, and detailed routing ended clean on
four threads in 1 h 43 min (18.5 GB), against about 2 h 40 min for the
third round::

    [INFO DRT-0199]   Number of violations = 7394.   (iteration 0; round 2 3190, round 3 14193)
    [INFO DRT-0199]   Number of violations = 1458.   (1; 1111, 3033)
    [INFO DRT-0199]   Number of violations = 1291.   (2; 1029, 2502)
    [INFO DRT-0199]   Number of violations = 87.     (3; 50, 1091)
    [INFO DRT-0199]   Number of violations = 0.      (8; 5, 826)

Sign-off
--------

``signoff run signoff/zsa_channel_eco.toml --out build/signoff-eco4 -j 4``
(not recorded in ``runs/signoff.csv``) read the routed round::

    SIGNOFF FAIL zsa_channel_eco (not signed off): 24 passed; failed: routing, lvs, clocks, record; open: slack
    fail setup/func/SS: -0.046905 ns (at least 0), cfg_valid to u_cfg_regs.request_wdata[3]$_DFFE_PP_/D; 35 of 17362 endpoints miss, by 0.9791 ns in all
    fail hold/func/FF: -0.005879 ns (at least 0), u_link_if.u_data.q[92]$_DFF_P_/QN to u_staging.g_sram[1].u_sram.u_macro/wd_in[26]; 6 of 17362 endpoints miss, by 0.01553 ns in all
    pass port_skew/func/SS/clk 0.038094 ns (at most 0.0444), u_cfg_regs.request_wdata[8]$_DFFE_PP_/CLK at 0.3189, mean 0.2808; 0 of 1513 port registers over
    pass routing rules: 0 violations; lvs shorts: 0 shorts; drc: 3 of 3 items passed

Routing, LVS and clocks fail only on their pending rows, which no longer
have a failure under them. The record check fails because setup is worse
than the recorded -8.4 ps.

Results
-------

The round's estimate and its sign-off are listed against the previous
rounds' sign-off. Cells and nets are sign-off's frozen-layout counts.

==========================  ==============  ==============  ==============  ==============
Figure                      ECO 2 sign-off  ECO 3 sign-off  ECO 4 estimate  ECO 4 sign-off
==========================  ==============  ==============  ==============  ==============
Setup WNS, func, SS         -4.54 ps        -8.44 ps        +10.20 ps       -46.9 ps
Setup TNS, func, SS         -26.2 ps        -40.1 ps        0               -979 ps
Output setup, func, SS      -8.37 ps        +23.0 ps        -               +21.7 ps
Hold WNS, FF                -0.46 ps        -7.54 ps        +6.01 ps        -5.88 ps
Port skew, SS               62.3 ps         36.4 ps         40.3 ps         38.1 ps
Port skew, TT / FF          48.1 / 41.1 ps  31.3 / 29.7 ps  34.1 / 32.0 ps  32.9 / 31.2 ps
Clock slew, TT              48.4 ps         48.4 ps         56.6 ps         48.3 ps
Cells added / resized       234 / 25        474 / 403       -               452 / 397
Cells moved                 6               1,355           0               28
Nets rerouted               1,409           5,411           2,200           2,933
Router markers              5               821             -               0
LVS shorts                  1               68              -               0
IR drop                     0.24%           0.25%           -               0.25%
==========================  ==============  ==============  ==============  ==============

The pin edge now routes clean, and port skew, output setup and clock slew
pass. Setup is 42 ps worse than its estimate. The five reported paths all
run from ``cfg_valid`` through ``place6402`` (BUFx16f upsized to BUFx24,
net ``net6401`` with 83 loads). The NOR2 on that net's far branch takes
104 ps, with 191 ps of input slew in the flow's report, where the third
round's worst path had 23 ps at the same stage. Both rounds upsized the
driver and routed the net afresh, and this route came out slower. Hold misses by 5.9 ps at the inputs of ``g_sram[1]``, whose clock
stays on ``clknet_leaf_11_clk_regs`` (0.2241 ns at FF).

Outcome
-------

Not adopted while setup is worse than the second round's. The lock through
hold repair, the return of shifted cells and the hold buffers off the pin
edges are the parts to keep: they took the pin edge from 821 markers to none
and the rerouted nets from 5,411 to 2,933. The setup margin must allow for a
resized driver of a wide net, whose route the estimate does not know.

Not checked
-----------

- The 28 cells that sign-off counts as moved were not listed. The round's
  own check found no unchanged cell in a new place, so they are probably
  resized cells that the legalizer shifted.
- The failing setup endpoints beyond the five reported paths were not
  listed, so it is not known whether all 35 lie behind ``net6401``.
- Why ``g_sram[1]``'s inputs lost 12 ps of hold against the estimate was
  not traced.
- The buffering pass stopped at 10.2 ps of setup in the estimate
  (``RSZ-0062``), short of its 15 ps margin, on
  ``u_compressor.u_input.u_head``.
- The threshold swaps lose their wires like any other resized cell. The
  comment in ``eco.tcl`` that a swap keeps its wires is wrong.
