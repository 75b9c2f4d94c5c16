.. ----------------------------------------------------------------------------
.. integration.rst : Chert-ZSA hand-off to chip integration
.. ----------------------------------------------------------------------------

===========================
Chert-ZSA Integration Notes
===========================

1. Hand-off
===========

Chert-ZSA is delivered as one hardened block, ``chert_zsa``, which holds four
``zsa_channel`` partitions and one ``zsa_header`` partition. The top's GDS
goes to chip assembly with the partitions' abstracts and budgets, so every
level is handed off with the same set of views. ``make handoff`` rebuilds
every level, has sign-off extract the parasitics of each handed-off database
in a run of its own, and then runs ``make handoff-views``, which writes the
views into ``build/handoff/LEVEL/``.

1.1 Views
---------

Each level's folder contains the files below, where ``LEVEL`` is the level's
name. Times in the timing models and constraints are in ps and capacitances in
fF.

======================  ==============  =============================  =====================================
File                    Corner or mode  Source                         Made by
======================  ==============  =============================  =====================================
``LEVEL.gds``           none            ``6_final.gds`` of the         ORFS ``do-gds``; the top has the
                                        database                       partitions' GDS merged in, and the
                                                                       SRAMs are empty cells
``LEVEL.lef``           none            ``views/LEVEL.lef``            ``write_abstract_lef`` in
                                                                       ``flow/common/abstract.tcl``, in the
                                                                       slow session
``LEVEL_slow.lib``      SS, 0.63 V      ``views/LEVEL_slow.lib``       ``write_timing_model`` in
                                                                       ``flow/common/abstract.tcl``, one
                                                                       session a corner
``LEVEL_typical.lib``   TT              ``views/LEVEL_typical.lib``    as above
``LEVEL_fast.lib``      FF              ``views/LEVEL_fast.lib``       as above
``LEVEL.v``             none            ``6_final.v`` of the database  ORFS final netlist
``LEVEL_slow.spef``     SS              ``parasitics/SS.spef`` of      ``signoff run signoff/LEVEL.toml
                                        the sign-off run               --only parasitics``
``LEVEL_typical.spef``  TT              ``parasitics/TT.spef``         as above
``LEVEL_fast.spef``     FF              ``parasitics/FF.spef``         as above
``LEVEL_func.sdc``      ``func``        ``constraints/LEVEL.sdc``      read with ``SIGNOFF_MODE=func`` on
                                                                       the database and its extraction,
                                                                       written by ``write_sdc`` in
                                                                       ``flow/common/handoff_sdc.tcl``
``LEVEL_shift.sdc``     ``shift``       ``constraints/LEVEL.sdc``      as above, with ``SIGNOFF_MODE=shift``
======================  ==============  =============================  =====================================

The database and the sign-off run of each level are listed below. A
partition's views come from its last repair round, which is also the database
that its own sign-off configuration judges and the GDS that the top merges.
Paths are relative to ``build/flow/LEVEL/``.

===============  =================================================  =========================  ===================
Level            Database                                           Variant                    Sign-off run
===============  =================================================  =========================  ===================
``zsa_channel``  ``results/asap7/zsa_channel/eco_fix/6_final.odb``  fix round (``eco_fix``)    ``handoff_signoff``
``zsa_header``   ``results/asap7/zsa_header/eco_swap/6_final.odb``  swap round (``eco_swap``)  ``handoff_signoff``
``chert_zsa``    ``results/asap7/chert_zsa/base/6_final.odb``       routed flow (``base``)     ``handoff_signoff``
===============  =================================================  =========================  ===================

The timing models are written one corner a session, from constraints without
a driving cell, and carry the clock insertion delay of the level in their
``clk`` arcs. With several corners in one session, the fast model would get
the slow corner's delays. The SRAMs have only a typical view, so timing that
passes through them is an estimate at SS and FF.

1.2 Parasitics
--------------

The parasitics are sign-off's own extraction of the handed-off database, the
one that its timing checks read, in place of the flow's single
``6_final.spef``. The ASAP7 kit has one extraction rule set, so the three
files of a level have the same content and the same SHA-256. They are named by
corner so that each pairs with its timing model. A SPEF file carries the date
of its extraction, so its SHA-256 changes with every sign-off run.

1.3 Constraints
---------------

The committed SDC of a level selects its mode from ``SIGNOFF_MODE`` and sets
each port's delays against the mean clock arrival at the level's registers,
through a reference pin that a sourced helper finds on the built tree. For
hand-off it is read in an OpenROAD session holding the final database, its
extraction and all three corners, with the clock tree marked as built, and
written back by ``write_sdc``. The written file names its reference register
and clocks directly, so it needs neither the variable nor the helper. Note
the following:

