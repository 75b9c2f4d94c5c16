.. ----------------------------------------------------------------------------
.. chert_zsa-ir-2.rst : top drop, solver draw points and channel M6 pairs
.. ----------------------------------------------------------------------------

chert_zsa IR drop 2: where the solver draws and what holds channel 3
=====================================================================

Run ``chert_zsa-signoff-3`` read 4.22% on VDD and 3.93% on VSS from
sign-off's drop solver, and 2.05% from the project's own check
(``make ir-partitions``) over channel 3's west supply pins, against the top's
2% share. This run reads where the solver draws each partition's current,
tries abstracts whose supply pins are the top's real via points, and traces
the 2.05% to its layer. Every trial ran on copies of that run's database and
sign-off output. Nothing here was routed.

Draw points
-----------

The solver's ``ir/VDD.current.csv`` and ``VSS.current.csv`` hold one node for
each hardened partition on M1, tied by 1 mOhm to the centre of every supply
pin shape of its abstract. ``write_abstract_lef`` writes one rectangle for
each whole strap, so every centre lies on the partition's middle line:

==============  =====  ===================================  =====================  ========
Instance        Net    Node (um)                            Tied to                Current
==============  =====  ===================================  =====================  ========
``u_channel*``  VDD    (x0 + 47.47, 248.40)                 35 M5 strap centres    42.2 mA
``u_channel*``  VSS    (x0 + 47.28, 248.40)                 35 M5 strap centres    42.2 mA
``u_header``    VDD    (310.18, 59.22)                      10 M6 strap centres    70.6 mA
``u_header``    VSS    (310.18, 58.83)                      10 M6 strap centres    70.6 mA
==============  =====  ===================================  =====================  ========

The header's 70.6 mA thus enters the top's grid on its centre line, 6.5 to
8.3 mA at each of ten points, which gives the 4.22%.

Via-point abstracts
-------------------

A trial script wrote each partition's abstract with only the patches where
the top's supply vias land on its pins (945 and 945 on each channel, 320 and
330 on the header), found by query on the top database. Sign-off's IR check
alone, on a copy of the top's configuration that names those abstracts and
a DEF of the routed top, then passed::

    VDD 0.586% (3.69 mV) at a top clock buffer (106.5, 3.5 um)
    VSS 0.487% (3.07 mV) at a top clock buffer (218.9, 88.0 um)

That figure is a lower bound at the partitions, not a sign-off figure for
them. The 1 mOhm ties join every patch of a partition as if its own grid had
no resistance, and the current then moves to the patches nearest the bumps
(one header patch carried 3.5 mA against a mean of 0.22 mA). The abstracts
must also be the ones that the top is built with, which needs two passes of
the top's floorplan, so they are not in the flow. The ``tool:`` row stays.

Channel 3's west supply pins
----------------------------

Rebuilding the grid with the unchanged ``flow/chert_zsa/pdn.tcl`` on a copy
of the routed top gave the same vias and the same 2.05% (12.92 mV) at
(312.49, 232.51 um), channel-local x = 9.66 um, the strap over the west SRAM
column, which carried 25.8% of the channel's VDD current in its own sign-off.
Setting one layer's resistance near zero at a time, M5 alone took the drop to
3.92 mV, V5 saved 0.5 mV and M6 to M9 about 3 to 4 mV each. The current runs
along the channel's 0.12 um M5 pin for up to 2.7 um to the next crossing of
the top's M6 pairs, which come every 5.4 um.

A channel grid in ``pdn.tcl`` that draws its own M6, the core's 0.288 um pair
in phase with the core grid (found from the channels' height) and a 0.16 um
pair midway, with M6 to M7 vias, was tried on a rebuilt copy of the routed
grid:

=========================================  =============  ===============  ======
Grid                                       Worst channel  Header VDD/VSS   Result
=========================================  =============  ===============  ======
As routed (run ``chert_zsa-signoff-3``)    2.05%          1.26 / 1.27%     FAIL
With the 0.16 um pair                      1.24%          1.26 / 1.27%     PASS
With 0.288 um pairs every 2.7 um           1.14%          1.26 / 1.27%     PASS
=========================================  =============  ===============  ======

Sign-off's grid check passed 7 of 7 on the patched copy. The extra pair takes
about 216 of the 2,295 M6 tracks across a channel from the buses that cross
the header's shadow (section 9.2 of the specification). It went into the flow,
and on the 1.56:1 outline global route then left 2,346 overflows on M6 over
the channel band (run ``chert_zsa-grt-5``), so it was taken out again, and
the 2.05% stays open.

Not checked
-----------

- The patched grid has not been routed, so its DRC and its cost in global
  routing are not measured.
- The project check takes each channel's current shares from the channel's
  own sign-off, where each SRAM's current is drawn at the centre of its pins,
  the same one-node model one level down. Most of the 9 mV in M5 may come from
  that model. This was not measured.
