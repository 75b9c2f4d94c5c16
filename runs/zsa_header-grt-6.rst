.. ----------------------------------------------------------------------------
.. zsa_header-grt-6.rst : header rebuilt from synthesis, repair moved to ECO
.. ----------------------------------------------------------------------------

zsa_header global route 6: the rebuild and its repair rounds
=============================================================

The build folders were empty, so the header was rebuilt from synthesis with
the committed flow (``make header-views``, four threads, twelve for detailed
routing). Its flow differs from the adopted database of run
``zsa_header-eco-3`` by the scan input buffers of ``flow/zsa_header/cts_post.tcl``.

Global route
------------

The first pass ended with no overflow in 87 s. The repair at global route
then inserted 834 hold buffers, nearly all on scan inputs of the fill
buffers (``u_fill.g_buffer[*].buffer_data[*]/SI``), and legalization moved
cells by 17,333 um in all. The incremental reroute after it ran for 55
minutes on one thread with no output, in FastRoute's maze pass
(``GlobalRouter::updateDirtyRoutes``, read with gdb), and was stopped. The
same stage took about ten minutes in run ``zsa_header-grt-5``.

``SKIP_INCREMENTAL_REPAIR = 1`` in ``flow/zsa_header/config.mk`` now skips
the stage's repair, and the header was rebuilt from synthesis with it.
Global route then ended in a few minutes and detailed routing with 32
markers.

ECO round
---------

Without the global-route repair, the ECO round on the routed database did
the whole repair. Its port skew estimate is inside the window, and its hold repair was more
than five times that of run ``zsa_header-eco-3``::

    [INFO RSZ-0032] Inserted 2273 hold buffers.
    eco repaired: slow     setup     -9.21 ps  hold     12.16 ps
    eco repaired: fast     setup    108.37 ps  hold      6.00 ps
    eco repaired: slow     port skew   42.1 ps (window 44.4), 0 of 2132 port registers over
    eco repaired: fast     port skew   44.0 ps (window 44.4), 0 of 2132 port registers over
    eco: 2372 cells added, resized or moved
    eco: 4849 nets without wires go to the router

The ECO round's detailed route fell from 29,551 markers to 11,144 over its
iterations in 2 h 12 min (on a machine shared with two other routes) and
ended with them. The fix round started from that database with 13,586
markers and was still running when this record was written.

=================================  ==================  ==================
Figure                             Run eco-3           This rebuild
=================================  ==================  ==================
hold buffers at global route       267 (grt-5)         skipped
hold buffers in the ECO round      414                 2,273
ECO round setup at SS (estimate)   -7.46 ps            -9.21 ps
port skew at SS (estimate)         -                   42.1 ps
ECO route, markers at the end      138                 11,144
=================================  ==================  ==================

Cause
-----

Both stops come from the scan chains' hold repair. The chains are stitched
by location before the tree exists, so neighbouring flops on different
leaves need hold buffers on their scan inputs, and in the crowded north-west
corner those buffers either stall the global router's reroute or leave the
ECO route thousands of markers. The top's reorder along the tree removed
that repair there (run ``chert_zsa-grt-8``). The header's chains are not yet
reordered, and that is the next step, with the global-route repair restored.

Not run
-------

The fix and swap rounds did not finish, and the rebuilt header has no views
or sign-off. The header's adopted figures stay those of run
``zsa_header-eco-3``.
