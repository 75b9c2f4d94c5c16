.. ----------------------------------------------------------------------------
.. zsa_channel-cts-1.rst : first channel clock tree and global route
.. ----------------------------------------------------------------------------

zsa_channel clock tree 1: clock-gate enables and hold repair
=============================================================

The clock tree was built on placement 3 (RTL of commit b78818b) with BUFx12
buffers, clock wires estimated on M5, and the four SRAM clock pins taken off the
tree and hung on the nearest register leaf (``flow/common/cts_pre.tcl`` and
``cts_post.tcl``). The SDC was then read again so that port budgets count from
the built tree, and timing was repaired.

The first attempt, with a hold margin of 20 ps, stopped in hold repair::

    [INFO RSZ-0046] Found 9641 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7608 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs two to five picoseconds short of the margin.
The margin was cut to 5 ps, the difference seen between a block timed alone and
timed flat, and the second attempt finished with 5,409 hold buffers. At the
fast corner the register clock arrivals span 171 to 247 ps (median 193 ps under
clock gates, 205 ps on the ungated tree), and scan paths between the two need
the buffers.

Setup after the tree, slow corner::

    Startpoint: u_decompressor.block[0]$_SDFFE_PP0P_
    Endpoint: u_compressor.u_input.g_entry[1].u_entry.u_gate.u_icg
              (rising clock gating-check end-point clocked by clk)
      319.3 ^ u_decompressor.block[0]$_SDFFE_PP0P_/CLK
     1025.0 ^ u_compressor.u_input.g_entry[1].u_entry.u_gate.u_icg/CLK
      -87.6   library setup time
     -260.5   slack (VIOLATED)

Every clock gate is clocked about 160 ps before the flops that it gates, the
delay of the gate and of its subtree, so an enable has 160 ps less than a path
between flops, and the gate's setup is 80 to 90 ps at a slow enable. Eighteen
gates failed before repair (-250 to -8 ps). Their enables come from FIFO push
and pop handshakes and, for the compressor's input, from ``link_st_valid``
with 577 ps of input delay. Repair reached -97.1 ps at the tree and -92.4 ps at
global route, with 13 failing endpoints, all clock-gate enables.

=============================  =============  =============
Figure (slow corner)           clock tree     global route
=============================  =============  =============
WNS                            -97.1 ps       -92.4 ps
TNS                            -1.05 ns       -0.61 ns
hold buffers                   5,409          478
register insertion delay       about 320 ps   365 ps
=============================  =============  =============

Global route had no overflow (M3 59% used, the most of any layer). The next
fix is in the RTL: a gate's enable must come from registers through a cell or
two, with the exact load condition on the data input. The insertion delay is
above the 220 ps that the clock budget gives a partition (specification,
section 10), which the flat measurement must settle.
