.. ----------------------------------------------------------------------------
.. zsa_channel-eco-5.rst : fix round on the fourth ECO round's routed database
.. ----------------------------------------------------------------------------

zsa_channel ECO 5: the cfg_valid net split and 23 hold buffers
===============================================================

The fourth ECO round (run record ``zsa_channel-eco-4``) routed the channel
with no router marker and no LVS short, and its sign-off failed on setup at
SS and hold at FF only::

    fail setup/func/SS: -0.046905 ns (at least 0), cfg_valid to u_cfg_regs.request_wdata[3]$_DFFE_PP_/D; 35 of 17362 endpoints miss, by 0.9791 ns in all
    fail hold/func/FF: -0.005879 ns (at least 0), u_link_if.u_data.q[92]$_DFF_P_/QN to u_staging.g_sram[1].u_sram.u_macro/wd_in[26]; 6 of 17362 endpoints miss, by 0.01553 ns in all

This round leaves that round's script as it is and starts from its routed
database. A new stage, ``flow/common/eco_fix.tcl`` (``make channel-eco-fix``),
writes the variant ``eco_fix``, which the channel's ECO sign-off now reads.

Cause
-----

Every one of the 35 setup misses starts at ``cfg_valid`` and ends at a
``u_cfg_regs.request_*`` register, and every one passes through ``net6401``.
Its driver ``place6402`` (BUFx24) feeds 83 loads, the NOR2 and AO21 of each
request register's load enable. All of them lie within 12 x 7 um at the
south edge (x = 79 to 91 um, y = 1 to 9 um), and the net has only 10.6 fF of
wire. The wire is thin, though. In sign-off's extraction the resistance from
the driver pin to a load is 182 ohm at the nearest, 1.27 kohm at the median
and 2.27 kohm at the farthest. At SS the loads see edges of 54 to 204 ps,
and 71 of the 83 see more than 100 ps::

    load _50953_/B   NOR2x1_ASAP7_75t_R   83.19  3.38 slew_ss  191.4 slack_out -48.0
    load _55088_/B   AND2x2_ASAP7_75t_R   79.15  7.16 slew_ss  204.2 slack_out -14.6
    load _50935_/A1  AO21x1_ASAP7_75t_R   85.20  8.49 slew_ss   53.7 slack_out  28.0

The six hold misses at FF are five ``wd_in`` pins of ``u_staging.g_sram[1]``
(launched by ``u_link_if.u_data.q`` and ``u_compressor.u_input.u_head.q``)
and one scan input, ``u_packer.u_jobs.read_pointer[1]/SI``. They miss in
modes ``func`` and ``shift`` alike, by 0.2 to 5.9 ps.

Fix
---

The stage reads the routed round and sign-off's own parasitics of it
(``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``, one for each corner).
Its starting figures equal sign-off's: hold -5.88 ps at FF, and setup
-48.0 ps at SS against sign-off's -46.9 ps. It makes two edits:

- Each endpoint under 2 ps of hold at FF gets one BUFx2 (RVT) on its own
  pin. Beside an SRAM the buffer stands just outside the macro's halo, level
  with the pin (x = 20.68 um at ``g_sram[1]``). There are 23 such endpoints:
  the 6 that missed, 11 more SRAM and scan inputs and 6 record registers of
  ``g_slot[0].u_sequencer``. The margin allows for the coupling of the
  rerouted nets, which the estimate cannot see.
- Each net on a failing setup path whose load pin sees more than 100 ps at
  SS is split. Its slow loads are taken in groups of at most 18 along x,
  and each group gets a BUFx6f (SLVT) at its centroid, at least 5.4 um in
  from the south edge. The new buffers are driven from the input of
  ``place6402``, so that the path gains no stage. ``place6402`` keeps the 12
  nearer loads. Only ``net6401`` qualified.

