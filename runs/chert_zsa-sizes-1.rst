.. ----------------------------------------------------------------------------
.. chert_zsa-sizes-1.rst : cells of every level by unit
.. ----------------------------------------------------------------------------

chert_zsa sizes 1: cells of every level by unit
===============================================

The flow's synthesis gives 33,831 cells per channel, 22,635 for the header and
30,984 for the top logic, 188,943 in all against the requirements' 115,000,
and the top is 2.6 times its 12,000 estimate. The sizes had been measured only
per level, so no unit could be held to its estimate. This run breaks every
level down by the units of the specification's unit table, from synthesis and
from the final netlist of the layout that each level hands off.

Method
------

``make unit-cells`` runs three steps. ``unit-synth-LEVEL`` repeats each level's
synthesis with the flow's own sources, settings, Liberty and ABC script in a
folder of its own (``build/units/synth``), with one change: a canonicalize
hook (``flow/common/unit_hierarchy.tcl``) keeps every unit instance as a module,
so that ``synth -flatten`` flattens everything below a unit into it and Yosys
``stat`` reports each unit. ``unit-netlist-LEVEL`` takes each layout's
``6_final.v``, or writes one from its database when it is missing.
``scripts/unit_cells.py`` then counts the three netlists of each level, reads
each unit's estimate from the specification's unit table (section 3.1) and
writes ``doc/cells_by_unit.rst``, which the specification's section 3.5
includes.

The inputs were the main build's runs of this revision: each level's
``base/1_2_yosys.v``, the channel's ``eco_fix`` round, the header's
``eco_swap`` round and the top's routed ``base`` database. The hook kept 11
modules in the channel (the address generator inside the command queue named
by ``ZSA_UNIT_PATHS``), 9 in the header and 22 in the top::

    unit_hierarchy: 11 unit modules kept in zsa_channel
    unit_hierarchy: 9 unit modules kept in zsa_header
    unit_hierarchy: 22 unit modules kept in chert_zsa

The flat netlists have no unit boundary, so their cells are placed by a rule.
Registers, clock gates and SRAMs go by their instance path. Every other cell
goes to the unit of the registers, clock gates or SRAMs that its output reaches,
nearest first, and logic reaching only ports or partition pins to the unit of
the registers that feed it. The cells that the flow adds after synthesis go to
rows of their own, by the name prefixes that ORFS and the ECO scripts give
them, as listed below.

==============  ==================================================================
Row             Name prefixes
==============  ==================================================================
clock tree      ``clkbuf_``, ``clkload``, ``delaybuf_``, ``clock_delay_``,
                ``clock_trunk_``, ``eco_clock_buffer_``
hold buffers    ``hold``, ``eco_fix_hold_``
port buffers    ``input``, ``output``, ``eco_port_buffer_``, ``eco_fix_port_``
repair buffers  ``place``, ``rebuffer``, ``wire``, ``load_slew``, ``max_length``,
                ``max_cap``, ``split``, ``clone``, ``fanout``, ``eco_fix_split_``
==============  ==================================================================

The same rule also gives each hold buffer the unit that it feeds, which is
reported after the results.

Results
-------

The script's summary, with the level logic outside every unit::

    zsa_channel
      kept          total  37002: address generator 1731, command queue 6955, compressor 12354, decompressor 8836, level logic 61, link interface 5930, staging buffer 1135
      synthesis     total  33831: address generator 1614, command queue 4182, compressor 13351, decompressor 8935, level logic 15, link interface 4745, staging buffer 989
      final         total  44042: address generator 1492, clock tree 1989, command queue 4001, compressor 12410, decompressor 8168, hold buffers 7486, level logic 10, link interface 4354, port buffers 1228, repair buffers 2058, staging buffer 846
    zsa_header
      kept          total  24041: level logic 97, lookup pipeline 6810, miss and write-back 6852, ordering tracker 7060, request and response 3222
      synthesis     total  22635: level logic 18, lookup pipeline 6258, miss and write-back 5520, ordering tracker 6983, request and response 3856
      final         total  32400: clock tree 2082, hold buffers 5163, level logic 11, lookup pipeline 6396, miss and write-back 5064, ordering tracker 6485, port buffers 1314, repair buffers 2382, request and response 3503
    chert_zsa
      kept          total  34034: AXI arbiter and router 7540, header request arbiter 1789, level logic 116, link pipeline 23980, registers 609
      synthesis     total  30984: AXI arbiter and router 5892, header request arbiter 2281, level logic 95, link pipeline 22108, registers 608
      final         total  46768: AXI arbiter and router 5541, clock tree 1921, header request arbiter 2116, hold buffers 7771, level logic 93, link pipeline 20817, port buffers 2856, registers 592, repair buffers 5061

