.. ----------------------------------------------------------------------------
.. zsa_header-grt-7.rst : header chains along the tree, hold on the west edge
.. ----------------------------------------------------------------------------

zsa_header global route 7: chains along the tree, hold buffers on the inputs
=============================================================================

The header was rebuilt from synthesis (``make header-views``, four threads,
twelve for detailed routing) at commit ``28745a0``: its scan chains are
stitched again along the built tree (``flow/common/scan_reorder.tcl``, as at
the top), and global route's timing repair runs again. The run was stopped
in its ECO round, after the routed stage, for the hold budget below.

Clock tree
----------

The reorder left 158 of 5,337 hops over 8 ps of hold skew, each through a
lockup latch, where the chains of global placement had 2,501::

    Scan reorder: scan_in[0] as stitched: 768 hops over 8 ps of hold skew, worst 50.2 ps, 2286 um flop to flop
    Scan reorder: scan_in[0] reordered, 34 lockup latches: 34 hops over 8 ps of hold skew, worst 30.3 ps, 4191 um flop to flop
    Scan reorder: 5337 flops on 4 chains, 158 lockup latches, 0 buffers removed
    [INFO RSZ-0046] Found 1315 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2169 hold buffers.
    worst slack max -32.50
    worst slack min 5.01

The chains grew from 9,800 to 21,315 um flop to flop. The stage's hold
repair took 2,169 buffers, against 3,406 and 3,295 in runs
``zsa_header-cts-1`` and ``-cts-2``, so the chains were only part of it.

Global route
------------

Global route's repair ran again, and its reroute after the hold buffers
ended in 152 s, where run ``zsa_header-grt-6`` had been stopped after 55
minutes. Its hold misses were on functional data inputs, not scan inputs::

    [INFO RSZ-0046] Found 837 endpoints with hold violations.
           0 |  ... | -42.736 | -11515.485 | u_fill.g_buffer[2].buffer_data[171]$_DFF_P_/D
    Took 152 seconds: global_route -end_incremental ...
    [INFO FLW-0009] Clock clk slack -51.150

The database held 3,298 hold buffers, 1,129 more than the clock-tree stage
left (the log's RSZ-0032 line counts only the repair's last pass), and
2,900 of all of them stood within 20 um of the west
edge, where every port stands. Traced back to their source, 639 delay
``req_data``, 535 ``mem_r_data``, 432 the OPEN lanes, 625 the flow's input
buffers and 385 ``u_request`` registers.

On the same database the header's registers arrive at FF 131.7 ps after its
clock pin on average (103.5 to 183.5 ps), and at SS 209.8 ps.

Detailed route
--------------

The eight iterations ended with 2,088 markers (21,802, 9,440, 9,942, 4,618,
3,454, 2,856, 2,285, 2,088). Of the 2,856 after iteration 5, 1,965 lay at
x 0 to 20 um, y 60 to 80 um, on the nets of ``rsp_data``, ``req_data``,
``req_line`` and the repair buffers in front of those pins. The routed base
of the adopted header (run ``zsa_header-route-4``) had ended with 17.

Cause and change
----------------

The header's inputs had a hold budget of 0: an input could arrive at the
mean clock arrival itself. Each of them leaves a top register beside the
header, whose clock-to-output and wire come on top of the common mean. On
trial T8's placed top (run ``chert_zsa-grt-8``) the earliest arrival of each
input group at the header's pins was 42 ps (``req_data``) to 148 ps (OPEN
lane 0) after the header's mean at FF. The header's functional inputs now have
a hold budget of 20 ps (``constraints/zsa_header.sdc``, the specification's
section 8.3), and the flat check holds the top to it. The header was rebuilt
with it (run ``zsa_header-grt-8``).

Not run
-------

The ECO, fix and swap rounds of this build, its views and its sign-off.
