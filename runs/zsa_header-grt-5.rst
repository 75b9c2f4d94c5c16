.. ----------------------------------------------------------------------------
.. zsa_header-grt-5.rst : header global route with interleaved L2 data pins
.. ----------------------------------------------------------------------------

zsa_header global route 5: L2 read and write data interleaved
==============================================================

Global route 4 overflowed over the west data SRAM where the L2 read data
enters: within the L2 stretch of the west edge the pins followed the bus
names, so the 259 read-data pins stood together in its middle third (about
y 9 to 23 um), and their nets, each fanning out to the four fill buffers,
crossed the SRAM on M6 in that band. ``pins.tcl`` now alternates the read
and write data bit by bit after the address, response and handshake pins of
the L2 port, so each of the two 256-bit buses spreads over the whole
stretch. The stretch itself and every other group are unchanged. The header
was rebuilt from synthesis with this and with the far-leaf step of
``cts_post.tcl`` (run ``zsa_header-cts-1``).

The first pass converged after 10 of its 30 extra iterations, and every
incremental reroute after repair passed::

    Total          1646388        630463           38.29%             0 /  0 /  0

=================================  ==============  ==============
Figure                             Route 4         Route 5
=================================  ==============  ==============
utilization (check_floorplan)      52.1%           52.2%
placed WNS / TNS (SS, ideal)       -65.9 / -9.38   -76.8 / -15.00
after the clock tree               +3.4 / 0        -22.4 / -
hold buffers, clock tree stage     3,406           3,295
first-pass overflow                47              0
after global-route repair, setup   stopped         -4.2 ps
after global-route repair, hold    stopped         +5.0 ps (267 buffers)
=================================  ==============  ==============

The placed misses are again the response port's ready into the 256 output
registers' load select (256 of 259 endpoints). Setup and hold after repair
are the flow's global-route estimate at SS and FF; detailed routing, the
repair rounds and sign-off follow. The stage took 593 s on four threads.
