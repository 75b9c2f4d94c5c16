.. ----------------------------------------------------------------------------
.. zsa_header-signoff-1.rst : first full sign-off run of the header
.. ----------------------------------------------------------------------------

zsa_header sign-off 1: the header on its first part's route
============================================================

``signoff run signoff/zsa_header.toml -j 8 --record`` judged the header of
run ``zsa_header-route-2`` (RTL ``91c0614``) in 12 minutes, on a route that
still holds the first part's violations (see that record). Its verdict
line::

    SIGNOFF FAIL zsa_header (not signed off): 8 passed; failed: gatesim, size,
    equiv, rtl, crossings, placement, macros, grid, antenna, power, ir,
    corners, parasitics, record; open: structure, routing, drc, lvs, slack,
    clocks, electrical

Every failed check passed on its own items and failed only because a pending
row from before the header was routed still named it; those rows are gone.
The structure check listed ten constant outputs (the low five bits of both L2
addresses) and 29 unread inputs (``cfg_wdata[31:3]``). They are now listed
under ``[[allow]]`` with their reasons, and a run of that check alone passed.
What is left is below and in ``signoff/pending``.

==============================  ==========================================
Figure or miss                  Value
==============================  ==========================================
setup WNS, func, SS             -63.3 ps (552 of 11,581 endpoints, -14.3 ns)
worst path                      ``u_lookup.g_select[0].low[6]`` to
                                ``u_writeback.mem_aw_valid``
setup WNS, func, TT / FF        +83.0 ps / +127.8 ps
hold WNS, func and shift        -0.8 ps SS, -4.2 ps TT, -8.6 ps FF
                                (scan paths inside ``u_lookup``)
clock latency, skew, SS         317 ps, 108 ps
port-register skew, SS          40.1 ps (limit 44.4 ps)
clock slew, TT                  195.8 ps on 67 of 5,337 pins (limit 60 ps)
slew over the limit             59 pins at SS (0.383 ns, limit 0.32 ns)
router violations               6,014 (1,206 shorts)
DRC                             255 beyond the stock markers (40 windows)
LVS                             240 shorts, one of them VDD to VSS
IR drop                         0.94% (limit 1%)
power, workload at SS           44.6 mW (38.3 mW in the SRAMs)
utilization (sign-off's)        64.7% with the SRAMs
gate-level simulation           pass
bench, coverage, mutants        pass (mutants 90%, control 90%)
equivalence, RTL, crossings     pass
==============================  ==========================================

The setup misses, the clock slew and most hold misses lie where the route is
broken, between the tag SRAMs and the low data pair, so they are not yet a
reading of the design. The IR drop of 0.94% sits just inside the header's 1%
share. Not checked: antenna (the kit has no rules); the DRC deck ran on 40 of
the die's 198 windows.
