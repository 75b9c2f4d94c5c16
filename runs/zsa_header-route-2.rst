.. ----------------------------------------------------------------------------
.. zsa_header-route-2.rst : header detailed route in two saved parts
.. ----------------------------------------------------------------------------

zsa_header detailed route 2: the second part did not repair the route
=====================================================================

The header's detailed route starts from the global route of run
``zsa_header-grt-3`` (no overflow) and now runs in parts that each write
``5_2_route.odb`` (``flow/flow.mk``, ``flow/common/continue_route.tcl``), so
that a stop loses one part and not the route. Both parts ran on 11 threads.
The route then went through the final stage to GDS and to a full sign-off
run (``zsa_header-signoff-1``).

Continuing on a saved route
---------------------------

A plain ``detailed_route`` on a routed database runs its first three passes in
incremental rip-up mode, which skips every net that already has wires. The
continuation therefore steps the router's own default passes one by one
(``detailed_route -single_step_dr``, then ``drt::step_dr`` for each):

* A pass near markers finds none on a database just read. A trial on the
  routed channel's ECO database, which holds 5 markers, reported 0 after
  such a pass and changed nothing, so each part opens with pass 2 or 17,
  which reroutes every net in its window.
* The first stepped pass counts as the router's initial pass and aborted in
  ``drt::FlexDR::initDR_mergeBoundaryPin`` (``Assertion '__n <
  this->size()' failed``), since only a full run prepares the boundary pins
  it reads. A step near markers, which finds none, now takes its place.

Passes
------

The first part repeated the first two passes of run ``zsa_header-route-1``
exactly (21,052 and 8,007 violations, 28 and 49 minutes). The second part
stepped passes 2 to 4 on the saved route, and the router reported::

    continue_route: opening step left 0 violations
    continue_route: pass 2 left 699 violations
    continue_route: pass 3 left 167 violations
    continue_route: pass 4 left 116 violations

These counts were wrong. Sign-off's routing check found 6,014 router-rule
violations in the final layout (1,206 shorts), and ``drt::check_drc`` over
one 20 um box between the tag SRAMs (x = 100 to 120 um, y = 20 to 40 um)
found 1,699 on the first part's database and 1,698 on the second's. The
stepped passes left the violations where they were and counted only part of
them. The cause inside the router was not traced.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
part 1, router's count         8,007 (after pass 1)
part 2, router's count         116 (after pass 4)
check_drc, one box, part 1     1,699
check_drc, one box, part 2     1,698
sign-off, final layout         6,014 router-rule violations, 240 LVS shorts
=============================  ==========================================

After the first part the 8,007 markers lay mostly in two places: between the
tag SRAMs (x = 80 to 111 um, y = 10 to 50 um, the compare logic) and between
the low data pair (x = 137 to 159 um), about 2,300 and 2,500. Sign-off's
violations lie in the same places.

Next
----

The stepped continuation is not a working route, and the flow's later parts
now run ``detailed_route`` again on the saved route instead. A trial of that
on the first part's database, outside the flow on 10 threads, showed the
incremental passes finding the markers and the first pass near markers
repairing them::

    [INFO DRT-0199]   Number of violations = 9447.    (pass 0, 22 min)
    [INFO DRT-0199]   Number of violations = 9447.    (pass 1, 25 min)
    [INFO DRT-0199]   Number of violations = 9447.    (pass 2, 20 min)
    [INFO DRT-0199]   Number of violations = 4220.    (pass 3, 54 min)

The trial was stopped in pass 4 with the session. The three incremental passes
cost about 70 minutes on each later part. The header's route, final stage and
sign-off in this run are therefore the first part's route with its
violations, not a finished route.
