.. ----------------------------------------------------------------------------
.. zsa_channel-eco-6.rst : channel rebuilt from synthesis, SIGNOFF PASS
.. ----------------------------------------------------------------------------

zsa_channel ECO 6: the rebuild from synthesis signs off
========================================================

The build folders had been emptied, so the channel was rebuilt from
synthesis with the committed flow, four threads a stage: synthesis to the
routed base, the ECO round and the fix round (``make channel-eco-fix``),
then its sign-off (``signoff run signoff/zsa_channel.toml -j 4 --record``)
and its views (``make channel-views``). The fix round was run at commit
``a4af7f5``; its inputs are unchanged since, as each stage's stamp confirms.
The picture ``zsa_channel-eco-6.png`` beside this record shows its
``6_final.odb``.

Fix round
---------

As in run ``zsa_channel-eco-5``, the fix round split ``net6401`` (the
``cfg_valid`` fan-out, 35 failing paths) into four groups and delayed 23 hold
endpoints that sign-off's extraction showed on the ECO round, most of them
the staging SRAMs' write data,
and its detailed route ended with no marker after seven iterations (1,017,
506, 512, 54, 8, 2, 2, 0), in about 1 h 25 min on a machine shared with two
other routes.

Sign-off
--------

::

    SIGNOFF PASS zsa_channel: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

=============================  ==============  ==============
Figure                         Run eco-5       This rebuild
=============================  ==============  ==============
setup slack, func SS           +4.053 ps       +4.053 ps
hold slack, func FF            +2.088 ps       +2.088 ps
port skew                      -               37.6 ps
clock insertion at SS          -               280.8 ps
IR drop                        0.25%           0.25%
router markers, DRC, LVS       0, 0, 0         0, 0, 0
power                          26.607 mW       26.605 mW
=============================  ==============  ==============

Every timing figure equals that of run ``zsa_channel-eco-5``, so the flow
rebuilt the signed-off channel exactly at its fixed thread counts; the power
differs by 2 uW. ``runs/signoff.csv`` holds the figures of this run.
