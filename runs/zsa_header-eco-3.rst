.. ----------------------------------------------------------------------------
.. zsa_header-eco-3.rst : repair rounds on the 52% outline
.. ----------------------------------------------------------------------------

zsa_header ECO 3: repair rounds on the 52% outline
==================================================

The routed base of run ``zsa_header-route-4`` went through the ECO, fix and
swap rounds (``make header-eco-swap`` with ``FLOW_CORES=6`` and
``FLOW_ROUTE_CORES_zsa_header=6``) after the ECO round had stopped in
legalization. All three rounds now run to their GDS, and sign-off of the swap
round fails.

Cause
-----

The base misses hold at FF by 8.2 ps on 98 endpoints. They are scan and
response paths whose capture leaf is slow, for example
``clkbuf_leaf_29_u_fill.g_buffer[2].u_data_gate.gated_clk`` at 65.8 ps
against 32.2 ps for the launching leaf. The ECO round first hangs late port
registers on another net of their tree. It took 149 tracker registers
(``u_tracker.lane_line``, ``lane_entry`` and ``lane_store``) from 12 leaves
onto one new BUFx12 on ``clknet_4_7__leaf_clk``::

    eco: 149 port registers on clknet_4_7__leaf_clk moved to eco_port_buffer_2 at 8.6 87.6 um
    eco clock tree: fast     setup     25.02 ps  hold   -122.41 ps
    eco clock tree: clock pins over 50 ps at typical: 233, worst 273.2 ps
    eco clock tree: fast     port skew  146.7 ps (window 44.4), 149 of 2132 port registers over

Their clock then came about 140 ps late, and hold repair found 563 endpoints,
mostly tracker D pins. Its table reached 1,247 inserted buffers. These were
put beside the tracker registers in the north-west corner, where the base's
rows are 89% to 98% full (10 um bins at x below 20 um, y above 80 um). With
every unchanged cell locked, 205 hold buffers and ``rebuffer14286`` found no
site (DPL-0036).

The move was expected to bring the registers in, because the round judges a
candidate net by the mean arrival of all its loads. That trunk runs 75 um
from its driver at (78.1, 74.4) um to the corner. Its loads arrive 4 ps after
the mean register arrival at FF on average, but 22 ps after it at the far
end, where the tracker leaves hang.

Fix
---

Two settings of ``flow/common/eco.tcl``, passed only through
``FLOW_ECO_ARGS_zsa_header``, change the port-register step. Their defaults
keep the channel's round as it was.

=========================  =========  ========================================
Setting                    Default    Header
=========================  =========  ========================================
``ZSA_ECO_PORT_GROUPS``    candidate  ``leaf``: one new buffer for the moved
                                      registers of each old leaf
``ZSA_ECO_PORT_OFFSET``    mean       ``nearest``: a candidate is judged at
                                      its load or driver nearest the
                                      register, and a register with no
                                      candidate inside the target stays on
                                      its leaf
=========================  =========  ========================================

With both, 82 port registers moved (66 of them onto 11 new buffers) and 158
stayed. The ECO round legalized with 414 hold buffers and no unchanged cell
moved::

    eco repaired: slow     setup     -7.46 ps  hold     19.92 ps
    eco repaired: fast     setup    100.17 ps  hold      6.00 ps
    eco: placement: 504 cells new or resized, 0 unchanged cells moved

Its detailed route ended with 138 markers, 136 of them in the north-west
corner. The fix round put 140 delay buffers on hold endpoints and left 13
markers. The swap round changed 23 cells to SLVT.

Result
------

``signoff run signoff/zsa_header.toml -j 6 --out build/signoff-run/zsa_header``
on the swap round::

    fail setup/func/SS: -0.044162 ns, rsp_ready to u_response.rsp_data[148]/D; 181 of 11581 endpoints miss, by 3.702 ns in all
    fail hold/func/FF: -0.02047 ns, u_writeback.mem_w_data[247]/QN to u_response.rsp_data[166]/SI; 85 of 11581 endpoints miss, by 0.4226 ns in all
    fail port_skew/func/SS/clk: 0.061298 ns (at most 0.0444), u_response.rsp_data[172]/CLK; 192 of 2133 port registers over
    fail shorts: 5 shorts: VDD to net7992, _00440_ to _06353_ to net7414, _00463_ to net9910, _16027_ to _16028_ to net422, _16036_ to u_tracker.lane_line[69]
    SIGNOFF FAIL zsa_header (not signed off): 20 passed; failed: routing, drc, lvs, clocks, record; open: slack, electrical

