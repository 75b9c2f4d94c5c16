.. ----------------------------------------------------------------------------
.. zsa_channel-eco-7.rst : the channel's fix round and sign-off on this machine
.. ----------------------------------------------------------------------------

zsa_channel ECO 7: the fix round repeats and signs off again
==============================================================

This machine kept the channel's build folder, which the committed flow had
rebuilt from synthesis through its ECO round and that round's extraction.
The fix round, the views and sign-off were run on it from the committed
files, four threads a stage (``make channel-views``, then
``signoff run signoff/zsa_channel.toml -j 6 --record``). The channel's RTL,
constraints and flow files are unchanged since run ``zsa_channel-eco-6``, as
each stage's stamp confirmed.

The fix round's detailed route ran its eight iterations with 1,017, 506,
512, 54, 8, 2, 2 and 0 markers, the same sequence as run
``zsa_channel-eco-6``, in about 3 h 20 min on a machine shared with the
top's trials (run ``chert_zsa-grt-13``). The views were written one corner
a session.

::

    SIGNOFF PASS zsa_channel: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

=============================  ==============  ==============
Figure                         Run eco-6       This run
=============================  ==============  ==============
setup slack, func SS           +4.053 ps       +4.053 ps
hold slack, func FF            +2.088 ps       +2.088 ps
port skew                      37.6 ps         37.6 ps
clock insertion at SS          280.8 ps        280.8 ps
static IR drop                 0.25%           0.25%
router markers, DRC            0, 0            0, 0
power                          26.605 mW       26.605 mW
=============================  ==============  ==============

``runs/signoff.csv`` did not change with ``--record``, since every recorded
figure is the same. The mutant check passed with three survivors (number 21
of the full draw, 96 and 100 of the control draw), so 29 and 18 caught, as
the README's targets table gives.