* One reference register serves all three corners, chosen nearest the mean
  arrival at each. Sign-off reads the SDC in one session a corner, so the
  register in its own timing runs can differ by corner from the one in the
  hand-off file.
* The top's session loads the SRAMs' typical views in every corner, as
  sign-off does, so that the SRAM derates of the top's SDC are kept for a
  flat read. A derate on an SRAM is written once for each corner's copy of
  its library, and the repeated lines are identical.

1.4 Manifest and checks
-----------------------

``MANIFEST.tsv`` lists every file with its view, corner or mode, source, the
step that made it and its SHA-256, after a header line for each level that
gives its database, the database's SHA-256 and its sign-off run.
``SHA256SUMS`` holds the same sums in the form that ``sha256sum -c`` reads.
Both are written last, so a folder without them is incomplete.

``make handoff-views`` builds nothing and stops, leaving no manifest, when any
of the following holds:

* a view or its source is missing or empty;
* a sign-off run's report does not list the level's database, or lists it
  with another SHA-256 than the database has now;
* a sign-off run's parasitics check did not pass;
* a file that a sign-off run read (for example a partition's abstract or GDS
  read by the top's run, or the level's SDC) has changed since that run;
* the folder holds a file that the manifest does not list.

It reads ``FLOW_BUILD`` (default ``build/flow``) and each level's sign-off run
(default ``build/flow/LEVEL/handoff_signoff``, or the folder named by
``FLOW_HANDOFF_SIGNOFF_LEVEL``). It writes only ``FLOW_HANDOFF`` (default
``build/handoff``) and the scratch folder ``FLOW_HANDOFF_WORK`` (default
``build/handoff-work``), which holds the ORFS logs of the constraint
sessions.

2. Clocks, Resets and Power
===========================

2.1 Clocks
----------

``clk`` (888 ps) enters at the south-west corner of the south edge and
``reg_clk`` (5.0 ns) beside it. The top's trunk of SLVT buffers runs north
along the west edge and east under the channels to the middle of the channel
row. Arms of equal length leave its end for the four channel clock pins, and
one arm runs down the west edge of the header's shadow to the header's clock
pin. ``reg_clk`` reaches only the register port's own registers in the top
logic.

The top times each partition with the clock insertion delay of its timing
model, which is the mean of the clock pin's minimum and maximum clock tree
paths at SS. The latencies below are at SS. The partitions' figures are read
from their handed-off models, and the top's at its clock-tree stage on the
flow's outline (run record "chert_zsa global route 6", trial T3).

================  ===========================  ==============================
Partition         Top, clock pin to its pin    Inside, its pin to registers
================  ===========================  ==============================
``zsa_channel``   291.2 to 292.3 ps            271.3 ps
``zsa_header``    264.2 ps                     243.0 ps
================  ===========================  ==============================

The header's figure inside is that of its swap round, whose clock pin now
stands at the middle of its west edge. The top's own registers arrive at 473
to 536 ps at that stage, and the port budgets of section 4 are counted from
each side's own mean arrival. The clock budget of the Chert-ZSA specification, section 10, is
not yet met (at most 300 ps in the top and 260 ps in each partition).

2.2 Resets
----------

Both resets are active low and asynchronous at their pins, and each is
synchronized in its own clock domain. ``rst_n`` must be held low for at least
three ``clk`` cycles, and ``reg_rst_n`` for at least one ``reg_clk`` cycle. The
core domain leaves reset within 8 ``clk`` cycles after ``rst_n`` rises at the
pin. The effect of each reset
alone, in mid-traffic, is given in the Chert-ZSA interface, section 7.8.

2.3 Supplies
------------

The supply mesh is on M8 and M9 with straps 1.6 um wide, a VDD and VSS pair
every 10 um on M8 and every 20 um on M9, and a bump is expected every 40 um
in each direction where a net's M9 and M8 straps cross. The positions are
those of ``signoff/chert_zsa.bumps.toml``, which ``scripts/bumps.py`` writes
from the mesh and the die height of ``flow/chert_zsa/config.mk``. Signal
routing of the block ends at M7. The channel's supply pins are its M5 straps,
a pair every 2.7 um, and the header's its M6 straps, a pair every 10.8 um.
The top's M6 straps land on the channels' M5 pins and its M7 straps on the
header's M6 pins.

The static drop limit of 3% per rail is shared between the levels as listed
below, with each level's current at 0.63 V from its power at SS (section 11.1
of the specification) and the drop measured on its handed-off layout.

