.. ----------------------------------------------------------------------------
.. chert_zsa-route-6.rst : hold register north, detailed route markers moved
.. ----------------------------------------------------------------------------

chert_zsa route 6: the crossing cleared, the markers moved north
=================================================================

Trial T11 is trial T10 of run ``chert_zsa-grt-10`` (the response router's
hold register in the east bank's fence, north of the header's response
pins) with global route's repair skipped (``SKIP_INCREMENTAL_REPAIR = 1``),
which is where T9 and T10 stopped with GRT-0183. It is a routability trial
only: at the end of global route it held -55.5 ps of setup at SS on 6
endpoints, 31 hold misses and 339 slew misses, which the repair would have
mended (T8 ended its repair at +11.0 ps with none). Detailed route ran at
eight threads with a marker report after every iteration, on a machine shared
with the header's repair rounds and sign-off.

Global route
------------

The first pass ended with no overflow after 73 minutes, as T9's and T10's
did.

Detailed route
--------------

The box in front of the header's request and response pins is the one of
run ``chert_zsa-route-5`` (x 200 to 227 um, y 40 to 106 um), and its core
the crossing of the two buses (x 210 to 225 um, y 50 to 70 um).

=====================================  ===============  ===============
Markers after iteration 1              T8 (route-5)     T11
=====================================  ===============  ===============
whole die                              12,607           13,563
box x 200 to 227, y 40 to 106 um       8,123            10,825
crossing x 210 to 225, y 50 to 70 um   5,433            102
rest of the die                        4,484            2,738
=====================================  ===============  ===============

Iteration 0 ended with 30,192 markers (T8: 31,562). The crossing in front
of the request pins cleared, but the markers moved north, to where the hold
register now stands in the east bank's fence: 4,694 in the 20 um bin at x
200, y 80 um, 2,836 at x 200, y 60 um and 1,734 at x 220, y 80 um. The nets
named there are the register's own logic (12,565 entries of synthesized
nets), ``rsp_data`` (3,835), the link registers' ``up_data_data`` (781) and
OPEN lines (578) of channels 2 and 3, and ``dn_data_data`` (286).

Cause
-----

Every one of the header's 1,408 signal pins stands on its 95 um west
edge, and the top logic's fence ends 4.32 um from it, at x = 222.48 um. The
response bus, its 261-bit hold register, the east link registers and the
east bank all meet in the 25 um in front of that edge, wherever the
register stands. Moving the register north took the crossing away but
filled the east end of the bank's fence instead (1,270 registers and gates
in it, 587 of 2,144 um2). The next trial keeps the register where the flow
has it and keeps cells back from the header's west edge, so that the pins'
escapes get their own channel, with the band's width derived from the pins
on that edge.

Stopped
-------

The route was stopped after iteration 1 (and its report), so that the
machine could serve the header's sign-off and CI. The placement is not
adopted; ``flow/chert_zsa/layout.tcl`` keeps the register in the south band.
