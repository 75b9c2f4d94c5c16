.. ----------------------------------------------------------------------------
.. zsa_channel-place-3.rst : channel placement meets the placed target
.. ----------------------------------------------------------------------------

zsa_channel placement 3: no failing endpoint
=============================================

The channel was placed on the RTL in which no handshake input reaches a wide
register's select (commit "Take the channel's port handshakes off its wide
register enables"). Queue entries select on their own registered valid bits,
credits are thermometer codes, and ``link_st_ready`` and ``link_cmd_ready`` come
from registers. The floorplan was unchanged (95.904 x 146.88 um). The floorplan
check read::

    standard cells                               34356
    standard-cell area (um2)                     5472.4
    utilization (%)                              53.5
    chains stitched                              4 of 4
    check_floorplan: PASS

``flow/common/worst_paths.tcl`` at the slow corner::

    worst slack max 29.69
    tns max 0.00
    Failing endpoints by unit (end <- start): 0 in all

The tightest path runs from the decompressor to the staging SRAM address. The
port paths that failed in runs 1 and 2 now have 32 ps (``link_ld_ready``) to 96
ps (``up_req_ready``) of slack.

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 1       run 2       run 3
=============================  ==========  ==========  ==========
WNS                            -98.8 ps    -86.0 ps    +29.7 ps
TNS                            -67.8 ns    -0.41 ns    0
failing endpoints              1,721       55          0
utilization (check_floorplan)  52.5%       52.4%       53.5%
=============================  ==========  ==========  ==========

The ready inputs now end at clock-gate enables, which see an earlier clock once
the tree is built: those paths must be read again after clock-tree synthesis.
Slack is from placement parasitics with ideal clocks and the SRAMs' typical
view, so it is an estimate. Not run: clock tree, routing, hold.
