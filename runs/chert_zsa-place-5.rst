.. ----------------------------------------------------------------------------
.. chert_zsa-place-5.rst : top placement with the header moved east and a fence
.. ----------------------------------------------------------------------------

chert_zsa placement 5: pins west of the header, fenced arbiters, gate enables
===============================================================================

The top was placed on the views of channel placement 3 and header placement 3,
with a new floorplan and new clock-gate enables in the top RTL. The runs of
placement 4b had left four causes, all of them set by where cells landed:

- The AXI pin row ran from the register pins to x = 199 um, partly under the
  header (x 112 to 289 um), so the W output registers could not stand beside
  ``axi_wdata`` (-255.9 ps).
- Channel 3's request heads were placed east of the header and the arbiters
  west of it, so the path into ``req_line`` crossed the header twice
  (-105.1 ps, 121 endpoints).
- The buffer of ``core*_cmd_valid`` landed in the strip below the channel,
  150 um from both pins, because no row lies above a channel (-20.4 ps).
- ``response_rst_n`` to ``mem_b_valid`` (-44.1 ps) was not looked into.

Floorplan changes
-----------------

- The header's west edge moved from 111.9 um to 160.4 um (40% of the die
  width). The whole L2 and register pin row now ends at 156.1 um, west of it.
- The request heads, the header request arbiter and the AXI arbiter are fenced
  into the west part of the south band (12.96 to 156.06 um by 12.96 to
  92.88 um) for global placement. The fence takes their 4,550 registers and
  clock gates by name, then every gate whose loads all lie inside it, 19,623
  cells and 3,051 um2 in all. It is released after global placement, so that
  repair and clock buffers are not pushed out of it.
- A 2.16 um band of rows above the channels holds the buffers of the core link
  ports. The die grew from 252.72 to 254.88 um in height (1.57:1).
- With the fence, global placement stopped on its divergence check. The fence's
  region converged far behind the rest of the core::

      [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
      increasing relative to minimum,and the HPWL has significantly worsened.

  It converged with routability-driven placement off and a maximum step
  coefficient of 1.0.

The mean positions after placement show the heads west of the header: channel
0 at x = 36 um, channel 1 at 99 um, channel 2 at 113 um and channel 3 at 99 um,
the request arbiter at 117 um, and the W output registers at 117 um, 16 um above
their pins.

Clock-gate enables
------------------

Every clock gate of the top on ``clk`` now opens on registers through two or
three cells. The stages get a registered ``in_present`` that is high whenever
``in_valid`` may be. An entry that is free when the gate opens takes the extra
load, which no valid bit marks. The AXI output stages and the data heads, whose
``out_ready`` comes from a port or through the AXI arbiter, keep the exact load
on the data input. A first version with that data select on every bank gave
42,192 cells at synthesis and was dropped for this one.

``flow/common/worst_paths.tcl`` at the slow corner::

    worst slack max 10.69
    tns max 0.00
    Failing endpoints by unit (end <- start): 0 in all

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 4b      run 5       target
=============================  ==========  ==========  ==========
WNS                            -255.9 ps   +10.7 ps    -15 ps
TNS                            -4.8 ns     0           -
failing endpoints              137         0           0
top cells at synthesis         27,483      30,984      -
top area at synthesis          4,380 um2   4,647 um2   -
top cells placed               33,528      35,914      -
bin_cycles (bench)             629         629         640
header_hit_cycles (bench)      7           7           7
=============================  ==========  ==========  ==========

The floorplan check (``scripts/check_floorplan.py --level chert_zsa``) passed on
the placed database, with 4.32 um between channels and 10.8 um between each
channel and the header. The bench and ``make xcheck`` passed on a copy of the
committed tree with the new top RTL.

Clock tree
----------

The stock tree was built on the placed database without timing repair, and the
enable of every clock gate was timed at the slow corner. Of 83 gates, 80 meet
their setup. The three failures are the downlink gates of the link stages under
channels 0, 1 and 3::

    -149.9  g_link[3].u_link_pipe.u_downlink_gate.u_icg/ENA
    -145.9  g_link[1].u_link_pipe.u_downlink_gate.u_icg/ENA
    -104.6  g_link[0].u_link_pipe.u_downlink_gate.u_icg/ENA

Their enable is the OR of the router's ``channel_r_valid`` flop and the header's
``rsp_valid``, two cells from registers, but it crosses the south band in
220 ps of buffered wire. The stock tree also puts the clock gates on the tree
that it builds for the partitions' clock pins, and gives the top's register tree
about 1.5 ns of delay buffers to match the partitions' views. The gate is then
clocked 533 ps before its source flop, not the 160 ps of a balanced tree. The
register port's held-request gate, which takes ``reg_req``, has 2,541 ps of
slack on ``reg_clk``.

The flow's own tree step (``cts_post.tcl``) was stopped during timing repair.
It started from -1,868.7 ps on 3,763 endpoints, led by the ``scan_en`` pins of
the ``reg_clk`` registers, and had reached only -1,757.1 ps after 450
iterations.

Not run: timing repair after the tree, global routing, flat timing. The figures
rest on the partitions' abstracts, whose SRAMs have only a typical view, so they
are estimates. ``response_rst_n`` to ``mem_b_valid`` no longer fails, but its
path was not examined.
