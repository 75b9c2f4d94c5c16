.. ----------------------------------------------------------------------------
.. zsa_channel-route-4.rst : channel rebuilt on its own clock tree
.. ----------------------------------------------------------------------------

zsa_channel route 4: the own tree routed
=========================================

This trial is not adopted. Its tree script is not in the flow, which keeps
the tree builder's tree of the signed-off fix round (run
``zsa_channel-eco-5``), because routed it misses clock slew at TT, hold at FF
and TT and the 260 ps budget, and its repair rounds were not run.

The channel was rebuilt from synthesis with the tree of run
``zsa_channel-cts-2`` (``make channel-final``, detailed route on eight
threads). Synthesis and placement came out identical to the previous build
(same ``1_2_yosys.v`` and ``3_place.odb`` checksums), so the tree is the only
change. Global route had no overflow and setup of +2.4 ps after its repair
(-20.8 ps before, on the tree builder's tree). Detailed route ended with no
violation in 18 minutes (8.3 GB), against 49 minutes on twelve threads::

    [INFO DRT-0199]   Number of violations = 16131.
    [INFO DRT-0199]   Number of violations = 142.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing checks read the routed stage
(``signoff run signoff/zsa_channel.toml -D variant=base -j 4 --only
parasitics,slack,clocks,electrical --out build/so-chan/zsa_channel``), and the
clock check read sign-off's netlist and SS parasitics::

    insertion (late)   270.4 ps at u_cfg_regs.status_addr[29]$_SDFFE_PN0P_/CLK (limit 595)
    skew               104.5 ps, ... 9.8 ps credit from clkbuf_root/Y (limit 100)
    fail slew/func/TT: 105.22 ps (at most 60), u_packer.u_data.u_head.q[167]$_DFFE_PP_/CLK; 326 of 8455 pins over
    pass port_skew/func/SS/clk: 0.036957 ns (at most 0.0444), mean 0.2112; 0 of 1513 port registers over

Cause
-----

The latest sinks hang from wide leaves. The leaf of 63 ungated registers
behind ``clkbuf_level_1`` adds 29.2 ps of wire after its 41.1 ps cell, and
its far pins see 92 ps at SS. Placement estimates gave 17.6 ps and 64 ps,
so the routed leaves are about 1.6 times slower at the far end. The same
wide leaves leave 326 clock pins over sign-off's 60 ps at TT.

Leaves of 32 registers within 20 um were tried next (estimated clock slew
at most 31.6 ps at SS, insertion 269.7 ps at the clock-tree stage). That
tree needed 6,834 hold buffers at the clock-tree stage, against 4,258, and
global route then stopped on 45 overflows (GRT-0116), so the branch went
back to the routed tree.

Results
-------

Both columns are the routed stage before any repair round, sign-off's
figures on its own extraction, except the flow's own setup.

==================================  ==================  ==================
Figure                              tree builder        own tree
==================================  ==================  ==================
Insertion, latest sink (check)      364.4 ps (fix rnd)  270.4 ps
Skew with derates (check)           123.8 ps (fix rnd)  104.5 ps
Mean register midpoint (sign-off)   280.8 ps (fix rnd)  211.2 ps
Port skew, SS                       37.6 ps (fix rnd)   37.0 ps
Setup, flow's final report          -17.6 ps            -6.1 ps
Setup WNS, func, SS (sign-off)      -                   +2.0 ps registers,
                                                        -11.9 ps at
                                                        ``link_cmd_ready``
Hold WNS, func, FF / TT (sign-off)  -                   -29.3 / -13.7 ps
Clock slew at TT                    48.3 ps (fix rnd)   105.2 ps
Signal slew pins over 320 ps, SS    7                   41
Router violations                   5 (route 3)         0
==================================  ==================  ==================

Not checked
-----------

- The repair rounds (``channel-eco``, ``channel-eco-fix``) were not run on
  this route. The ECO round was started and stopped in its clock step, whose
  report read 860 clock pins over 50 ps at TT and had split 33 leaves when it was stopped. The
  handed-off layout, its full sign-off and ``make clock-tree`` on it are
  open.
- Sign-off ran only parasitics, slack, clocks and electrical. The insertion
  figure misses the channel's 260 ps by 10.4 ps and the check's skew limit by
  4.5 ps on this route.
