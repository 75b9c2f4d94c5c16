.. ----------------------------------------------------------------------------
.. integration.rst : Chert-ZSA hand-off to chip integration
.. ----------------------------------------------------------------------------

===========================
Chert-ZSA Integration Notes
===========================

1. Hand-off
===========

Chert-ZSA is delivered as one hardened block, ``chert_zsa``, which holds four
``zsa_channel`` partitions and one ``zsa_header`` partition. ``make handoff``
rebuilds every level and copies its views to ``build/handoff/LEVEL/``, with a
``SHA256SUMS`` file over all of them. Each level's folder contains the views
listed below.

================================  ==============================================
File                              Contents
================================  ==============================================
``6_final.gds``                   layout with the partitions merged (SRAMs empty)
``LEVEL.lef``                     abstract: outline, pins, obstructions by layer
``LEVEL_slow.lib``                timing model at SS, 0.63 V
``LEVEL_typical.lib``             timing model at TT
``LEVEL_fast.lib``                timing model at FF
``6_final.v``                     final netlist
``6_final.spef``                  parasitics extracted from the final layout
``LEVEL.sdc``                     constraints for the ``func`` and ``shift`` modes
================================  ==============================================

The timing models are written one corner a session, from constraints without
a driving cell, and carry the clock insertion delay of the level in their
``clk`` arcs. The SRAMs have only a typical view, so timing that passes through
them is an estimate at SS and FF.

2. Clocks, Resets and Power
===========================

``clk`` (888 ps) enters at the south-west corner and ``reg_clk`` (5.0 ns) beside
it. Both resets are asynchronous at their pins and synchronized inside. The
supply mesh is on M8 and M9 with straps 1.6 um wide at a pitch of 40 um, and a
bump is expected where each net's M9 and M8 straps cross. The positions are
those of ``signoff/chert_zsa.bumps.toml``, which ``scripts/bumps.py`` writes from
the mesh. Signal routing of the block ends at M7.

3. Top-Level Pins
=================

Every pin of ``chert_zsa`` is listed below by bus, with its edge, layer and the
span that its bits occupy along the edge, measured from the edge's west or
south end. Bits rise in the direction given under Order. The shader cores'
links sit on the north edge, each above its own channel. The L2 (AXI4) and
register ports, the clocks, resets and scan sit in the west half of the
south edge.

.. include:: pins_chert_zsa.rst

4. Port Budgets
===============

4.1 Top-level ports
-------------------

The top-level ports are timed against the mean clock arrival at the block's
registers, with the budgets below outside the block and the rest of the
888 ps period inside. Every input is driven by a ``BUFx4f_ASAP7_75t_R`` and
every output sees 4 fF.

=============  ===========  ==================  ==================
Ports          Clock        Outside, max        Outside, min
=============  ===========  ==================  ==================
``core*``      ``clk``      355 ps              0 ps
``axi_*``      ``clk``      445 ps              0 ps
``reg_*``      ``reg_clk``  2.2 ns              0 ps
``scan_*``     ``clk``      40% of the period   0 ps
=============  ===========  ==================  ==================

In mode ``shift`` every port has 40% of the 5 ns shift period outside.

4.2 Partition ports
-------------------

The partitions are hardened inside ``chert_zsa`` and are not handed off on
their own, but their budgets bound the top's wiring, and the flat timing check
holds each partition's boundary paths to them. The figures are those of the
Chert-ZSA specification, section 8.3.

===================================================  ========  ========
Ports                                                Outside   Inside
===================================================  ========  ========
``zsa_channel`` ``link_*`` inputs                    500.0 ps  388.0 ps
``zsa_channel`` ``up_req_ready``, ``up_data_ready``  488.4 ps  399.6 ps
``zsa_header`` functional inputs                     488.4 ps  399.6 ps
every other partition port                           577.2 ps  310.8 ps
every partition port in mode ``shift``               2,250 ps  2,750 ps
===================================================  ========  ========

5. RTL Freeze
=============

The RTL is frozen at commit ``91c0614``. The pins above and the budgets in
section 4 are fixed from that commit on. A later change to the RTL needs a
reason from a report, a review finding or a failing test, and a change that
moves a pin or a budget is announced to the shader-core and L2 teams with a
new version of this document.

One such change has been made. Global routing of the top overflowed with the
header near the middle of the south band, so the header moved to the band's
east end, and the south pin row was spread over the west half of the edge
instead of ending at the header's old west edge. The order of the south pins
is unchanged, and their positions are those of the table in section 3. The
north pins did not move.

A second change followed the first full pass. The top's global route
overflowed where about 1,550 nets crossed the header's shadow (run record
"chert_zsa global route 3"), and the die had grown to 400.896 x 326.16 um to
clear it. The response router now keeps the downlink registers itself, in
three banks, channels 2 and 3 sharing one, so that 264 nets reach the eastern
channels instead of 532, and the die is 400.896 x 257.04 um (1.56:1). The
changes to the ports are listed below.

=====================================  ==========================================
Item                                   Change since freeze
=====================================  ==========================================
Top pins (section 3)                   none: the table written from the placed
                                       top on the new outline is identical
Top port budgets (section 4.1)         none
Channel pins                           none
Header pins                            none
Partition budgets (section 4.2)        none yet: to be derived again from the
                                       new outline's routed wires
=====================================  ==========================================

A header with every port on its west edge, facing the top logic, was built
and routed as a trial (run record "zsa_header placement 6") and not adopted,
so the header's pin order issued at freeze stands.
