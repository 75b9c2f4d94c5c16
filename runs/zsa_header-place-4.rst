.. ----------------------------------------------------------------------------
.. zsa_header-place-4.rst : trial of copied set-select registers
.. ----------------------------------------------------------------------------

zsa_header placement 4: copied set selects move the miss to the port
======================================================================

Placement 3 failed on the fan-out of the two 16-bit set-select registers into
the 256 set banks (-89.1 ps, all 529 failing endpoints starting at one select
bit). This trial copied each select register four times, each copy serving a
quarter of the set banks, with ``(* keep *)`` so that synthesis kept all 128
flip-flops, and placed the header on the unchanged floorplan. The same report
at the slow corner::

    worst slack max -82.71
    tns max -8230.41
    Failing endpoints by startpoint, with the worst path of each
       128  req_line[*]   worst -82.7 ps, depth 7, to u_lookup.g_select[0].high[8]
        40  req_valid     worst -27.8 ps, depth 6, to u_array/u_way1_low.u_macro/addr_in[6]

The compare stage now meets, and the miss moves to the request port: each bit of
the line address is decoded behind the port and then drives four copies spread
over the core, inside the 311 ps that the partition budget leaves.

=============================  ==========  ==========
Figure (slow corner, placed)   run 3       run 4
=============================  ==========  ==========
WNS                            -89.1 ps    -82.7 ps
TNS                            -19.6 ns    -8.2 ns
failing endpoints              564         168
=============================  ==========  ==========

Not adopted: the gain is 6 ps of WNS, and the partition views and the top had
already been built on run 3. The next attempt is to capture the raw set index at
the port, next to the SRAM address pins, and decode it into the copies one cycle
later, which puts two gate levels back into the compare stage, where a timing
estimate before placement left about 40 ps.
