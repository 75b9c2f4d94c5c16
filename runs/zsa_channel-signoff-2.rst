.. ----------------------------------------------------------------------------
.. zsa_channel-signoff-2.rst : full sign-off run of the routed channel
.. ----------------------------------------------------------------------------

zsa_channel sign-off 2: the routed channel
===========================================

``signoff run signoff/zsa_channel.toml -j 8 --record`` judged the routed
channel of run ``zsa_channel-route-3`` (RTL ``91c0614``) in 16 minutes. Its
verdict line::

    SIGNOFF FAIL zsa_channel (not signed off): 12 passed; failed: grid, power,
    ir, drc, corners, parasitics, sdc, constrained, exceptions, ...

Grid, power, IR drop, DRC, corners, parasitics, SDC, constraints and
exceptions passed on their own items and failed only because pending rows
still named them; those rows are gone. What is left is listed below and in
``signoff/pending``.

==============================  ========================================
Figure or miss                  Value
==============================  ========================================
setup WNS, func, SS             -20.2 ps (27 of 17,362 endpoints, -0.23 ns)
worst path                      ``cfg_valid`` to ``u_cfg_regs.request_wdata[30]``
output setup, func, SS          -5.8 ps (``link_cmd_ready``)
hold WNS, func and shift, FF    -0.16 ps (one SRAM write-data pin)
setup WNS, shift, SS            +2,347 ps
clock arrival (mean), SS        280 ps, skew 74 ps
clock slew, TT                  79.3 ps on 24 pins (limit 60 ps)
port-register skew, SS          48.2 ps (limit 44.4 ps, 4 registers)
slew over the limit             7 pins at SS (0.392 ns, limit 0.32 ns)
router violations               5 (one M4 short beside an SRAM pin)
DRC                             0 beyond the stock markers
IR drop, VDD / VSS              0.24% / 0.20% (limit 1%)
power, workload at SS           26.6 mW (22.6 mW in the SRAMs)
gate-level simulation           24 of 24 runs fail (record sign-off 1)
bench, coverage, mutants        pass
equivalence, RTL, crossings     pass
==============================  ========================================

Review case 11 (shift hold at FF after routing) reads -0.16 ps at one SRAM
write-data pin, the same path as in mode ``func``; every shift path behind a
clock gate met hold. The M4 short lies where a net reaches the pin edge of the
SRAM at the west column's upper position; the router's eight iterations left
it.
