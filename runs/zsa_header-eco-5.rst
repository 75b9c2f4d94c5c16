.. ----------------------------------------------------------------------------
.. zsa_header-eco-5.rst : the header rebuilt through sign-off with the tree steps
.. ----------------------------------------------------------------------------

zsa_header ECO 5: rebuilt through sign-off with distant leaf groups split
=========================================================================

Run ``zsa_header-cts-3`` mended the header's port-skew cause at the
clock-tree stage (distant leaf groups split off their branch buffer) and
placed the ``rsp_ready`` decode at its loads, and judged both at global
route. This run takes the flow's own build of that run (``make
header-grt``) on through detailed route, the ECO, fix and swap rounds and
the views with ``make header-views``, and signs the swap round off with
``signoff run signoff/zsa_header.toml -j 4 --record``. Nothing in the
header's flow changed after run ``zsa_header-cts-3``.

Detailed route
--------------

At 12 threads, in 54 minutes (8.3 GB), markers after iterations 0 to 8::

    17,756  6,274  5,937  1,288  695  540  467  399  325

ECO rounds
----------

The ECO round moved 1 port register to another tree net; on the earlier
build its moves brought 37 port registers into the window and pushed 33
out (run ``zsa_header-grt-9``). It added,
resized or moved 112 cells and sent 948 nets to the router, which ended
with 393 markers (9,054 after its iteration 0). The fix round read
sign-off's extraction of that round; its router ended with 253 markers
(1,023 after iteration 0). The swap round followed, and the views were
written from it, one session a corner.

Sign-off
--------

``SIGNOFF FAIL`` (``report.json`` of ``build/signoff/zsa_header``): 21
checks passed; ``clocks`` failed only because its pending row no longer
had anything to hold, and that row is removed; routing, DRC, LVS, slack
and electrical stay open.

=====================================  =============================  ==============================
Sign-off figure                        Earlier flow (``grt-8``, -9)   This run
=====================================  =============================  ==============================
setup, func, SS                        -62.6 ps on 129 endpoints      -10.5 ps on 40, -0.164 ns
output setup, func, SS                 -56.1 ps on 4                  met
hold, FF                               -6.9 ps on 39                  +3.0 ps
port skew SS/TT/FF (at most 44.4)      67.6 / 56.9 / 55.7 ps          met
clock slew, TT (at most 60)            76.3 ps on 3 pins              met
slew, SS (at most 320)                 5 pins, worst 539.3 ps         3 pins, worst 342.7 ps
capacitance                            1 pin over                     met
router markers                         190                            228
LVS shorts                             23                             19
DRC beyond stock                       9                              12
static IR drop (at most 1%)            0.79%                          0.84%
power                                  -                              45.2 mW
=====================================  =============================  ==============================

The worst setup path starts at ``rsp_ready``. With the input's external
delay taken at the reference register's clock (274.3 ps), the path spends
290 ps from the pin through the decode and a chain of load-slew buffers to
its 512 loads, and the capturing ``u_response.rsp_data[37]`` clocks at
211.7 ps, so it misses by 10.5 ps. The five worst paths that sign-off
reports all end at ``u_response.rsp_data`` registers, four from
``rsp_ready`` and one from ``u_lookup.g_select[3].high[15]``; the other 35
failing endpoints were not listed.

All 228 markers and the 19 shorts stand at x 80 to 100 um, y 50 to 70 um
(215 at x 90 to 100 um, y 60 to 70 um), beside the lookup's set gates, as
in the earlier flow; the 12 DRC results beyond the stock blocks lie in the
same spot. The area in front of the request pins, which held markers
before, is clear.

Bench, gate-level simulation, coverage, mutants, equivalence, crossings, constraints and the SDC checks
passed.

The picture ``zsa_header-eco-5.png`` beside this record shows the swap
round's database.

Not run
-------

No further ECO round was made on the setup, slew and routing misses. The
top has not been rebuilt on these views: its sign-off in run
``chert_zsa-route-7`` reads them, on a layout placed and routed against the
previous header abstract, whose pins are the same.
