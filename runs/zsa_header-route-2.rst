.. ----------------------------------------------------------------------------
.. zsa_header-route-2.rst : header detailed route in two saved parts
.. ----------------------------------------------------------------------------

zsa_header detailed route 2: two parts, 116 violations left
===========================================================

The header's detailed route starts from the global route of run
``zsa_header-grt-3`` (no overflow) and now runs in parts that each write
``5_2_route.odb`` (``flow/flow.mk``, ``flow/common/continue_route.tcl``), so
that a stop loses one part and not the route. Both parts ran on 11 threads.

Continuing on a saved route
---------------------------

A plain ``detailed_route`` on a routed database runs its first three passes in
incremental rip-up mode, which skips every net that already has wires. The
continuation therefore steps the router's own default passes one by one
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each). Two
problems showed on the way:

* A pass near markers finds none on a database just read. A trial on the
  routed channel's ECO database, which holds 5 markers, reported 0 after
  such a pass and changed nothing, so each part opens with pass 2 or 17,
  which reroutes every net in its window.
* The first stepped pass counts as the router's initial pass and aborted in
  ``drt::FlexDR::initDR_mergeBoundaryPin`` (``Assertion '__n <
  this->size()' failed``), since only a full run prepares the boundary pins
  it reads. A step near markers, which finds none and changes nothing, now
  takes the initial pass's place.

Passes
------

The first part repeated the first two passes of run ``zsa_header-route-1``
exactly (21,052 and 8,007 violations). The second part then stepped passes 2
to 4 on the saved route::

    continue_route: opening step left 0 violations
    continue_route: pass 2 left 699 violations
    continue_route: pass 3 left 167 violations
    continue_route: pass 4 left 116 violations

================  ==========  ==========  ===========================
Part and pass     Violations  Elapsed     Run zsa_header-route-1
================  ==========  ==========  ===========================
1: pass 0         21,052      28 min      21,052 (32 min, 8 threads)
1: pass 1         8,007       49 min      8,007 (62 min)
2: pass 2         699         44 min      6,783 (50 min)
2: pass 3         167         9 min       3,075 (60 min)
2: pass 4         116         6 min       (stopped at 2,908)
================  ==========  ==========  ===========================

Stepped on the saved route, pass 2 left a tenth of the violations that the
same pass left inside one run. The cause was not traced: the stepped pass
runs as iteration 1 of its session, with the track assignment redone on the
routed database.

After the first part the 8,007 markers lay mostly in two places: between the
tag SRAMs (x = 80 to 111 um, y = 10 to 50 um, the compare logic) and between
the low data pair (x = 137 to 159 um), about 2,300 and 2,500. Of the 116 left,
17 are shorts (M6 6, M3 5, M2 4) and 63 metal spacing.

The route ends after part 2 (``FLOW_ROUTE_LAST_PART``), since the later
passes took 6 to 9 minutes but a third part must open with a pass that
reroutes every net (44 minutes here) before the final stage, views and
sign-off. A later part would do better to open with an incremental pass
(rip-up mode 3), which keeps every routed net and finds the markers; that
was not tried.
