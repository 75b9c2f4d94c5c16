.. ----------------------------------------------------------------------------
.. zsa_channel-synth-1.rst : channel synthesis, hierarchy and threshold mix
.. ----------------------------------------------------------------------------

zsa_channel synthesis 1: flat netlist
======================================

The first synthesis of the channel kept every module as its own netlist
(``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``), so that cells
could be counted by module. The flow's own cell report then stopped the build::

    standard cells          44563
    flip-flops              8871
    standard-cell area um2  5826.3
    LVT / RVT / SLVT        11065 / 12038 / 21460  (SLVT 48.2%, limit 35%)
    FAIL: SLVT is 48.2% of cells

Most of the excess sat in ``zsa_channel_register_bank`` (16,822 cells): every
one of its 8,411 flip-flops had an ``INVx3_ASAP7_75t_*`` beside it. ASAP7's
plain flip-flop has only an inverted output, and a register bank kept as its
own module has no logic on either side of its flops into which ABC can fold
the inversion. The many small modules also left ABC a short critical path per
module, which it met with SLVT cells.

Flat synthesis (``SYNTH_HIERARCHICAL = 0``) was adopted for every level. The
scan swap then finds the synchronizer flops by the ``src`` attribute that each
flop keeps in the flat netlist, and cells by unit are counted from the flops'
hierarchical names where needed.

The table compares the two runs on the same RTL, both with ``ASAP7_USE_VT = LVT
RVT SLVT`` and an empty ``ADDER_MAP_FILE``.

==========================  ==============  ==========
Figure                      hierarchical    flat
==========================  ==============  ==========
standard cells              44,563          34,384
flip-flops                  8,871           8,828
standard-cell area (um2)    5,826           4,938
SLVT share                  48.2%           15.5%
==========================  ==============  ==========

A flat run with ``ASAP7_USE_VT = LVT RVT`` gave the same area and cell count
with no SLVT at all. The mix with SLVT was kept, since it stays well under the
specification's limit and leaves the faster cells to the critical paths.

Not checked here: timing of either netlist, which waits for placement.
