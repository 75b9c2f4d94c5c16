.. ----------------------------------------------------------------------------
.. chert_zsa-place-6.rst : header at the east end, clock tree without hold repair
.. ----------------------------------------------------------------------------

chert_zsa placement 6 and clock trees 3 to 6: the header moved east
====================================================================

Global routing of the top had kept 58,443 overflows with the header near the
middle of the south band (run record "chert_zsa clock tree 2 and global route
1"). Only M7 crosses the header, and 2,451 placed nets had to pass its west
edge in the 10.8 um strip or on M6 over the channels. The header now stands at
the band's east end (221.616 to 398.736 um), its request pins moved to its
west edge, and the top was built again on the header's new views, written from
its clock-tree database.

The first placement on the new floorplan let the eastern channels' link
registers follow their heads west past the header (median x 195 and 199 um
for channels 2 and 3), and its global route still overflowed over the header
(51,132 after five iterations). Each channel's link registers are now fenced
into the strip below it during global placement::

    Fence link2 at 202.61 103.68 298.51 114.48: 1010 registers and gates, 1656 cells, 423 um2 in 1036 um2
    Fence link3 at 302.83 103.68 398.74 114.48: 1012 registers and gates, 1657 cells, 424 um2 in 1036 um2

Placed WNS was -212.8 ps on one endpoint, the register read data of channel 3
(``cfg_rdata``) crossing the die to the register master through an unrepaired
wire. The clock tree was built four times:

======  ==============================================  =================================
Tree    Setting                                         Outcome
======  ==============================================  =================================
3       hold repair up to 40% of the cells              16,391 hold buffers, hold -19.4 ps,
                                                        DPL-0036 (strip full)
4       ``-delay_buffer_derate 0.6``                    same result
5       hold repair up to 10% of the cells              RSZ-0060 at 4,136 buffers, hold
                                                        -131.8 ps
6       setup repair only                               setup -66.6 ps (3 endpoints), hold
                                                        -152.3 ps, not repaired
======  ==============================================  =================================

Trial trees built from the placed database without repair show the cause.
The tree builder puts the partitions' clock pins and the top's 82 clock gates
on one macro tree, clustered four to a group across up to 354 um, and
balances the gates against the partitions' insertion delay from their views::

    tree as built (default options)      top registers 370 to 847 ps, partition pins 234 to 362 ps
    -no_insertion_delay                  top registers 208 to 557 ps, partition pins 356 to 408 ps

A partition's registers sit at its pin plus 340 to 383 ps, so most top
registers fed from a partition clock after the data arrives, and every uplink
bit needs about 100 ps of hold delay. The top's tree repairs setup only in
this pass, so that the top can be routed, and the hold misses stand until the
tree is rebuilt from its own trunk, as the specification's clocking section
plans.

Global routing still overflowed, and the run was stopped after five
iterations. The global router counted every M6 and M7 track at the top in
this run (0.10 of M2 to M5 held back, against the platform's 0.25), which
changed the count by less than 2%. The overflow, summed over 40 x 30 um
tiles, lies over the header, the strip above it and the channels' south
30 um::

     y \ x   0    40    80   120   160   200   240   280   320   360
     120     0     0     0     0    17  5407  5343  4227  3477     0
      90     0     0     0     0     7  4435  4136  3352  1464   266
      60     0     0     0     0     0  2554  5824  5550  2727   744
      30     0     0     0     0     0  1575  5064  2439   652   315
       0     0     0     0     0     0   393  1870   607   243   116

With the link registers in the strip, 2,101 placed nets with every pin below
the channels pass x = 225 um: the uplinks of channels 2 and 3 to their heads
in the west, both 256-bit downlink buses from the response router to every
link register, and the header's responses. The strip offers about 600
east-west tracks and M6 over the channels about 2,000, but every one of those
nets ends on a register in the strip, so each must come down through the
strip's own layers beside the link registers, which fill 68% of its rows.
The floorplan therefore needs more room beside the link registers east of the
top logic: a taller strip above the header (the header's own 13.2 um north
strip could move up into it), or the eastern channels' link registers west
of the header, with the uplinks registered once more at the channel.

==========================  ==================  ==================
Figure                      Global route 1      This run
==========================  ==================  ==================
Header west edge            160.272 um          221.616 um
Overflow                    58,443 (10 iter.)   62,877 (5 iter.)
Setup after the tree        -2.0 ps             -66.6 ps
Hold after the tree         +10 ps (12,733      -152.3 ps (not
                            buffers)            repaired)
==========================  ==================  ==================

A trial with the strip 21.6 um tall (die 400.896 x 276.48 um, outside the
plan's 12 um strip and the frozen outline, in a copy of the flow that was not
adopted) placed and built its tree the same way and kept 40,972 overflows
after five iterations, still over the header and the strip east of x = 200
um. The nets in the overflowing gcells there are, by their pins:

==============================================  =====
Nets, by the cells and pins they connect        Count
==============================================  =====
repair buffers only                             1,439
uplink data stage of a link register            439
header responses (``rsp_data``)                 201
downlink registers (``dn_data_data``)           188
downlink registers and uplink data stage        65
read and write stages of a link register        65
channel 2's downlink pins                       52
write stage of a link register                  45
read stage of a link register                   41
==============================================  =====

A taller strip alone therefore does not route the top. The buses that end on
the eastern link registers, the downlinks to them from the response router in
the west and the header's responses all cross the same region, so the next
floorplan must shorten those buses themselves, for example with the response
router and the downlink registers beside the header's north-west corner and
the eastern channels' uplinks registered once more before they turn west.

Not run on this database: detailed routing, GDS and sign-off.
