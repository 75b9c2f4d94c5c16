.. ----------------------------------------------------------------------------
.. chert_zsa-grt-10.rst : hold register north, tree rules off, GRT-0183 again
.. ----------------------------------------------------------------------------

chert_zsa global route 10: the tree's rules taken off, the same stop
=====================================================================

Run ``chert_zsa-grt-9`` stopped in global route's repair with GRT-0183 (heap
underflow in FastRoute's 3D maze pass) on the placement that holds the
response router's hold register north of the header's response pins. Sign-off's
notes on the tools report GRT-0183 cleared once a clock tree's non-default
rules were taken off. Trial T10 starts from T9's clock-tree database
(``4_cts.odb``, copied) and differs from T9 only in the global route hook,
which takes the rule off every net that has one before the first pass::

    fastroute: non-default rules taken off 182 nets

The views are the partitions' clock-tree views of T8 and T9, four threads.

Result
------

The first pass took 70 minutes (T9: 73) and ended with no overflow. The
stage's design repair (``repair_design`` on global-route parasitics) then
stopped at the same point as T9's, about 40,000 of 45,389 nets into its walk,
on another net that the repair had created::

    T9:  [ERROR GRT-0183] Net net9177: heap underflow during 3D maze routing.
    T10: [ERROR GRT-0183] Net net9413: heap underflow during 3D maze routing.

So the tree's rules do not cause this stop, and the hook's change was not
committed. The stop lies in the design repair's incremental reroute, ahead
of the timing repair, and no database is written when it stops, so the net
could not be located. The flow's default placement of the hold register
(trial T8) does not stop there.

Next
----

Trial T11 skips the stage's repair (``SKIP_INCREMENTAL_REPAIR = 1``) on the
same placement, so that the detailed route can show whether the move clears
the markers in front of the request pins (run ``chert_zsa-route-6``).
