.. ----------------------------------------------------------------------------
.. chert_zsa-place-4.rst : top placement after the head and port changes
.. ----------------------------------------------------------------------------

chert_zsa placement 4: registered pops and captured AXI responses
===================================================================

The top was placed twice on the views of channel placement 3 and header
placement 3, with the outline, pins and partition positions of run 3 and only
the top's RTL changed. Run 4a tried five changes and run 4b kept three of them
and added a fourth. Synthesis of 4b gave 27,483 cells (4,380 um2), and
placement 33,528 cells (5,712 um2).

The changes of 4b, each aimed at a path of run 3:

- The header request arbiter and the AXI arbiter pop a head from a register in
  the cycle after its grant, and leave that channel's head out of the next
  arbitration. The six-entry write queue now keeps its oldest entry in a head
  register, and the read and data heads are two-entry stages whose outputs are
  registers. The write queue's pointer no longer reaches the data head's valid
  flop through the grant.
- The link stage splits ``up_req`` by kind into a read stage and a write stage,
  each with one consumer, so the handshake across the die runs between
  registers at both ends. ``up_req_ready`` is the AND of their two ready flops.
- ``axi_rvalid`` and ``axi_bvalid`` are captured in a register beside the port
  before any decode. R is decoded into each destination's valid flop a cycle
  later, which adds one cycle to every read. BREADY is raised only when the B
  stage can take every response that may be on its way.

Run 4a also added a second W register stage in front of ``axi_wdata`` and
decoded the captured R ID without a second register. Both made things worse.
The second W stage was placed as far from the pins as the first (-322.7 ps
on ``axi_wdata[207]``), and the R select, now decoded after the capture,
reached 123 ``dn_data`` flops of channel 1 at -116.6 ps. Both were taken out.

``flow/common/worst_paths.tcl`` on 4b at the slow corner::

    worst slack max -255.92
    tns max -4767.33
    Failing endpoints by startpoint, with the worst path of each
       118  g_head[*].u_read_head.out_data[*]     worst  -105.1 ps, depth 10, to u_request_arbiter.req_line[5]
        10  u_axi_arbiter.u_beat_stage.out_data[*] worst  -255.9 ps, depth  4, to axi_wdata[241]
         3  g_head[*].u_write_head.out_data[*]    worst   -67.8 ps, depth  9, to u_request_arbiter.req_entry[1]
         1  response_rst_n                        worst   -44.1 ps, depth  5, to u_response_router.mem_b_valid
         1  g_head[*].u_write_head.out_valid      worst   -25.0 ps, depth  8, to g_head[3].u_write_head.out_valid
         4  core0..3_cmd_valid                    worst   -20.4 ps, depth  1, to u_channelK/link_cmd_valid

The paths of run 3 from the write queue pointer, the link stage's request
pointer, ``axi_bvalid`` and ``axi_rvalid`` are gone. What remains is set by
where the cells land, not by logic depth:

- The header splits the south band into a west and an east part, joined only
  by the 10.8 um strip. Channel 3's read and write heads were placed in the
  east part (mean x 260 and 320 um) and the round robin in the west, so the
  path from a head to ``req_line`` crosses the band twice in one cycle
  (117.6 and 136.6 ps of buffered wire). In run 3 the same heads sat in the
  west part. An extra register on this path would take the header round trip
  past the specification's 7 cycles.
- The W output register is a scan flop of drive 1, and after one buffer an
  ``INVx1`` drives 29.6 fF of wire (348.3 ps). Most ``axi_wdata`` pins lie on
  the south edge below the header (``axi_wdata[206]`` at x 175 um, the header
  from x 112 to 289 um), so the register cannot stand beside them. Run 3
  showed -118.6 ps on the same path.
- ``core*_cmd_valid`` is a feed-through. In run 3 its port buffer was placed
  in the strip below the channel, 150 um from both the pin and the channel's
  link pin, because no row lies above the channel. A
  top register on this link was not added, because a command accepted at the
  port would then reach its channel a variable number of cycles later, and the
  order of acceptance at the core ports would no longer be the tracker's order.

=============================  ==========  ==========  ==========  ==========
Figure (slow corner, placed)   run 3       run 4a      run 4b      target
=============================  ==========  ==========  ==========  ==========
WNS                            -163.4 ps   -322.7 ps   -255.9 ps   -15 ps
WNS without ``axi_wdata``      -163.4 ps   -266.0 ps   -105.1 ps   -15 ps
TNS                            -2.2 ns     -33.6 ns    -4.8 ns     -
failing endpoints              75          378         137         0
top cells placed               31,319      -           33,528      -
bin_cycles (bench)             627         627         629         640
header_hit_cycles (bench)      6           6           6           7
=============================  ==========  ==========  ==========  ==========

The bench figures are from the committed header RTL. The two extra cycles of
``bin_cycles`` in 4b come from the R capture register. The figures rest on the
partitions' abstracts, whose SRAMs have only a typical view, so they are
estimates. Timing repair, which comes with the clock tree, has not run, so the
drive-1 cells on the port paths are as placement left them. Not run: the
floorplan check, clock tree, routing, flat timing.
