.. ----------------------------------------------------------------------------
.. chert_zsa-cts-1.rst : first top clock tree stops in hold repair
.. ----------------------------------------------------------------------------

chert_zsa clock tree 1: delay chains and hold repair
=====================================================

The top of commit "Fence the top's heads and arbiters west of the header"
was placed on partition views written from the partitions' clock-tree
databases (``make views-early-LEVEL``), with WNS -16.0 ps at placement. Its
clock tree then stopped in hold repair::

    [INFO RSZ-0046] Found 9043 endpoints with hold violations.
    final |  0 | 8257 | 0 | +0.7% | -115.997 | -25375.117 | g_head[2].u_write_head.out_data[4]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The partitions' views give their ``clk`` pins an insertion delay of 355 to 393
ps at SS (``max_clock_tree_path``), and the tree builder balances the top's
registers to them with chains of delay buffers: nine ahead of the clock gates'
tree and sixteen ahead of the ungated register tree. The two branches end
about 120 ps apart at FF, and scan paths, stitched by location before the tree,
cross between them. A failing path at FF::

    g_link[2].u_link_pipe.dn_data_data[83]/CLK   395.5 (gated branch)
    channel_rst_n[3]/SI                        426.1 arrival
    channel_rst_n[3]/CLK                       518.7 (ungated branch)
    slack                                     -100.5

The top's registers sit at a median of about 740 ps of insertion at SS, and
a partition's registers at its pin's 350 ps plus its own 355 to 393 ps, both
over the specification's 595 ps. Setup repair was led by scan inputs into
partition pins timed at the 888 ps period (-169.3 ps at ``u_channel3/scan_in[3]``).

For the next run the flow gives scan ports five periods, as it does
``scan_en``, and the top's hold repair may use 40% of its cells. The causes
remain: the insertion delay inside each partition (about 360 ps against the
plan's 220 ps) and the coarse balancing between gated and ungated branches.
Scan stitching that keeps each chain within one clock branch would take most
scan paths out of hold repair, and was not tried.
