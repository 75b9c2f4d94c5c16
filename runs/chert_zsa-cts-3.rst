.. ----------------------------------------------------------------------------
.. chert_zsa-cts-3.rst : top clock trunk and tree on the 1.56:1 outline
.. ----------------------------------------------------------------------------

chert_zsa clock tree 3: a trunk to the middle of the channel row
=================================================================

The first pass fed the partitions from a trunk along the link register strip
and held the top's registers back behind 16 delay cells at the root, so that
they met the partitions' registers at about 795 ps. The revised budget gives
the top at most 300 ps to each partition clock pin and to the top's local
trees, and removes every delay cell from the path that all sinks share.

The new structure is built by ``flow/chert_zsa/cts_pre.tcl`` and
``cts_post.tcl``. The trunk runs from the clock pin at the south-west corner
north along the west edge and east under the channels to the middle of the
channel row. The top's registers and clock gates hang on the trunk's end, and
the tree builder makes their tree from there. After the tree, an H of arms
leaves the trunk's end for the four channel clock pins at equal length
(100 um along the row, then 50 um to each pin), and one arm runs down the
west edge of the header's shadow to the header's clock pin.

Trials
------

Each trial ran the clock-tree stage alone on a trial placement, with the
flow's estimate (clock wires on M5) and the partitions' abstracts of that
time. The channel abstract is the first pass's (271.3 ps inside at SS). Rows
1 to 8 use the old header abstract (381.2 ps inside); rows 9 and 10 the
header's early abstract on its new outline (258.4 ps inside) and the
downlink banks of the top.

===  ==========================================  ==========  ===========  ========================
Row  Trial                                       Trunk end   Channel pin  Top registers min/med/max
===  ==========================================  ==========  ===========  ========================
1    LVT BUFx12 every 60 um                      254 ps      374-388 ps   622 / 664 / 750 ps
2    LVT BUFx12 every 100 um                     224 ps      343-345 ps   596 / 634 / 711 ps
3    as 2, ``-delay_buffer_derate 0``            224 ps      343-345 ps   596 / 634 / 711 ps
4    LVT BUFx24 every 150 um                     216 ps      289-338 ps   586 / 624 / 701 ps
5    as 2, a branch to the sinks' centre         215 ps      327-329 ps   633 / 679 / 748 ps
6    as 5, ``-balance_levels``                   215 ps      327-329 ps   633 / 679 / 748 ps
7    as 2, BUFx16f, clusters of 40 in 80 um      225 ps      345-346 ps   580 / 619 / 684 ps
8    as 7 with BUFx12, one clustering level      225 ps      344-345 ps   587 / 632 / 717 ps
9    as 2, new header and downlink banks         220 ps      339 ps       548 / 585 / 640 ps
10   as 9, SLVT BUFx12 for trunk, arms and tree  189 ps      292 ps       466 / 504 / 551 ps
11   as 10 on a timing-driven placement          190 ps      292 ps       552 / 603 / 642 ps
===  ==========================================  ==========  ===========  ========================

A 60 um stage of the LVT BUFx12 took about 42 ps, most of it in the buffer,
so the trunk reached its end at 254 ps. At 100 um a stage took about 60 ps
and the end came at 224 ps. At 150 um with BUFx24 the slew at each stage
reached 108 ps for a gain of 8 ps. The tree builder's latency balancer put 57
to 67 delay buffers into the top's tree in every trial, about six in a chain
after the root of the ungated register tree, to meet the deepest clock-gate
subtrees. ``-delay_buffer_derate 0`` left them in place. A branch of buffers
from the trunk's end to the centre of the top's sinks made them 45 ps later,
because the tree builder then repeated the run to the centre, so the sinks
stay on the trunk's end. The SLVT buffer (row 10) is about 25% faster at
every stage, and it is adopted: the channel pins are at 292 ps against the
300 ps budget, the header pin at 261 ps, and the top's registers at 466 to
551 ps.

Rows 9 and 10 were placed without timing-driven global placement, which the
resizer stopped on the scan enable's net (see run ``chert_zsa-grt-5``). Row
11 is the flow's own placement, with the header on the die's south edge, and
there the latency balancer put 62 delay buffers into the top's tree against
51 on row 10, and the top's registers came 85 to 100 ps later.

With the abstracts of row 10, the channel's registers arrive at 564 ps and
the header's at 519 ps, so every sink lies between 466 and 564 ps, within the
595 ps cap before parasitics but with a nominal spread of about 100 ps
against the budget's 50 ps. The top's own tree (277 to 362 ps from the
trunk's end) is the larger part of it.

Still open
----------

- The latency balancer's delay buffers and the depth of the top's tree are
  not solved. The top's tree needs 250 ps or less from the trunk's end, about
  60 ps less than row 10.
- The figures are the clock-tree stage's estimate, not sign-off's, and the
  channel's figure inside is from the first pass.
