.. ----------------------------------------------------------------------------
.. zsa_channel-place-2.rst : channel placements on the revised RTL
.. ----------------------------------------------------------------------------

zsa_channel placements 2 to 4: the command-link path closed
=============================================================

Run 2 placed the channel on the 97.2 x 151.2 um floorplan, on a later revision
of its RTL and with the SRAM supply fix of floorplan record 1. The ready inputs
of run 1 no longer appear among the failing paths. Run 3 followed the move to
16 tracker entries, on the outline derived again for it (95.904 x 146.88 um).
The flow's detailed-placement report at the slow corner, run 3::

    tns max -225.69
    wns max -56.73

``flow/common/worst_paths.tcl`` on the placed databases::

    run 2
          52  u_decompressor.u_expand_tag.q[*]  worst -14.1 ps, depth 23, to u_decompressor.u_rows.g_entry[0].u_entry.q[117]
           2  link_ld_ready                     worst  -6.6 ps, depth  7, to u_decompressor.credits[1]
           1  link_cmd_valid                    worst -86.0 ps, depth  7, to u_cmd_queue.link_cmd_ready
    run 3
           5  link_cmd_valid                    worst -56.7 ps, depth  6, to u_cmd_queue.free_level[2]

In both runs the worst path runs from the ``link_cmd_valid`` port through six
or seven cells into the command queue's ready and free-entry registers, so the
command link's ready still depended on its valid within one cycle. The
decompressor path of run 2 had gone by run 3. Run 4, on the RTL that followed
these figures, met the period at placement with 40.4 ps to spare::

    tns max 0.00
    wns max 0.00
    worst slack max 40.36

=============================  ==========  ==========  ==========  ==========
Figure (slow corner, placed)   run 1       run 2       run 3       run 4
=============================  ==========  ==========  ==========  ==========
tracker entries                32          32          16          16
synthesized cells              34,334      34,173      34,662      34,358
worst slack                    -98.8 ps    -86.0 ps    -56.7 ps    +40.4 ps
TNS                            -67.8 ns    -0.41 ns    -0.23 ns    0
failing endpoints              1,721       55          5           0
standard cells placed          35,287      35,027      35,234      34,859
utilization (check_floorplan)  52.5%       52.4%       54.9%       54.5%
=============================  ==========  ==========  ==========  ==========

Run 4 meets the placed target of -44 ps. Not run: clock tree, routing,
extraction; the slack rests on placement parasitics and ideal clocks.
