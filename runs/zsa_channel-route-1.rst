.. ----------------------------------------------------------------------------
.. zsa_channel-route-1.rst : channel detailed routing stops at one SRAM
.. ----------------------------------------------------------------------------

zsa_channel route 1 and 2: pins half a track off the grid
==========================================================

Detailed routing of the channel stopped twice in its first iteration, on the
RTL of commit b78818b (run 1) and on the RTL whose clock gates open from
registers (run 2, after a soft blockage kept logic out of the 2.16 um before
each SRAM's pins)::

    [ERROR DRT-0255] Maze Route cannot find path of net
      u_staging.g_sram\[2\].u_sram.rdata\[13\] in worker of routeBox
      ( 75810 31920 ) ( 79800 35910 ).
    Failed to find a path between pin u_staging.g_sram\[2\].u_sram.u_macro/rd_out[13]

Every failing net belonged to the SRAM at x 78.084, y 31.32 um. Its neighbour in
the same column, at y 73.44 um, routed. The SRAM's pins lie on a 0.048 um pitch
from its origin (``rd_out[13]`` is centred 3.804 um up), and the M4 tracks run
at 0.012 + 0.048k um, so a pin is on a track only when the SRAM's y is a
multiple of 0.048 um. 73.44 um is (1,530 pitches), 31.32 um is not (652.5), and
every pin of the lower SRAM fell half a track between two tracks.

The macro placement now rounds every macro's corner to a multiple of 0.432 um
in x and 2.16 um in y, where the site, row and track grids meet. The lower
channel SRAMs move to y = 30.24 um. The same rule moves the header's SRAMs
from 1.08 to 2.16 um and its tags from 22.14 to 21.6 um, which were all off the
grid, and the header's west edge in the top from 160.38 to 160.272 um.

==============================  ===============  ===============
Figure                          run 1            run 2
==============================  ===============  ===============
RTL                             b78818b          gates from regs
setup WNS after the tree        -97.1 ps         +10.2 ps
hold buffers at the tree        5,409            3,591
global-route overflow           0                0
detailed route                  DRT-0255, 70%    DRT-0255, 70%
                                of iteration 0   of iteration 0
==============================  ===============  ===============

Run 1 also hung the SRAM clock pins on leaves behind clock gates; the hook now
takes only leaves of the ungated register tree.
