.. ----------------------------------------------------------------------------
.. chert_zsa-place-3.rst : top placement after the pipeline changes
.. ----------------------------------------------------------------------------

chert_zsa placement 3: the write queue's pointer into the data head
=====================================================================

The top was placed on the views of channel placement 3 and header placement 3,
with the RTL of commits "Register the top's paths across the die and its ports"
and "Let a channel's reads pass its queued writes in the top". The outline and
partition positions are those of run 1. Synthesis gave 25,019 cells (4,086 um2);
placement 31,319 cells (5,336 um2). The floorplan check passed, with the
channels 4.32 um apart and 10.8 um above the header, and four chains stitched
(2,961, 2,962 and 2,962 flops on ``clk``, 80 on ``reg_clk``).

``flow/common/worst_paths.tcl`` at the slow corner::

    worst slack max -163.42
    tns max -2172.29
    Failing endpoints by startpoint, with the worst path of each
      31  g_head[*].u_data_head.read_pointer          worst  -41.9 ps, depth 10, to u_request_arbiter.req_data[165]
      14  g_head[*].u_write_head.read_pointer[*]      worst -163.4 ps, depth 13, to g_head[3].u_data_head.out_valid
      11  _36476_/QN                                  worst  -21.6 ps, depth 11, to u_request_arbiter.req_line[25]
       7  axi_bvalid                                  worst  -74.7 ps, depth  6, to u_response_router.u_write_response_stage.in_ready
       5  g_link[*].u_link_pipe.u_request_stage.read_pointer  worst -138.1 ps, depth 9, to g_link[3].u_link_pipe.u_request_stage.read_pointer
       2  u_axi_arbiter.u_beat_stage.out_data[*]      worst -118.6 ps, depth  4, to axi_wdata[206]
       2  axi_rvalid                                  worst  -70.9 ps, depth  7, to u_response_router.channel_r_valid[3]
       4  core0..3_cmd_valid                          worst  -18.4 ps, depth  1, to u_channelK/link_cmd_valid

The paths across the die of run 1 (-449 ps) are gone. Four causes remain, all in
the RTL or the budgets:

- The six-entry write queue decides, through 13 cells, whether a store's CLOSE
  at its head may take the line beat from the data head, and that decision
  reaches the data head's valid flop in the same cycle.
- The link stage's request pointer (under channel 3, the farthest from the
  south-west) is updated from the south head's ready across the die.
- ``axi_bvalid`` and ``axi_rvalid`` reach their stages' ready flops through six
  and seven cells, more than the 443 ps that the AXI budget leaves inside.
- A W data bit reaches its port 119 ps late through four cells from its output
  register, against the 445 ps that the AXI budget leaves outside.
- The core command valid runs from the north port through one buffer into the
  channel pin and misses by 18 ps. Of the period, 355 ps are outside and the
  channel keeps 311 ps inside, which leaves 222 ps for the top's buffer and wire.

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 1       run 2       run 3
=============================  ==========  ==========  ==========
WNS                            -449.4 ps   -344.4 ps   -163.4 ps
TNS                            -43.4 ns    -8.7 ns     -2.2 ns
failing endpoints              625         215         75
top cells placed               24,518      -           31,319
=============================  ==========  ==========  ==========

The figures rest on the partitions' abstracts, whose SRAMs have only a typical
view, so they are estimates. Not run: clock tree, routing, flat timing.
