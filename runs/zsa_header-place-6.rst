.. ----------------------------------------------------------------------------
.. zsa_header-place-6.rst : header on a 52% outline, every port west
.. ----------------------------------------------------------------------------

zsa_header placement 6: 52% outline with every port on the west edge
=====================================================================

The header of run ``zsa_header-route-3`` stood on 177.12 x 101.52 um at
43.9% utilization, with its responses and OPEN lanes on the north edge. The
revised plan puts every port on the west edge, facing the top logic, and
fixes the header's height to what the top's south band allows (at most about
95 um above y = 8.64 um). This run rebuilt the header from synthesis on a new
outline, pin plan and SRAM placement.

Changes
-------

- Outline 171.936 x 95.04 um (``flow/zsa_header/config.mk``). At 95.04 um the
  strip above the data SRAMs' halos is 5.64 um; the width gives 52% of the
  placed cell area.
- Pins (``pins.tcl``): every group on the west edge from south to north, L2
  port, register bus, clock, reset and scan, requests, responses and the
  four OPEN lanes. Each bus is split three bits in seven onto M6 and the
  rest onto M4, every second track.
- SRAMs (``macros.tcl``): the same six columns, with the west channel at 23%
  of the free width for the port registers, the way channels at 15.5% and
  the compare channel at 46%. The soft bands of 2.16 um in front of each
  SRAM pin edge are gone: they kept six columns of 84 um nearly empty (the
  white columns of the earlier picture), and the markers that they were
  meant to cure came from the clock tree's spacing rule.
- Placement density 0.70, the least that global placement accepts with the
  padded cells at this utilization.

Trials
------

The placement was made three times. The first two were 172.8 um wide; the
second moved the clock pin from the south end of the edge to its middle.
Each is deterministic: the third was repeated with a changed clock-tree
setting and gave the same figures.

==============================  ============  ============  ============
Figure (placed, SS, ideal)      172.8, clock  172.8, clock  171.936
                                south end     middle        (adopted)
==============================  ============  ============  ============
standard-cell area (um2)        4,059.4       4,048.0       4,062.6
core less macros, halos (um2)   7,872.0       7,872.0       7,791.7
utilization (check_floorplan)   51.6%         51.4%         52.1%
WNS (ps)                        -22.1         -99.7         -65.9
TNS (ns)                        -0.14         -13.19        -9.38
failing endpoints               28            259           256
==============================  ============  ============  ============

``flow/common/worst_paths.tcl`` on the adopted placement::

    Failing endpoints by startpoint, with the worst path of each
         255  rsp_ready                                worst   -65.9 ps, depth  7, to u_response.rsp_data[51]$_DFFE_PP_/D
           1  u_writeback.line[*]$_DFF_P_/QN           worst    -8.8 ps, depth  4, to mem_aw_addr[18]

Every miss is the response port's ready into the load select of the 256
output registers, which the placer spreads from the west edge (138 of them
within 20 um) to the middle of the compare channel, toward their data from
the two way selects. The clock-tree stage's repair brought it to +3.4 ps
(run ``zsa_header-cts-1``).

The adopted outline was placed once more with the L2 read and write data
pins interleaved (run ``zsa_header-grt-5``): 24,570 cells, 4,070.2 um2,
52.2% utilization, WNS -76.8 ps and TNS -15.00 ns, again on ``rsp_ready``.
Global placement reported 8% of its tiles overflowed at the first trial.
``scripts/check_floorplan.py`` passes: six SRAM columns alternating MY and
R0, no row or cell in a halo, 1,408 signal pins all on the west edge, supply
pins on M6, four chains stitched. Not judged here: routing, which follows in
run ``zsa_header-grt-4``.
