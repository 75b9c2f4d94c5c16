.. ----------------------------------------------------------------------------
.. chert_zsa-grt-5.rst : top global route on the 1.56:1 outline
.. ----------------------------------------------------------------------------

chert_zsa global route 5: the 1.56:1 outline without a link register strip
============================================================================

The first outline routed only with a 64.8 um link register strip between the
bands, because about 1,550 nets crossed the header's shadow there (runs
``chert_zsa-grt-3`` and ``-grt-4``). This run takes the revised top to global
route on the outline goal: no register above the header, the link registers
of channels 2 and 3 and the downlink banks west of the shadow, and every
other top register fenced in the south band (``flow/chert_zsa/layout.tcl``).

Both trials ran the flow's stages from synthesis in work folders of their
own, with the RTL of the downlink banks, the first pass's channel abstract and
the early abstract of the 52% header trial with every port west (171.936 x
95.04 um, run ``zsa_header-place-6``), since the plan's bus cut assumes those
ports. The picture ``chert_zsa-grt-5.png`` is trial B's placement.

Trial A: header at 8.64 um, die 259.2 um
----------------------------------------

The die was 2.16 um taller than the goal's, so that the channel above the
header kept 4.32 um, and global placement ran without timing, since the
resizer stopped inside the timing-driven step on the scan enable's net::

    [CRITICAL RSZ-2008] buffering pin input1516/Y: wire step options empty

At placement 927 nets crossed the header's west edge with a pin above the
header: 210 to channel 2, 245 to channel 3, 263 to both (the east bank), 44
to every channel, 27 to the header and 138 to repeaters in the channel above
the header, against about 1,950 free M6 tracks over the channel band.
FastRoute, with congestion allowed for the report, ended its 30 extra
iterations with 20 overflows after 42 minutes::

    M2              792505        211477           26.68%             1 /  0 /  2
    M4              962657        344960           35.83%             1 /  0 /  1
    M6             1330345        276664           20.80%             1 /  0 / 16
    M7             1876959        252030           13.43%             0 /  1 /  1
    Total          7021318       1631427           23.24%             3 /  1 / 20

The overflowed gcells lie on M6 over channel 2's west part (x = 212 to 238 um,
y = 162.5 um) and at its south edge (y = 107.7 um), where the uplink buses of
channels 2 and 3 turn down on M7 toward their link registers at x = 159 to
222 um. Against the first outline's 45,754 with the plan's strip, the bus
plan leaves the channel band's M6 at 21% and concentrates the demand at the
turn points above the narrow link fences.

Trial B: the flow's outline
---------------------------

The header stood on the die's south edge (channel above it 10.8 um), the die
at 257.04 um, the channel grid drew its own M6 pairs (run ``chert_zsa-ir-2``),
and the scan enable was buffered at its port and held through timing-driven
global placement (``flow/chert_zsa/place_pre.tcl``), which then ran. The
clock-tree stage ended at +11.4 ps setup and 0 ps hold by the flow's estimate.
The flow's own global route (congestion not allowed, 30 extra iterations)
ran for 77 minutes and stopped::

    M2              769464        246213           32.00%             2 /  1 / 215
    M3             1102617        416074           37.74%             0 /  1 / 258
    M4              932188        370595           39.76%             2 /  1 / 390
    M6             1218860        273632           22.45%             3 /  1 / 2346
    M7             1853197        244643           13.20%             1 /  2 / 34
    Total          6773022       1779908           26.28%             8 /  7 / 3253
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,165 congested gcells of the report, most lie at x = 200 to 240 um
over the whole channel band (y = 120 to 250 um), where the buses of channels
2 and 3 turn from M6 down to their link registers, and about 120 beside the
header's west edge in the south band. M6 has 111,485 fewer resources than in
trial A (8.4%), taken by the narrow strap pairs over the channels. The trial
also differs from A in its timing-driven placement, its 2.16 um lower die and
the header's position, so the pairs are not proven to be the whole cause, but
they took the layer that overflowed, and they are taken out of the flow again
(``flow/chert_zsa/pdn.tcl``), which gives up their drop gain of run
``chert_zsa-ir-2``.

Trial C: the flow as committed
------------------------------

The flow as committed, with the handed-off header (177.12 x 101.52 um, its
responses and OPEN lanes on its north edge) on the die's south edge, was taken
through placement to check its floorplan. The floorplan check passes::

    aspect ratio                                 1.560
    u_channel2 to u_header (um)                  4.32
    u_channel3 to u_header (um)                  4.32
    check_floorplan: PASS

Every scan output got its port buffer in the placement hook, four in all.
This trial was not routed.

Next
----

- Run the flow's global route again on the outline without the narrow pairs.
- Widen the link fences of channels 2 and 3 along x, so that the buses turn
  down over a wider span than 58 um.
- Plan the narrow M6 pairs together with the buses, for example only over
  channels 0 and 1, whose band the eastern buses use least.

Not run
-------

Detailed routing and sign-off of the new outline. The partitions' views used
here are not the ones that the flow hands off, since the 52% header is not
adopted.