The leaf grouping and the nearest-place judgement removed the overloaded
buffer, but the unbuffered moves overloaded leaves in turn. The nearest-place
judgement does not count the loads that a move adds. Seventeen response
registers went onto ``clknet_leaf_27_u_response.data_clk``, which then drove
23 loads with a stage of 92 ps at FF. The capture clock of
``u_response.rsp_data[166]`` is 84 ps later than its launch, so that
endpoint misses hold by 20.5 ps with three delay buffers in its path, and
``u_response.rsp_data[172]`` is the worst port register. The tracker
registers stayed 47 to 51 ps late, since no earlier net of their tree lies
within 40 um of them. The 13 routing markers and six of the seven shorts lie
at x 11 to 13 um, y 87 to 89 um, among the hold buffers of the full corner.

The table compares the rounds with the base. ECO-round figures are the
flow's estimates, and sign-off figures are sign-off's own.

=================================  ==================  ==================  ==================
Figure                             Base (route-4)      ECO round, before   Swap round
=================================  ==================  ==================  ==================
ECO round outcome                  -                   DPL-0036            legalized
hold buffers of the ECO round      -                   1,247 (table)       414
clock pins over 50 ps at TT        9 (estimate)        233                 4 (estimate)
setup WNS at SS, func              -52.9 ps (163)      -181.8 ps           -44.2 ps (181)
setup TNS at SS, func              -1.815 ns           -                   -3.702 ns
setup WNS at TT / FF               -                   -                   +45.1 / +88.6 ps
hold WNS at SS / TT / FF           +12.1 / +2.5 /      -55.2 / -94.6 /     +20.0 / -0.4 /
                                   -8.2 ps             -122.4 ps           -20.5 ps (85)
shift mode, setup SS / hold FF     -                   -                   +2,306 / -20.5 ps
port skew at SS / FF               -50.3 / 51.3 ps     142.6 / 146.7 ps    61.3 / 56.8 ps
                                   (estimate)                              (192 / 201 over)
clock slew at TT                   57.4 ps (estimate)  273.2 ps            55.4 ps
router markers, LVS shorts         17, 2               -                   13, 5
DRC markers judged                 not ended           -                   2 (M4.S.2)
IR drop VDD / VSS                  not ended           -                   0.81 / 0.77%
insertion / skew at SS             355.9 / 133.4 ps    -                   359.7 / 122.5 ps
=================================  ==================  ==================  ==================

The ECO-round column is the failed round's report after its clock-tree step,
before repair. The base's hold at SS and TT, port skew and clock slew are the
ECO round's starting estimates, because the base's sign-off run did not reach
those checks. Insertion and skew come from ``scripts/clock_tree.tcl`` with
``ZSA_TOP=zsa_header`` on sign-off's netlist and SS extraction.

Open and not checked
--------------------

The header is not signed off. Setup at SS, hold at FF and TT, port skew at
every corner in mode func, the routing markers and shorts, the two DRC
markers, one slew of 320.1 ps at ``place7337/A`` (limit 320 ps), a port
without a buffer at ``scan_in[3]`` and the record's recorded areas all fail.
The tree's skew of 122.5 ps is over the specification's 100 ps. The port
skew and the north-west corner both come from the tree, whose trunk reaches
the tracker leaves from 75 um away, so the next attempt belongs in the clock
tree stage. A port-register move must also count the loads that it adds to a
leaf.

The channel's rounds were not run again. Their defaults were checked by
reading the changed lines only. The failed round wrote no database, so its
hold buffers were counted from its log and not located one by one. The DRC
deck ran on 36 of the header's 180 windows, and 20,653 markers in the 13
rules that stock blocks also break were not judged.
