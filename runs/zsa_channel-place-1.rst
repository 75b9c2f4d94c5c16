.. ----------------------------------------------------------------------------
.. zsa_channel-place-1.rst : first channel placement, port-driven paths
.. ----------------------------------------------------------------------------

zsa_channel placement 1: ready inputs drive wide registers
===========================================================

The channel was placed on its designed floorplan (97.2 x 151.2 um, staging
SRAMs in two columns of two on the west and east edges, link pins north, the
rest south) with the flow SDC: ``clk`` at 888 ps, 577.2 ps outside every port,
``scan_en`` free. The flow's detailed-placement report at the slow corner::

    tns max -67756.22
    wns max -98.83

``flow/common/worst_paths.tcl`` read the placed database again with the
committed SDC and sorted the 1,721 failing endpoints by where they start::

    Failing endpoints by startpoint, with the worst path of each
       780  link_ld_ready   worst -98.8 ps, depth  9, to u_decompressor.u_rows.g_entry[1].u_entry.q[180]
       726  up_data_ready   worst -47.1 ps, depth  8, to u_packer.u_data.g_entry[0].u_entry.q[152]
       157  link_st_valid   worst -16.4 ps, depth  8, to u_compressor.u_input.g_entry[0].u_entry.q[12]
        47  up_req_ready    worst -48.4 ps, depth  7, to u_uplink.u_request.g_entry[0].u_entry.q[41]
         6  g_slot[*].u_sequencer.block[*]  worst -23.4 ps, depth 17, to u_packer.u_jobs.g_entry[0].u_entry.q[11]
         5  link_cmd_valid  worst -85.7 ps, depth  7, to u_cmd_queue.free_entries[3]

All but six failing endpoints start at an input port. Each such port is a
handshake input (a ready from the core's load link or from the top's uplink,
a valid from the store or command link) that reaches the enable of a wide
register through seven to nine cells and a buffer tree of up to 256 loads.
The partition budget leaves 35% of the period (311 ps) inside for such a
path, and these need up to 410 ps. The only register-to-register miss is the
slot sequencer's block count into the packer's job queue, 17 cells deep.

Diagnosis: the RTL registers these inputs later than the Chert-ZSA
specification asks (a port captured in a register, with at most a small gate in
front). No flow setting was changed. The fix belongs in the RTL: a skid
register on ``link_ld_ready``, ``up_data_ready`` and ``up_req_ready`` and a
registered ``link_st_valid`` and ``link_cmd_valid``, and one pipeline stage
or a shallower count on the sequencer to packer path.

=============================  ==========
Figure (slow corner, placed)   run 1
=============================  ==========
WNS                            -98.8 ps
TNS                            -67.8 ns
failing endpoints              1,721
of which from input ports      1,715
standard cells placed          35,287
utilization (check_floorplan)  52.5%
=============================  ==========

Not run here: clock tree, routing, extraction. Slack is from placement
parasitics with ideal clocks, so it is an estimate.
