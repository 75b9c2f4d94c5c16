.. ----------------------------------------------------------------------------
.. zsa_header-place-3.rst : header placement on the timing-fixed RTL
.. ----------------------------------------------------------------------------

zsa_header placement 3: the set-state select into the response
================================================================

The header was placed again on the RTL whose port paths are registered and
whose set-state update is pipelined (commit "Register the header's port paths
and pipeline its line-state update", with the replay-buffer rename for Icarus).
The outline stayed at 177.12 x 90.72 um. Synthesis gave 21,477 cells (5,166
flip-flops, 3,328 um2, SLVT 18.6%), and the floorplan check read::

    standard cells                               23475
    standard-cell area (um2)                     3932.6
    core less macros and halos (um2)             7651.8
    utilization (%)                              51.4
    check_floorplan: PASS

``flow/common/worst_paths.tcl`` on the placed database at the slow corner::

    worst slack max -89.14
    tns max -19624.11
    Failing endpoints by startpoint, with the worst path of each
       529  u_lookup.state_select[*]   worst -89.1 ps, depth 15, to u_response.rsp_data[122]
        32  req_line[*]                worst -34.1 ps, depth  6, to u_lookup.state_select[25]
         3  req_valid                  worst  -9.0 ps, depth  5, to u_array/u_tag_way1.u_macro/addr_in[6]

The port paths of placement 1 (-330 ps) are gone. What is left is the compare
stage: the predecoded set select (two one-hot registers of 16 bits) picks the
valid, dirty and reserved bits of one of 256 set banks through an AND-OR tree,
then the tag compare and the 256-bit way select reach the response register.
Every failing path starts at bit 11 of the low select, so one select bit drives
a spread of set banks across the core. The 32 ``req_line`` paths end at the same
select registers, whose predecode sits behind the port.

Diagnosis and next fix, not yet made: copy each select register once for each
group of set banks so that no copy spans the core, and take the set state one
level further through the tree before the compare stage. Both are RTL changes
of the lookup unit. No flow setting was changed.

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 1       run 2       run 3
=============================  ==========  ==========  ==========
WNS                            -330.6 ps   -46.6 ps    -89.1 ps
TNS                            -430.5 ns   -5.2 ns     -19.6 ns
failing endpoints              2,710       377         564
utilization (check_floorplan)  39.8%       58.9%       51.4%
=============================  ==========  ==========  ==========

Run 2 was an intermediate RTL whose outline no longer matched its size.

The header was then synthesized and placed once more after a signal of the
lookup unit was renamed for Icarus, with no change of logic, and the top was
built on that placement. Synthesis gave 21,718 cells (SLVT 21.0%), placement
51.0% utilization, and the same report read::

    worst slack max -64.48
    tns max -2997.20
    Failing endpoints by startpoint, with the worst path of each
        62  req_valid     worst -64.5 ps, depth 6, to u_array/u_way1_low.u_macro/addr_in[1]
        27  req_line[*]   worst -49.5 ps, depth 6, to u_lookup.state_select[16]

The set-select paths met in this placement, and the request port into the SRAM
address and into the select predecode failed instead. Two placements of the same
logic thus differ by 25 ps of WNS and in which group fails, so both groups are
within reach of each other and both need a fix: the port paths by capturing the
raw set index at the port, and the select fan-out by copies near the set banks.
This placement (run 3b) is the one in the run table. Slack is from placement parasitics with ideal clocks and
the SRAMs' typical view, so it is an estimate. Not run: clock tree, routing.
