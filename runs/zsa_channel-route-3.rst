.. ----------------------------------------------------------------------------
.. zsa_channel-route-3.rst : channel routed and its GDS written
.. ----------------------------------------------------------------------------

zsa_channel route 3: routed with five violations left
======================================================

The channel of the freeze RTL was routed on the macro grid of run 2's record.
Its clock tree met setup (+10.1 ps) and hold (+5.0 ps) with 4,893 hold
buffers, and global routing had no overflow (M3 64% of its tracks). Detailed
routing ran on twelve threads and stopped, as the flow now asks, after eight
iterations. The router's violation count after each::

    18693 3840 3081 226 60 30 11 5

The final stage extracted the layout with the kit's rules and read, at the
slow corner::

    tns max -180.22
    wns max -17.62
    345.91 source latency u_decompressor.u_rows.write_pointer[0]$_SDFFE_PN0P_/CLK ^

The GDS was written with the SRAMs as empty cells, since the kit ships none.

==============================  ============  ============
Figure (slow corner)            clock tree    final
==============================  ============  ============
setup WNS                       +10.1 ps      -17.6 ps
setup TNS                       0             -0.18 ns
router violations               -             5
register insertion delay        -             346 ps
utilization (flow, with SRAMs)  62%           68%
==============================  ============  ============

Setup lost 28 ps from the tree's placement estimate to extraction. The five
violations and the timing are judged again by the full sign-off run.
