.. ----------------------------------------------------------------------------
.. zsa_header-grt-8.rst : header rebuilt with the 20 ps input hold budget
.. ----------------------------------------------------------------------------

zsa_header global route 8: the input hold budget, rebuilt to sign-off
=====================================================================

The header was rebuilt from synthesis (``make header-views``, four threads,
twelve for detailed routing) at commit ``d789ddd``, which gives its functional
inputs a hold budget of 20 ps (run ``zsa_header-grt-7``), through global
route, detailed route, the ECO, fix and swap rounds and its views, and then
signed off (``signoff run signoff/zsa_header.toml -j 4 --record``). The sign-off
configuration's port entries were brought to the same budget at commit
``135987e``, before the sign-off run. The picture ``zsa_header-grt-8.png``
beside this record shows the swap round's ``6_final.odb``; the solid band
along the west edge is the port and hold buffers in front of the pins.

Stages
------

==========================================  ===============  ===============
Figure                                      Run grt-7        This run
==========================================  ===============  ===============
hold buffers, clock-tree stage              2,169            1,326
hold buffers in the database after global   3,298            2,708
route
setup at SS after global route (flow)       -51.2 ps         -41.7 ps
markers after detailed route (8 iter.)      2,088            666
ECO round: hold buffers                     -                231
ECO round: setup at SS, port skew (est.)    -                -17.6 ps, 62.7 ps
markers at the end of the ECO round         -                486
markers at the end of the fix round         -                190
==========================================  ===============  ===============

The budget took 18% of the hold buffers away (``mem_r_data`` 535 to 297, the
OPEN lanes 432 to 168, ``req_data`` 639 to 504), and the route's markers fell
by two thirds. About 2,450 hold buffers still
stood within 20 um of the west edge after global route, 504 of them on
``req_data`` and 387 behind ``u_request`` registers, so the port registers
themselves clock more than 20 ps after the mean: ``u_request.close_data``
read -46.8 ps of hold at global route.

Sign-off
--------

::

    SIGNOFF FAIL zsa_header (not signed off): 21 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

=================================  ==================  ==================
Figure                             Run eco-3           This run
=================================  ==================  ==================
setup, func SS                     -44.2 ps (181)      -62.6 ps (129)
output setup, func SS              -20.2 ps (26)       -56.1 ps (4)
hold, func FF                      -20.5 ps (85)       -6.9 ps (39)
port skew at SS                    61.3 ps             67.6 ps (88 over)
clock slew at TT                   -                   76.3 ps (3 pins)
router markers, LVS shorts         13, 5               190, 23
DRC markers beyond stock           2                   9
signal slew, capacitance at SS     1 pin, 0            5 pins, 1 pin
IR drop                            0.81%               0.79%
=================================  ==================  ==================

The worst setup path runs from ``rsp_ready`` to ``u_response.rsp_data[202]``
and the worst hold path from ``u_response.skid_data[211]`` to
``u_response.rsp_data[211]``, and the port-skew misses are the response
registers (``u_response.rsp_data[155]`` at 347 ps against a mean of
279.5 ps at SS): the 263-bit response register's leaves clock late, as in
run ``zsa_header-eco-3``, and the fix round's hold buffers on its inputs
cost setup on the same registers (down to -37.5 ps in its own estimate).
The markers and shorts lie in two places: x 85 to 99 um, y 51 to 66 um
beside the lookup's set gates, and x 5 to 7 um, y 61 to 68 um in front of the
request pins. The worst signal slews are on the fix round's split buffers
(``u_array/eco_fix_split_012079/A``, 539 ps at SS) and the clock slew on a
lockup latch (``scan_lockup_65/CLK``). ``runs/signoff.csv`` holds this run's
figures, and ``signoff/pending`` gives them.

Next
----

The response register's branch is the cause of the setup, hold and
port-skew misses. Its leaves need to arrive within the port window at the
clock-tree stage, before hold repair and the port moves of the ECO round
pile onto the same pins.
