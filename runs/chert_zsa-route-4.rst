.. ----------------------------------------------------------------------------
.. chert_zsa-route-4.rst : first detailed route of the 1.56:1 outline
.. ----------------------------------------------------------------------------

chert_zsa route 4: the new outline in detailed routing
=======================================================

Trial T7 of run ``chert_zsa-grt-7`` met timing at global route (+11.6 ps
setup, hold met, no overflow), so its database went on to detailed routing
with the flow's settings for the top: ten threads and at most eight
iterations. The run was made in T7's work folder, from the same committed
flow.

The router's violations by iteration are listed below (``5_2_route`` log).

=========  ==========  ==========  ==========
Iteration  Violations  Time        Memory
=========  ==========  ==========  ==========
0          32,734      18:57       24.8 GB
1          13,038      21:12       26.7 GB
2          12,362      15:20       26.9 GB
3          6,940       20:15       26.9 GB
4          6,015       14:26       26.9 GB
=========  ==========  ==========  ==========

After iteration 4 the violations were spread over M2 to M5, most of them
end-of-line keep-outs (931 on M4, 562 on M3) and shorts (547 on M3, 383 on
M4, 343 on M2)::

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    Metal Spacing       83      0    244      0     81      0     79
    Short              343     56    547      9    383     24    215
    eolKeepOut         396      0    562      0    931      0    435

The first outline's route fell from 18,248 violations to 0 in 54 minutes
(run ``chert_zsa-signoff-3``). This one took 90 minutes for five iterations
and still held 6,015. Iteration 2 removed 5% of the violations, iteration 3
44% and iteration 4 13%. Where the markers lie was not read, since the
router writes its marker report only at iteration 5.

The run was stopped at the start of iteration 5, before the router wrote its
database, so it left no routed database.

Not run
-------

The fill, final report, GDS and sign-off of this outline were not run, so
every figure of the top in ``signoff/pending`` is still the first outline's.
