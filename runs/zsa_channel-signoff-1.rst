.. ----------------------------------------------------------------------------
.. zsa_channel-signoff-1.rst : first full sign-off run of the channel
.. ----------------------------------------------------------------------------

zsa_channel sign-off 1: a full run on the global-route database
================================================================

``signoff run signoff/zsa_channel.toml -j 4 -D stage=5_1_grt --record`` judged
the channel's global-route database while its detailed routing was still
running, so that the checks that need no routed net had a first reading. It
took 9.5 minutes. Its verdict line::

    SIGNOFF FAIL zsa_channel (not signed off): 5 passed; failed: size, equiv,
    rtl, crossings, placement, macros, antenna, sdc, constrained, exceptions,
    record; open: gatesim, structure, grid, routing, power, ir, drc, lvs, ...

Size, equivalence, RTL comparison, crossings, placement, macros and antennas
passed and failed only because pending rows still named them; those rows are
gone. Bench (15 of 15), coverage and mutants passed. Every check that needs
parasitics stopped on "extraction found no routed net", and DRC and LVS found
no GDS. Structure listed the five low address bits of ``up_req_addr``, which are
constant because every request is 32-byte aligned, and ``dn_data_last``, which
the channel does not read; both are now under [[allow]] with their reasons.
The grid check found 18,110 supply pins of clock and repair cells on no net,
which the flow's final stage connects.

Gate-level simulation failed all 24 runs, on the synthesized and the final
netlists alike::

    synth/test=workload  fails from seed3, ones: %Error: zsa_fill.sv:498:
      Assertion failed in chert_zsa_tb.dut.u_header.u_fill: LINE offered for
      an entry that is not waiting
    synth/test=descriptor  fails from seed1, seed2, seed3, ones: BENCH ERROR 1
      at cycle 15330: surface 0 word 5 (register 014) reads 00000000,
      expected d2cb9b90 under mask ffffffff

The first failure comes from a random or all-ones start and fires in the
header's RTL, which the channel's gate-level runs simulate as RTL, so a
register of the header's fill or lookup path is read before reset sets it.
The second fails from every start, on staged descriptor words read back as 0,
while equivalence and the RTL comparison passed, which points at the
simulation of the clock-gated register banks without delays. Neither cause
was found in this pass. The RTL bench passes both.

==========================  ===========
Figure                      value
==========================  ===========
bench_bin_cycles            629
bench_header_hit_cycles     7
synth_cells                 33,831
cell_area_um2               6,422.7
die_area_um2                14,086
==========================  ===========
