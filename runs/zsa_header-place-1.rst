.. ----------------------------------------------------------------------------
.. zsa_header-place-1.rst : first header placement, outline and deep paths
.. ----------------------------------------------------------------------------

zsa_header placements 1 to 4: outline and deep request paths
==============================================================

The header was placed on its designed floorplan: the two data SRAM pairs that
share their write data (way 0 and way 1 of one half of the line) face each
other across their way-select logic, the two tag SRAMs stand back to back
between the pairs with the compare between them, every SRAM on the south
edge, OPEN, request and response pins north and the L2 port and register bus
west. The outline (211.248 x 90.72 um) had been derived from a synthesis at 32
tracker entries (34,354 cells, 4,875 um2). The package then moved to 16 entries,
and the placed netlist came from that RTL (25,932 cells, 3,583 um2)::

    check_floorplan: zsa_header, .../3_place.odb
      standard-cell area (um2)                     4247.8
      core less macros and halos (um2)             10674.1
      utilization (%)                              39.8
      FAIL: utilization 39.8% is not within 3.0 points of 52.0%

Fix: the outline was derived again from the 16-entry synthesis, giving 180.144
x 90.72 um, and the channel's likewise (95.904 x 146.88 um). Run 2 on the new
outline passed the floorplan check at 53.7%.

The flow's detailed-placement report at the slow corner, runs 1 and 2::

    tns max -430450.69                 tns max -450611.22
    wns max -330.63                    wns max -319.86

``flow/common/worst_paths.tcl`` sorted the 2,710 failing endpoints of run 1
(run 2 gave the same groups, with ``u_fill.written`` at -222.8 ps first)::

    Failing endpoints by startpoint, with the worst path of each
      1876  u_fill.returned[*]   worst -198.3 ps, depth 23, to u_lookup.g_set[23].state[4]
       309  rsp_ready            worst -251.6 ps, depth 15, to u_tracker.go_sent[4]
       278  u_fill.written[*]    worst -175.0 ps, depth 22, to u_lookup.g_set[90].state[1]
       158  req_valid            worst -330.6 ps, depth 13, to u_array.u_way1_low.u_macro/ce_in
        45  mem_ar_ready         worst  -92.4 ps, depth  6, to u_fill.mem_ar_addr[33]
        34  mem_b_valid          worst -194.7 ps, depth  8, to u_cfg.error_address_q[31]
         7  u_response.rsp_data  worst  -24.8 ps, depth  5, to rsp_data[139]
         3  mem_r_valid          worst -115.5 ps, depth  7, to u_cfg.error_address_q[7]

Three groups stand out. The request port drives the SRAMs' chip enable and
address through 13 to 15 cells in the same cycle (``req_valid``), and the
response ready reaches the tracker's GO state through 15 (``rsp_ready``), so
neither port is registered as the specification asks. The fill
unit's return flags update the 256-set line state of the lookup through 22 to
23 cells, a read-modify-write of a set chosen in the same cycle. The L2
port's ready, valid and B inputs reach their registers through 6 to 8 cells.
These are RTL matters, and no flow setting was changed for them.

Run 3 placed a later header RTL (20,146 cells) on the 180.144 um outline and
fell to 44.5%, with a worst slack of -95.7 ps. The outline derived from it,
167.184 x 90.72 um, was placed in run 4 on the RTL of the hour after (23,019
cells). Run 4's worst paths are much shorter::

    178  u_lookup.state_select[*]  worst -39.6 ps, depth 15, to u_response.rsp_data[255]
    141  u_fill.answer[*]          worst -46.6 ps, depth 14, to u_response.rsp_data[41]
     42  req_valid                 worst -45.4 ps, depth  5, to u_array/u_way0_high.u_macro/ce_in
     16  req_line[*]               worst -31.3 ps, depth  7, to u_lookup.state_select[5]

The RTL grew by 14% between the outline and the synthesis, so run 4 missed the
utilization target on the other side (58.9%). The outline was derived once more
from the 23,019-cell netlist (177.12 x 90.72 um); that outline has not been
placed yet.

================================  ========  ========  ========  ========
Figure (slow corner, placed)      run 1     run 2     run 3     run 4
================================  ========  ========  ========  ========
outline width (um, 90.72 tall)    211.248   180.144   180.144   167.184
synthesized cells                 25,932    25,932    20,146    23,019
WNS (ps)                          -330.6    -319.9    -95.7     -46.6
TNS (ns)                          -430.5    -450.6    -3.2      -5.2
failing endpoints                 2,710     2,723     not run   377
standard cells placed             not kept  28,597    21,833    24,762
utilization (check_floorplan)     39.8%     53.7%     44.5%     58.9%
================================  ========  ========  ========  ========

Not run: clock tree, routing, extraction. The floorplan step's timing repair
spent 7.5 minutes of run 2 on this netlist without moving its worst slack
(-753 ps before placement).