A first attempt moved 79 of the loads to one BUFx8 behind ``place6402``. Its
estimate came out worse (-49.0 ps), since one buffer only moved the same
tree behind a weaker driver, and it was stopped before routing.

The new cells are legalized with every other cell locked. The edited nets
are routed afresh, together with 80 nets whose wires end on a gcell boundary
inside a pin (DRT-1231). The M5 keep-out over the SRAM pin columns is held
through the round's routing, as in the earlier rounds::

    eco fix: net6401 (35 failing paths): 71 of 83 loads over 100 ps in 4 groups
    eco fix: 18 loads moved to eco_fix_split_014095 at 80.7 5.0 um, driven from net8697
    eco fix: placement: 27 cells new or changed, 0 of them from the routed round
    eco fix: wires of 80 nets removed, 52 nets edited and 80 for ends on a gcell boundary
    eco edited: slow     setup      3.99 ps  hold     15.66 ps
    eco edited: fast     setup    107.90 ps  hold      1.73 ps

The estimate for the edited nets comes from their global routes. The SPEF
annotation of ``net6401`` and of the net ahead of ``place6402`` still holds
their routed trees, so the estimate is not a prediction of sign-off.

Routing
-------

The incremental global route passed, and detailed routing ended clean on
four threads in 1 h 8 min (18.4 GB peak), against 1 h 43 min for the fourth
round. Its first pass went over the whole die as before, but left far fewer
markers::

    [INFO DRT-0199]   Number of violations = 1017.   (iteration 0; round 4 7394)
    [INFO DRT-0199]   Number of violations = 506.    (1; 1458)
    [INFO DRT-0199]   Number of violations = 512.    (2; 1291)
    [INFO DRT-0199]   Number of violations = 54.     (3; 87)
    [INFO DRT-0199]   Number of violations = 0.      (7; 0 at 8)

The flow's final report, on its own extraction of the routed round, gives a
worst setup slack of +4.17 ps and no negative slack, where the fourth round's
gave -48.11 ps.

Results
-------

The round's estimate and its sign-off are listed against the fourth round's
sign-off. Cells and nets are sign-off's frozen-layout counts.

==========================  ==============  ==============  ==============
Figure                      ECO 4 sign-off  ECO 5 estimate  ECO 5 sign-off
==========================  ==============  ==============  ==============
Setup WNS, func, SS         -46.9 ps        +3.99 ps        +4.05 ps
Setup TNS, func, SS         -979 ps         0               0
Hold WNS, FF                -5.88 ps        +1.73 ps        +2.09 ps
Port skew, SS               38.1 ps         38.1 ps         37.6 ps
Clock slew, TT              48.3 ps         -               48.3 ps
Cells added / resized       452 / 397       27 / 0          479 / 397
Router markers              0               -               0
LVS shorts                  0               -               0
==========================  ==============  ==============  ==============

``signoff run signoff/zsa_channel_eco.toml --out build/signoff-eco5b -j 4
--record`` read the routed round and passed. A first run, stopped before its
end, had failed only on the slack check's pending row, under which nothing
failed any longer; the row was removed and the run repeated::

    SIGNOFF PASS zsa_channel_eco: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

The paths from ``cfg_valid`` now have +15.4 ps at SS, against -46.9 ps. The
worst setup path is an unchanged one, ``link_st_valid`` to
``u_compressor.u_input.u_head.q[54]``, at +4.05 ps (+5.09 ps in the fourth
round). The worst hold path at FF runs into
``g_slot[1].u_sequencer.u_record.q[89]`` at +2.09 ps. IR drop is 0.25%, DRC
finds nothing beyond the stock blocks' rules, and the bench, gate-level
simulation and mutants pass. Cells counted against the routed stage include
both rounds.

Not checked
-----------

- Hold at the cfg_valid endpoints after the split was read only as the
  design's worst hold figure, not path by path.
- The instance names carry a number that the resizer appends to the given
  name (``eco_fix_hold_014072``), so the index in the name is not the order
  of insertion.
