.. ----------------------------------------------------------------------------
.. chert_zsa-grt-6.rst : top global route on the 52% header
.. ----------------------------------------------------------------------------

chert_zsa global route 6: timing-driven placement and the header's ports
==========================================================================

The flow as committed after run ``chert_zsa-grt-5`` (1.56:1 outline, header on
the die's south edge, no narrow M6 pairs) was taken through global route for
the first time, with the handed-off header. It stopped on congestion. Five
trials followed, on the abstract of the 52% header routed in run
``zsa_header-route-4`` (171.936 x 95.04 um, every port on its west edge), in
work folders of their own with four threads. Each ran from synthesis, except
T3b, which took T3's clock-tree database.

Handed-off header
-----------------

The header's responses and OPEN lanes leave its north edge into the 4.32 um
channel under the channels. FastRoute ended its 30 extra iterations with
18,079 overflows after 65 minutes::

    M2              717050        236960           33.05%             4 /  1 / 3873
    M3             1031207        428882           41.59%             1 /  3 / 3287
    M4              874660        346545           39.62%             4 /  1 / 1194
    M6             1255754        370979           29.54%             5 /  1 / 9103
    Total          6530781       1983687           30.37%            16 / 11 / 18079
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow map in 10 um bins (``#`` for 150 or more, ``o`` for 50 to 149)
shows a column at x = 200 to 240 um through the whole channel band, where the
buses of channels 2 and 3 turn down to their link registers, and the whole
west half of the header, whose north-edge pins draw their nets through the
channel above it::

     240|                    :o#oo.....
     160|                 ..::o#o:::::....
     100|                   .:o#::::o::...
      70|                      ####oooo: :
      40|                      ooooooo:::::::::::
       0|                      :::::::::::::::::.
         0         1         2         3         4

Trials on the 52% header
------------------------

======  ================================================  ================  ===========
Trial   Change against the committed flow                 Iteration 10      Final
======  ================================================  ================  ===========
T1      none                                              11,630            stopped
T2      link fences of channels 2 and 3 92.3 um wide      13,200            stopped
T3      as T2, global placement not timing-driven         1,099             14 (30)
T3b     T3's database, 60 extra iterations                1,099             see below
T4      as T3, die 258.12 um, scan chains reordered       6,297             stopped
T5      as T4 without the reorder                         6,318             stopped
======  ================================================  ================  ===========

Timing-driven global placement is the cause. T2 and T3 differ only in it, and
T3 has a tenth of T2's overflow after 10 iterations. The timing-driven
placer spreads the link registers of channels 2 and 3 toward their far pins
and the shader-core pins on the north edge, so that their buses turn down in
a narrow column at the header's west edge. Without it, T3 has its worst
setup at +11.6 ps after the clock-tree stage, against +16.1 ps for T2, so the
flow's estimate loses little.

The wider link fences (T2 against T1) did not help while placement was
timing-driven, and they were kept for T3 because T3 was the first trial to
converge. Whether T3 would converge with the narrow fences was not tried.

T3's last 14 overflows lie on M6 over channel 2's west part at y = 162.5 um,
where the gcells keep 4 tracks, the same place as trial A of run
``chert_zsa-grt-5``. T4 and T5 raised the die by 1.08 um, so that the channel
above the header grew from 10.8 to 11.88 um, and were six times worse after 10
iterations. The cause was not traced. They were stopped at iteration 10.
T4 and T5 differ only in the scan reorder of run ``chert_zsa-scan-1``, which
changed the overflow by 0.3%.

T3b: no overflow
----------------

T3b ran FastRoute on T3's clock-tree database with 60 extra iterations
instead of 30. It ended with no overflow after iteration 38, and the layers'
use is low everywhere::

    M4              932188        342787           36.77%             0 /  0 /  0
    M6             1303442        233804           17.94%             0 /  0 /  0
    M7             1853197        142539            7.69%             0 /  0 /  0
    Total          6857985       1422633           20.74%             0 /  0 /  0

The flow's repair on global-route parasitics then found what placement's
estimate had hidden. Setup started at -878.8 ps on 179 endpoints, on the
register bus to channels 2 and 3 (``u_channel2/cfg_addr[3]``), and ended at
-135.4 ps on 12 endpoints, at the data stage of channel 3's link
(``g_link[3].u_link_pipe.u_data_stage.entry1_data[174]``). Hold started at
-81 ps on 685 endpoints, every worst one at channel 3's ``link_st_data``
inputs. The hold repair put in 3,418 buffers and
stopped at -24.0 ps (-61.6 ps in all) at ``u_channel3/link_st_valid``.
Legalizing them moved cells by up to 154.8 um and raised the placed wire
length by 21%::

    max displacement          154.8 u
    original HPWL          683256.2 u
    legalized HPWL         825436.2 u
    delta HPWL                   21 %

The incremental global route after that repair had not ended after 55
minutes and was stopped, so the figures above are the last ones of this run.
Detailed routing was not started, because setup and hold are far from met.

The link registers of channel 3 stand 80 to 270 um west of its pins,
since no register may stand above the header, and that distance is what the
timing of the outline has to carry.

Adopted
-------

T3b's settings are the flow's now (``flow/chert_zsa/config.mk`` and
``layout.tcl``): placement not timing-driven, the wider link columns and 60
congestion iterations, with the 52% header as the handed-off header. The
top's stages run at four threads, as these trials did, since a run repeats
exactly only at a fixed count.

Not run
-------

The trials read the header's routed base abstract, not its swap round, whose
pins are the same. Detailed routing and sign-off of the new outline were not run.

Next
----

- Bring channel 3's link data stage nearer its pins, or add a register
  stage on its bus west of the shadow, and derive the budget of that path in
  the specification before the next placement.
- Skew the clock of channel 3's link registers toward the channel's, which
  arrives about 60 ps after the top's registers, to take the hold misses at
  its ``link_*`` inputs at the cause instead of with 3,418 buffers.
- Route the reorder of run ``chert_zsa-scan-1`` with the next placement.

Checks
------

``scripts/check_floorplan.py --level chert_zsa`` on T3's placement passes::

    die (um)                                     400.896 x 257.040
    aspect ratio                                 1.560
    u_channel2 to u_header (um)                  10.80
    u_channel3 to u_header (um)                  10.80
    check_floorplan: PASS

and ``--level zsa_header`` on the header's placement reads 52.2% utilization
and passes.
