.. ----------------------------------------------------------------------------
.. zsa_header-route-4.rst : routed header on the 52% outline, repair open
.. ----------------------------------------------------------------------------

zsa_header route 4: routed base, ECO round stopped
==================================================

The database of run ``zsa_header-grt-5`` was routed in detail on six
threads. The router ended its eight iterations with 17 violations
(17,211 after iteration 0, 5,011 after 1, then 67, 28, 17). The flow's
final report reads setup -52.9 ps at SS (TNS -2.28 ns) and hold -8.2 ps at
FF, with 61 slew violations.

The ECO round (``flow/common/eco.tcl``) then stopped in legalization::

    eco repaired: slow     setup    -30.34 ps  hold      1.38 ps
    eco repaired: fast     setup     38.69 ps  hold    -91.80 ps
    eco repaired: clock pins over 50 ps at typical: 233, worst 273.2 ps
    eco repaired: slow     port skew  142.6 ps (window 44.4), 149 of 2132 port registers over
    [ERROR DPL-0036] Detailed placement failed.

on 205 of its hold buffers. Its clock-slew splits raised the clock pins over
50 ps from 9 to 233 and the port skew from 50 to 143 ps, and hold at FF fell
to -91.8 ps, so the round as written does not suit the new tree. Not run:
the fix and swap rounds, and so the handed-off database that
``signoff/zsa_header.toml`` judges by default does not exist yet.

Sign-off of the routed base
---------------------------

``signoff run signoff/zsa_header.toml -D variant=base -j 5`` (own output
folder), as far as it ran in this pass::

    fail setup/func/SS: -0.052881 ns, u_lookup.g_select[2].high[5] to u_writeback.mem_w_data[231]; 163 of 11581 endpoints miss, by 1.815 ns in all
    fail output_setup/func/SS: -0.034953 ns, u_response.rsp_data[123] to rsp_data[123]; 36 of 629 endpoints miss
    fail hold/func/FF: -0.008228 ns, u_fill.g_buffer[1].buffer_data[18] to u_fill.g_buffer[2].buffer_data[18]/SI; 98 of 11581 endpoints miss
    fail shorts: 2 shorts: net7809 to u_lookup.g_set[110].u_set_gate.gated_clk, _04040_ to net7740
    fail slew/func/SS: 60 pins over; worst u_array/place6352/A 0.3848 ns

``scripts/clock_tree.tcl`` (``ZSA_TOP=zsa_header``) on sign-off's netlist
and SS extraction of this base::

    insertion (late)                355.9 ps at u_lookup.g_set[64].state[2]$_DFF_P_/CLK (limit 595)
    earliest arrival (early)        207.9 ps at u_fill.g_buffer[2].buffer_data[112]$_DFF_P_/CLK
    skew                            133.4 ps (limit 100)

=================================  ======================  ======================
Figure                             Base, run route-3       Base, this run
=================================  ======================  ======================
outline (um)                       177.12 x 101.52         171.936 x 95.04
utilization                        43.9%                   52.2%
insertion (clock_tree.tcl)         505.6 ps                355.9 ps
setup WNS at SS (sign-off)         -36.7 ps                -52.9 ps
hold WNS at FF (sign-off)          -1.2 ps                 -8.2 ps
router violations                  0                       17
LVS shorts                         0                       2
=================================  ======================  ======================

The insertion delay is 150 ps lower than before but over the revised
budget of 260 ps, and the spread is wider: the set gates' registers arrive
last and a fill buffer's registers, two subtree levels below their gate,
first. DRC, IR and the rest of the checks had not ended when this record
was written.
