.. ----------------------------------------------------------------------------
.. chert_zsa-place-1.rst : first top placement on partition abstracts
.. ----------------------------------------------------------------------------

chert_zsa placements 1 to 3: link pipes into the arbiters
===========================================================

The top was placed on abstracts of the placed partitions (LEF from
``write_abstract_lef``, Liberty from ``write_timing_model`` in one session a
corner, without the SDC's driving cell): channel placement 3 and header
placement 2. The outline is 400.896 x 252.72 um (1.59:1), the four channels
abreast along the north edge in core order, 4.32 um apart, the header centred
in the south band 10.8 um below them. Synthesis gave 17,603 cells (5,545
flip-flops, 12.2% SLVT). The floorplan check passed::

    utilization (%)                              16.7
    scan_in[20] -> scan_out[20]                  1818 flops on clk
    scan_in[21] -> scan_out[21]                  1818 flops on clk
    scan_in[22] -> scan_out[22]                  1818 flops on clk
    scan_in[23] -> scan_out[23]                  79 flops on reg_clk
    u_channel0 to u_channel1 (um)                4.32
    u_channel1 to u_header (um)                  10.80
    check_floorplan: PASS

The flow's detailed-placement report at the slow corner, run 1, and run 2 on
the views of channel placement 4 and of a header placement on its later RTL::

    tns max -43373.02                  tns max -12181.09
    wns max -449.41                    wns max -219.08

``flow/common/worst_paths.tcl`` on the placed database of run 1, 625 failing
endpoints::

    211  g_link[*].u_link_pipe.u_request_stage.read_pointer  worst -224.6 ps, depth 10, to u_request_arbiter.req_line[8]
    208  u_response_router.beat_id[*]                        worst -151.1 ps, depth 10, to g_link[1].u_link_pipe.u_downlink_gate.u_icg/ENA
    132  g_link[*].u_link_pipe.u_data_stage.read_pointer     worst -449.4 ps, depth 16, to u_request_arbiter.req_entry[1]
     41  link_rst_n[*]                                       worst -151.9 ps, depth  8, to u_cfg_master.step[1]
     11  u_reset_sync.rst_n                                  worst -209.2 ps, depth  6, to axi_bready
      8  g_link[*].u_link_pipe.u_data_stage.entry_valid[*]   worst  -30.2 ps, depth 15, to u_request_arbiter.req_data[193]
      2  u_response_router.u_write_response_stage.read_pointer  worst -34.8 ps, depth 5, to u_header/mem_b_resp[0]

Run 2, 243 failing endpoints::

    100  g_link[*].u_link_pipe.u_data_stage.read_pointer     worst -117.8 ps, depth 15, to u_request_arbiter.req_entry[1]
     57  g_link[*].u_link_pipe.u_request_stage.read_pointer  worst -168.1 ps, depth 11, to u_request_arbiter.req_line[21]
     47  g_link[*].u_link_pipe.u_data_stage.entry_valid[*]   worst  -58.9 ps, depth 15, to u_request_arbiter.req_data[188]
     18  u_axi_arbiter.order_read_pointer[*]                 worst  -60.7 ps, depth 11, to u_axi_arbiter.u_beat_stage.entry1_data[238]
      9  u_reset_sync.rst_n                                  worst -219.1 ps, depth  7, to axi_bready
      8  coreK_cmd_valid, coreK_st_valid, coreK_ld_ready     worst  -71.3 ps, depth  2, to u_channel0/link_cmd_valid

The skid buffers of the four link pipes sit in the strip under their channels
and feed the header request arbiter and the AXI arbiter in the south band
through 10 to 16 cells, so the arbitration, its mux and the wire across the
die share one cycle. The response router's beat ID reaches the enable of the
downlink clock gates through 10 cells. ``axi_bready`` is driven from the reset
synchronizer through a gate and leaves no register at the port, which the 445
ps outside budget cannot absorb. All are RTL structure; no flow setting was
changed.

Early sign-off of the top SDC on this database (a configuration outside the
repository, with the partitions' views as hardened blocks) found 40 register
inputs that no mode times: ``g_link[K].u_link_pipe.u_request_stage.entry*_data``
bits 6 to 10. They hold ``up_req_addr[4:0]``, which the channel ties to zero,
so the channel's timing view has no arc for them.

Run 3, on a revised top RTL (request heads in place of the request stages) and
the views of channel placement 4 and header placement 4, 215 failing endpoints::

    190  g_head[*].u_request_head.read_pointer  worst -344.4 ps, depth 16, to u_request_arbiter.req_entry[1]
     10  g_head[*].u_data_head.read_pointer     worst  -42.4 ps, depth 11, to u_axi_arbiter.u_beat_stage.out_data[88]
      7  axi_bvalid                             worst  -54.5 ps, depth  5, to u_response_router.u_write_response_stage.in_ready
      2  axi_rvalid                             worst  -55.4 ps, depth  7, to u_response_router.channel_r_valid[3]
      1  u_axi_arbiter.u_beat_stage.out_data    worst -123.8 ps, depth  3, to axi_wdata[204]
      4  coreK_cmd_valid                        worst  -11.3 ps, depth  1, to u_channel2/link_cmd_valid

The core links' valid and ready inputs reach the channels with no top register
in between, so the channel's own input path (a setup arc of 282 ps for
link_cmd_valid in run 1's view) and the 355 ps outside budget meet at the channel pin.

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 1       run 2       run 3
=============================  ==========  ==========  ==========
WNS                            -449.4 ps   -219.1 ps   -344.4 ps
TNS                            -43.4 ns    -12.2 ns    -8.7 ns
failing endpoints              625         243         215
top cells placed               24,518      24,501      28,200
widest channel between blocks  10.8 um     10.8 um     10.8 um
=============================  ==========  ==========  ==========

Run 3 ran ORFS directly on copies of the partitions' views, outside the make
targets, while the partitions were being rebuilt.

Figures rest on the partitions' abstracts, whose SRAMs have only a typical
view, so they are estimates. Not run: clock tree, routing, flat timing.