The synthesis totals equal the flow's own cell reports (``synth_cells.txt``)
exactly, and the kept-unit totals equal the ``stat`` reports of their runs,
which the script checks. The levels compare with their estimates as follows.

================  ==========  ==========  ==========  ==========  ===========
Level             Estimate    Kept units  Synthesis   Final       Synth./est.
================  ==========  ==========  ==========  ==========  ===========
``zsa_channel``   21,000      37,002      33,831      44,042      1.61
``zsa_header``    19,000      24,041      22,635      32,400      1.19
``chert_zsa``     12,000      34,034      30,984      46,768      2.58
All levels        115,000     206,083     188,943     255,336     1.64
================  ==========  ==========  ==========  ==========  ===========

The top's excess is its link pipeline, 22,108 cells against 4,000. Of its
7,458 flip-flops, each channel has 1,003 in the two-entry skid buffers of its
link stage and 861 in the uplink heads beside the arbiters, where the estimate
counted one register stage per link. The channel's excess is in its
compressor and packer (13,351 against 6,000, 2,555 flip-flops), its
decompressor (8,935 against 4,500, 1,854 flip-flops) and its command queue,
which holds the two slot sequencers' block state (4,182 against 2,000). The
header is 1.19 times its estimate, with only the lookup pipeline over 1.5
times (6,258 against 4,000), because its 1,280 bits of set state are
flip-flops. The specification's section 3.5 gives the reasons unit by unit.

Hold buffers are the largest part of the growth after synthesis. By the unit
that they feed they fall as follows::

    zsa_channel  compressor 1931, command queue 1568, decompressor 1485, link interface 1445, staging buffer 928, address generator 122, level logic 7
    zsa_header   lookup pipeline 1805, miss and write-back 1649, request and response 1088, ordering tracker 618, level logic 3
    chert_zsa    link pipeline 5336, AXI arbiter and router 1978, header request arbiter 324, registers 128, level logic 5

Checks
------

The two lines that ``make checks-bad`` adds were run as make expands them. The
counter, given ``tests/checks/unit_cells_bad.v``, a channel netlist whose
flip-flop has positional connections, failed as they expect::

    unit_cells: FAIL: tests/checks/unit_cells_bad.v:16: positional connection on u_cmd_queue.count[0]$_DFF_P_

Before the top's reset synchronizer was listed as level logic, the counter
stopped on it (``chert_zsa: instance u_reset_sync of u_reset_sync.cell belongs
to no unit``), so an instance that no unit names cannot pass unseen. A missing
netlist also fails (``unit_cells: FAIL: missing netlist``), and so does a unit
that the specification's table lacks (``unit 'registers' of chert_zsa is not
in the table of section 3.1``, on a copy with that row renamed).

The netlist path from a database was run once by hand on the channel's
``eco_fix`` database (``write_verilog -remove_cells`` as in ``unit-netlist``),
and gave the same 44,042 cells by unit as its ``6_final.v``. ``make
unit-netlist-LEVEL`` itself did nothing on this build, since every layout had
its ``6_final.v``.

Not done: the whole of ``make checks-bad`` was not run, only its two
``unit_cells`` lines, because its flat timing runs take more threads than this
run had. The breakdown rests on the rule above, which is a convention: a cell
shared by two units is counted once, in the nearer, and the kept-unit column
shows how a module count would split the same logic.
