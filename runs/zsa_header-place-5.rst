.. ----------------------------------------------------------------------------
.. zsa_header-place-5.rst : header placement with a request register
.. ----------------------------------------------------------------------------

zsa_header placement 5: request register and copied set selects
=================================================================

Placements 3b and 4 failed on the request port. In 3b the SRAM address was
driven from ``req_line`` through the valid gate and the address mux, and the
set-select predecode sat behind the same pins::

        62  req_valid     worst -64.5 ps, depth 6, to u_array/u_way1_low.u_macro/addr_in[1]
        27  req_line[*]   worst -49.5 ps, depth 6, to u_lookup.state_select[16]

The request pins are on the north edge and the six SRAMs along the south edge,
spread over the 177 um width, so the wire alone takes most of the 283.8 ps
that the partition budget leaves inside. Copying the selects (placement 4)
cured the compare stage but lengthened the same port path, so the fix spends
a cycle.

The request port now ends in a request register (``zsa_header_request``)
that takes ``req_`` through no logic. The SRAM address, the enables and the
set decode start from that register and from the lookup's registered accept.
The set select is decoded from the SRAM address into four registered copies
of each 16-bit half, and each copy bit drives four of the 256 set banks.
``req_ready`` is high while the request register is empty or is read in the
next cycle. It stays low from a store's CLOSE to its write, because the close
data register holds one line. The header round trip grows from 6 to 7 cycles,
the requirement's limit, and the specification's sections 5.4 and 8.4 were
brought to it.

Synthesis gave 21,645 cells (5,306 flip-flops, 3,350.5 um2, SLVT 19.0%). The
first placement, at the committed target density of 0.62, stopped in global
placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The overflow stalled near 0.45 after the second timing-driven pass and the
wire length grew tenfold. The target density was lowered to 0.60, as the
message advises, and placement then completed. The floorplan check read::

    standard cells                               23550
    standard-cell area (um2)                     3970.7
    core less macros and halos (um2)             7651.8
    utilization (%)                              51.9
    check_floorplan: PASS

``flow/common/worst_paths.tcl`` on the placed database at the slow corner::

    worst slack max 25.06
    tns max 0.00
    Failing endpoints by unit (end <- start): 0 in all

The worst path is now the write-back data register to ``mem_w_data`` (25.1
ps), which this change did not touch. The groups of the earlier runs read as
follows in the same session: the set selects into the response register 38.3
ps, the tag SRAM through the compare into the response register 32.9 ps, the
SRAM address 137.4 ps, ``req_line`` into the request register 201.5 ps, and
``req_valid`` into ``req_ready`` 49.1 ps.

=============================  ==========  ==========  ==========
Figure (slow corner, placed)   run 3b      run 4       run 5
=============================  ==========  ==========  ==========
WNS                            -64.5 ps    -82.7 ps    +25.1 ps
TNS                            -3.0 ns     -8.2 ns     0
failing endpoints              89          168         0
utilization (check_floorplan)  51.0%       -           51.9%
header round trip (bench)      6 cycles    -           7 cycles
=============================  ==========  ==========  ==========

The testbench passes on this RTL with ``FIGURE bin_cycles 627`` and
``FIGURE header_hit_cycles 7``, and the four-state Icarus check passes. The
mutant check caught 26 of 30 mutants and 17 of 20 in control logic. Slack is from
placement parasitics with ideal clocks and the SRAMs' typical view, so it is
an estimate. Not run: clock tree, routing, hold, and the top on this
placement. The Murphi pipeline model does not hold the request register.
