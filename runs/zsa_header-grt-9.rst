.. ----------------------------------------------------------------------------
.. zsa_header-grt-9.rst : header rebuilt on a new machine
.. ----------------------------------------------------------------------------

zsa_header grt 9: the header's flow rebuilt from synthesis
==========================================================

The build folder was empty on this machine, so ``make header-views`` rebuilt
the header from synthesis through its ECO, fix and swap rounds and its views,
at the flow's pinned thread counts, with the same inputs as run
``zsa_header-grt-8`` (the header's RTL, constraints and flow did not change
with the register port change, which is in the top). The header's sign-off
configuration now lists the shift entry of ``rst_n`` and ``scan_*`` before the
entry for every port, which the constraints already gave.

``signoff run signoff/zsa_header.toml -j 4 --record`` read the same figures as
run ``zsa_header-grt-8``::

  fail setup/func/SS: -0.062551 ns (at least 0), rsp_ready to u_response.rsp_data[202]$_DFFE_PP_/D;
    129 of 11739 endpoints miss, by 2.716 ns in all
  fail hold/func/FF: -0.006887 ns (at least 0), u_response.skid_data[211]$_DFF_P_/QN to
    u_response.rsp_data[211]$_DFFE_PP_/D; 39 of 11739 endpoints miss, by 0.1554 ns in all
  fail port_skew/func/SS/clk: 0.067575 ns (at most 0.0444), u_response.rsp_data[155]$_DFFE_PP_/CLK
    at 0.347, mean 0.2795; 88 of 2131 port registers over
  fail slew/func/SS: 5 pins over; worst u_array/eco_fix_split_012079/A 0.5393 ns (at most 0.32)
  fail capacitance/func/SS: 1 pins over; worst _31645_/Y 38.32 fF (at most 23.04)

Placement, grid, IR, equivalence, crossings, corners, parasitics, bench,
coverage and gate-level simulation pass; LVS, routing, clocks, slack and
electrical stay open with the rows of ``signoff/pending`` (23 shorts and
the same router markers beside the lookup's set gates). The verdict is
SIGNOFF OPEN with 21 checks passed, and the figures that ``--record`` wrote
to ``runs/signoff.csv`` equal run ``zsa_header-grt-8``'s, so the build
repeats at these thread counts and the header's misses are unchanged.