===============  ============  =========  ===============  ==========================================
Level            Power         Current    Share of drop    Measured
===============  ============  =========  ===============  ==========================================
``zsa_channel``  26.61 mW      42.2 mA    1%               0.25% (sign-off)
``zsa_header``   44.45 mW      70.6 mA    1%               0.78% (sign-off)
``chert_zsa``    157.84 mW     250.5 mA   2%               2.05% with the partitions' current spread
                 in all                                    over their pins (miss); 4.22% in
                                                           sign-off's solver, which draws each
                                                           partition from one node
===============  ============  =========  ===============  ==========================================

The top's figures are those of the first outline (run ``chert_zsa-signoff-3``).
The SRAM part of every figure is an estimate, as section 2.4 explains.

2.4 SRAM views
--------------

The 22 SRAMs (16 ``fakeram_256x64`` in the channels, four ``fakeram_256x128``
and two ``fakeram7_256x32`` in the header) are abstract models. Their Liberty
has a typical corner only, so every path through an SRAM is timed with
typical delays at SS and FF, with the derates of the constraints. Their GDS
cells are empty, so DRC and LVS see only their pins and obstructions. Sign-off
adds the SRAM power that the requirements assume (2.5, 4.0 and 1.5 mW per
macro) to the model's own power, so the power and drop figures above count
both. A real memory compiler's views replace them at chip assembly, and the
SRAM timing, power and drop must then be checked again.

2.5 Software rules
------------------

The driver must keep to the rules below. Each is stated in full in the
Chert-ZSA interface, sections 5.3 and 7.

- A flush or invalidate is started by a write to the header's ``CONTROL`` word
  (bit 0 flush, bit 1 invalidate) and is complete when ``STATUS`` bit 0 (done)
  reads 1. A ``CONTROL`` write while ``STATUS`` bit 1 (busy) is set is ignored,
  so software waits for busy to clear before it starts another.
- A flush covers every store accepted before ``reg_req`` rose for its
  ``CONTROL`` write. When done reads 1, their tiles and headers are in memory.
- Before it loads tiles whose header lines another agent wrote in memory,
  software must issue an invalidate and wait for done, since a flush leaves
  clean lines valid.
- ``rst_n`` discards every accepted command and every dirty header line, so
  software flushes before it resets the core domain if the stored tiles are
  to be read back. Descriptors are zero after ``rst_n`` and must be written
  again.
- A register write whose ``reg_ack`` was lost to a reset may act twice, so a
  write of 1 to a W1C bit or to ``CONTROL`` is repeated only after ``STATUS``
  has been read.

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

The partitions are hardened inside ``chert_zsa``. Their budgets, written into
each partition's hand-off constraints (section 1.3), bound the top's wiring,
and the flat timing check holds each partition's boundary paths to them. The
figures are those of the Chert-ZSA specification, section 8.3.

===================================================  ========  ========  ===========
Ports                                                Outside   Inside    Outside,
                                                                         min
===================================================  ========  ========  ===========
``zsa_channel`` ``link_*`` inputs                    500.0 ps  388.0 ps  0 ps
``zsa_channel`` ``up_req_ready``, ``up_data_ready``  488.4 ps  399.6 ps  0 ps
``zsa_header`` functional inputs                     488.4 ps  399.6 ps  20 ps
every other partition port                           577.2 ps  310.8 ps  0 ps
every partition port in mode ``shift``               2,250 ps  2,750 ps  as in func
===================================================  ========  ========  ===========

The minimum is the hold side of the budget: an input arrives no earlier than
that long after the mean clock arrival of the partition's registers.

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
Header pins                            every port moved to the west edge, on M4
                                       and M6 in bus order: L2, register bus,
                                       clock, reset and scan, requests,
                                       responses, OPEN lanes from south to
                                       north, with the L2 read and write data
                                       bits alternating (run records
                                       "zsa_header placement 6" and "zsa_header
                                       global route 5"); the names and widths
                                       are unchanged
Header outline                         171.936 x 95.04 um, from 177.12 x
                                       101.52 um, on the die's south edge
Partition budgets (section 4.2)        maximum delays derived again on the
                                       placed new outline and kept (run record
                                       "chert_zsa global route 8"); the header's
                                       functional inputs get a minimum of 20 ps
                                       instead of 0 (specification, section
                                       8.3); the routed outline has not
                                       confirmed them
=====================================  ==========================================

The header's ports moved because its responses and OPEN lanes left its north
edge into the 4.32 um channel under the channels, where the top's global route
overflowed 18,079 times (run record "chert_zsa global route 6"). The header's
pins face the top logic now, and the top's global route ends with no overflow
on them. The header's pins are internal to ``chert_zsa``, so no team outside
the block sees this change.
