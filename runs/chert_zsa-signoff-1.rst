.. ----------------------------------------------------------------------------
.. chert_zsa-signoff-1.rst : first full sign-off run of the top
.. ----------------------------------------------------------------------------

chert_zsa sign-off 1: the routed top, and flat checks through both levels
=========================================================================

``signoff run signoff/chert_zsa.toml -j 4 --record`` read the routed top of
run ``chert_zsa-route-1`` with the channel's routed stage (run
``zsa_channel-signoff-2``, not its ECO rounds) and the header's unfinished
route (run ``zsa_header-signoff-1``) as their abstracts, views and GDS. A
first start was stopped, because the final stage of the second route
rewrote the top's database while it ran. The project's checks then ran on
the three levels' sign-off output (``make project-checks``).

Sign-off
--------

The run fails. Its failures, by check::

    fail setup/func/SS: -0.3129 ns (at least 0), scan_in[15] to u_channel3/scan_in[3]; 513 of 22356 endpoints miss, by 17.15 ns in all
    fail hold/func/SS: -0.049516 ns (at least 0), u_channel3/up_req_addr[22] to g_link[3].u_link_pipe.u_read_stage.entry0_data[22]$_DFF_P_/D; 1418 of 22276 endpoints miss
    fail hold/func/FF: -0.033247 ns (at least 0), u_header/rsp_entry[0] to g_link[3].u_link_pipe.dn_data_entry[0]$_DFF_P_/D; 1969 of 22276 endpoints miss
    fail drop/VDD: 9.3102 % (at most 2), 58.7 mV at u_header (310.176, 52.737)
    fail shorts: 1 shorts: VDD to VSS to mem_w_data[140]
    fail rules/Rect_Only/M6: 1494, rules/Short/M6: 375, rules/Cut_Short/V6: 373, rules/Metal_Spacing/M2: 1
    fail port_skew/func/SS/clk: 0.044477 ns (at most 0.0444), 2 of 625 port registers over
    fail slew/func/SS: 710 pins over; worst _42276_/Y 0.5423 ns (at most 0.32)

DRC ran on 263 of the die's 1,312 windows and found 654 markers beyond the
stock blocks' rules: 584 of M6.AUX.3 (M6 may not bend) at the header's west
M6 pins, where the router jogged onto the off-track pins, and 70 more (V5,
M4, M6, M5 and V4 spacing) at x = 332 to 349 um, inside the header's own
unfinished layout.

The top's constant AXI outputs and its register-port crossings had no
entries in this run. They are listed now, and structure and crossings pass
on the same database (``--only structure,crossings``). Lock, design, bench
(16 runs), coverage, mutants, gate-level simulation, equivalence, RTL,
placement, macros, grid, antenna, power, corners, parasitics, SDC,
constrained endpoints and exceptions pass on their own items.

The worst setup paths are scan paths: the top's scan inputs and the hops
between partitions' chains end on SI pins, which the functional mode times
at the core clock. The hold misses are the link stages' inputs from the
channels and the header, whose registers' clocks arrive up to 310 ps apart.
The drop peaks over the header, whose supply pins the top's M6 and M7
straps reach, and was not traced further in this pass, nor was the one short.

Project checks
--------------

Scan shift passes at every level (24 chains at the top, 48,726 flops, the
longest 3,163) and the SLVT share is 7.3%, 13.2% and 12.8%. The clock check
through both levels, at SS with sign-off's parasitics, fails::

    chert_zsa                  9493        682.8        936.1
    u_channel0                 8455        714.5        896.0
    u_header                   5337        626.8        829.3
    insertion (late)                936.1 ps at g_head[2].u_write_head.g_entry[4].data[15]$_DFF_P_/CLK (limit 595)
    skew                            309.3 ps, ... (limit 100)

Flat timing reads every mode and corner and fails in each::

    func  slow  setup WNS    -519.5 ps  hold WNS  -63.7 ps
    func  fast                          hold WNS  -37.8 ps
    shift slow  setup WNS    766.3 ps   hold WNS  -48.0 ps
    shift fast                          hold WNS  -27.1 ps

The flat worst setup path ends on ``u_channel3/u_link_if.u_data.q[123]/SI``,
again a scan path. Between 240 and 289 link and uplink ports of each channel
and 4 to 17 of the header lie outside their budgets, because the top's
registers and the trunk's late partitions are up to 310 ps apart.

==============================  ==================
Figure (SS unless named)        This run
==============================  ==================
Setup WNS, TNS (sign-off)       -312.9 ps, -17.15 ns
Hold WNS SS / FF (sign-off)     -49.5 ps / -33.2 ps
Router-rule violations          2,243
DRC beyond stock rules          654 (263 windows)
LVS                             1 short
IR drop VDD / VSS               9.31% / 9.67%
Insertion, skew (flat)          936.1 ps, 309.3 ps
Flat setup, hold (func)         -519.5 ps, -63.7 ps
==============================  ==================

Not done: any fix of these. The next top run needs the header on the M6
track grid, a faster trunk, the supply path to the header, and a reading of
the short.
