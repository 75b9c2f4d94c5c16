.. ----------------------------------------------------------------------------
.. chert_zsa-grt-7.rst : top global route with balanced arms and repeaters
.. ----------------------------------------------------------------------------

chert_zsa global route 7: balanced arms, long-wire repeaters
==============================================================

Run ``chert_zsa-grt-6`` ended its repair at -135.4 ps on channel 3's link
data stage and could not finish its incremental route. This run looked at
the global-route parasitics before any repair, then took two placements of
the new outline through global route with its repair. Every trial ran with
four threads in a work folder of its own, with the channel's fix round and
the 52% header's swap round as abstracts.

Probe: the routes before repair
-------------------------------

Trial T3's clock-tree database of run ``chert_zsa-grt-6`` was routed again
with the repair switched off (``SKIP_INCREMENTAL_REPAIR = 1``). It ended with
no overflow after 47 minutes, and its paths were read with the global-route
parasitics. The worst setup paths start at -893.2 ps on the register bus
(``u_cfg_master`` to ``u_channel2/cfg_addr[3]``). Each bus bit is one
unbuffered net of six pins over 420 um, since placement's repair buffers only
for slew and capacitance on its estimate, and global route put 155 um of
``cfg_addr[3]`` on M2 and 242 um on M3. The uplink data of channel 3 is alike::

    u_channel3/up_data_data[187] (zsa_channel)      455.9   843.6 ^
    g_link[3]...entry1_data[188]/D (SDFHx1)         630.4  1474.0 ^   slew 1153 ps

The clock arms had taken detours. Each channel had a chain of its own from
the trunk's end, so two parallel arms ran east along the trunk's row, and
global route sent them up to M7::

    net                    HPWL (um)  guides (um)
    clock_channel0_net_0       100.9        109.4
    clock_channel2_net_0       100.2        284.4
    clock_channel3_net_0       100.6        322.6

Trials
------

=====  ==================================================================
Trial  Change
=====  ==================================================================
T6     the arms of run ``chert_zsa-cts-4`` on T3's placement
T7     as T6, and repeaters on every wire over 150 um after placement's
       repair, resistance-aware layer assignment in global route, and one
       buffer for each arm of the H along the trunk's row
=====  ==================================================================

T7 ran from synthesis. Placement's added repair found 588 long wires and
put 811 buffers in 600 nets. The clock-tree stage then read the channels'
registers at 553 to 554 ps, the header's at 548 ps and the top's at
529 / 556 / 589 ps, with setup at +12.2 ps after it.

=====================================  ===============  ===============
Figure                                 T6               T7
=====================================  ===============  ===============
Overflow after 10 / 20 / 30 / 40       755/154/5/-      1429/599/63/20
Final overflow                         0                0
Global route time                      43 min           71 min
Wire length                            912,468 um       908,631 um
Slew violations at repair              465              188
Setup at the start of repair           -652.9 ps        -39.7 ps
Setup after repair                     -194.4 ps        +11.6 ps
Hold endpoints at repair               1,089            101
Hold after repair                      -23.4 ps         +0.015 ps
Hold buffers at global route           over 2,800       103
Incremental pass after repair          did not end      5 s
=====================================  ===============  ===============

T6's repair worked down from -652.9 ps on the register bus
(``u_channel2/cfg_wdata[15]``) to -194.4 ps on 17 endpoints, at channel 3's
link data stage (``g_link[3].u_link_pipe.u_data_stage.entry1_data[192]``),
60 ps worse than run ``chert_zsa-grt-6`` although the top's registers now
capture 54 ps later. Its hold repair, now led by the header's ``req_data``
inputs, stopped at -23.4 ps with a displacement of 27.4 um and 3% more wire
length, against 154.8 um and 21% in run ``chert_zsa-grt-6``, since the
clock groups no longer sit 60 ps apart.

T7 needed little repair. Global route left 16 setup endpoints, the worst at
-39.7 ps (``scan_en`` to ``u_channel3``), and 29 threshold swaps and one
buffer took them to +11.6 ps. The 101 hold endpoints, nearly all SI pins of
neighbouring registers, took 103 buffers. Its incremental pass after the
design repair took 42 minutes on one thread, and the one after the timing
repair 5 seconds. T6's incremental pass after its hold repair ran for
over 30 minutes and was stopped.

Adopted
-------

T7's changes are the flow's now: repeaters on wires over 150 um in
``flow/chert_zsa/place_detail.tcl``, ``ENABLE_RESISTANCE_AWARE`` in
``config.mk`` and one buffer for each arm of the H in ``cts_post.tcl``. They
took global route from 43 to 71 minutes and slowed its convergence (63
against 5 overflows after 30 iterations), and which of the three did so was
not separated. T7's database went on to detailed routing (run
``chert_zsa-route-4``).

Not run
-------

T7's global-route timing before any repair was not read on its own. The
"start of repair" figure is after the design repair's 254 buffers. The
clock arms' routed lengths on T7 were not measured.
