.. ----------------------------------------------------------------------------
.. chert_zsa-cts-4.rst : top clock arms balanced to the partitions' trees
.. ----------------------------------------------------------------------------

chert_zsa clock tree 4: arms for the top's registers and the header
===================================================================

On the placement of run ``chert_zsa-grt-6`` the top's registers were clocked
about 60 ps ahead of the channels' registers, and the header's 70 ps ahead.
Global route then showed the cost: hold misses at every ``link_st_data`` input
of channel 3 (the core ports' hold reference is the top's mean arrival, and
the channel's registers came 60 ps after it), 3,418 hold buffers, and 60 ps
lost on every path from a channel into the top, the worst at channel 3's
link data stage.

Change
------

The top's registers and clock gates no longer hang on the trunk's end. A
fifth arm follows the west arm of the H to its branch point and turns down to
the centre of those sinks (111.9, 39.2 um), and the tree builder roots their
tree there. The header's arm is longer than the channels' arms by the
difference of the abstracts' latencies (271.3 ps against 243.0 ps), and makes
up the length by a detour east along the trunk's row. No delay cell was
added. Each trial ran the clock-tree stage alone on the placement of run
``chert_zsa-grt-6`` (trial T3), with the channel's fix round and the 52%
header's swap round as abstracts, four threads, and the flow's estimate
(clock wires on M5).

Results
-------

The table gives the stage's own balance report (``cts_post:`` lines of
``4_1_cts.log``).

=====================================  ============  ============  ============  ============
Point                                  Before        West arm      East arm      Adopted
=====================================  ============  ============  ============  ============
Trunk's end                            189 ps        182 ps        182 ps        182 ps
Channel clock pins                     291-292 ps    281-282 ps    281-282 ps    281-282 ps
Header clock pin                       264 ps        342 ps        342 ps        307 ps
Channels' registers                    562-564 ps    552-553 ps    552-553 ps    552-553 ps
Header's registers                     491 ps        585 ps        585 ps        550 ps
Top's registers, min / median / max    473/503/536   528/557/589   623/653/684   528/557/589
Hold buffers at the stage              6,120         -             -             3,148
Setup after the stage                  -0.6 ps       -             -             -16.0 ps
=====================================  ============  ============  ============  ============

"Before" is trial T3 of run ``chert_zsa-grt-6``, whose header abstract was the
routed base round (227.0 ps inside). The west and east trials used a header
arm by the east arm's branch point (234 um). The adopted arm is 175.4 um,
from the channels' 152.6 um and 1.24 ps for each added um, the rate that the
234 um trial gave between the channels' length and its own.

The groups now meet within 5 ps at their medians. The hold buffers of the
stage halved, and the worst hold endpoints moved from the link inputs of
channel 3 to the response router's capture registers, which take AXI R data
straight from the ports, and to SI pins. Setup lost 16 ps on the register
bus from the top logic to channel 3 (``u_channel3/cfg_wdata[13]``), since the
top's registers now launch 54 ps later. The top's own tree still spreads
over 61 ps, against a nominal spread of 50 ps for all sinks.

Not run
-------

Global route and later stages of this database are run ``chert_zsa-grt-7``.
The flat clock check through both levels needs a routed top and was not run.
