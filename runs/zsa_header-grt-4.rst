.. ----------------------------------------------------------------------------
.. zsa_header-grt-4.rst : header global route with every port west
.. ----------------------------------------------------------------------------

zsa_header global route 4: the west SRAM column as a wall
==========================================================

The clock-tree database of runs ``zsa_header-place-6`` and
``zsa_header-cts-1`` (171.936 x 95.04 um, every port on the west edge) was
taken into global routing. The first pass left 47 overflows after its 30
extra iterations, all horizontal::

    M2              227056        101184           44.56%             1 /  0 /  1
    M4              294868        126608           42.94%             1 /  0 / 39
    M5              360485         79168           21.96%             0 /  1 /  3
    M6              416861        189643           45.49%             1 /  0 /  4
    Total          1646454        659686           40.07%             3 /  1 / 47
    [WARNING GRT-0115] Global routing finished with congestion.

and the flow's incremental reroute after the slew repair stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every one of the 44 congested gcells of the report lies over the west-most
data SRAM (``u_way0_high``, x 19.9 to 36.6 um): 28 at y 10 to 20 um, whose
nets are the L2 read data (``mem_r_data``) on their way to the four fill
buffers, and 11 at y 80 to 90 um, at the SRAM's top end below the 5.64 um
north strip, where the response and OPEN lanes enter. Over an SRAM only M6
runs east-west, so every net from a west-edge pin to the logic east of the
west pair crosses that column on M6 or in the strip. With the responses and
OPEN lanes on the north edge, as before, 420 of those nets entered from
above and never crossed it.

Three changes were tried from here, each in a work folder of its own:

- the same database with 100 extra iterations instead of 30, stopped after
  40 iterations without reaching zero;
- the L2 read and write data pins interleaved bit by bit within the L2
  stretch, so that the read data's crossing spreads over the whole stretch
  instead of its middle third (adopted, run ``zsa_header-grt-5``);
- that, and the data SRAMs 1.056 um lower, on the lowest M4 track step above
  the core edge, for a wider north strip. It stopped in the floorplan
  (``ODB-0359``, a firm macro cannot be moved after ``place_macro_at``) and
  was not pursued once the second change had routed.

Not run on this database: detailed routing.
