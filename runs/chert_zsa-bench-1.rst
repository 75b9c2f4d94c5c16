.. ----------------------------------------------------------------------------
.. chert_zsa-bench-1.rst : throughput at 32 tracker entries, reset runs
.. ----------------------------------------------------------------------------

chert_zsa bench 1: throughput at 32 tracker entries, and the reset runs
=======================================================================

The requirement's throughput condition is 32 tracker entries, and the design
is built at ``TRACKER_ENTRIES = 16``, the accepted setting nearest the
header's size estimate. The bench's ``workload`` run (four channels, each
storing one raw bin and loading the next, cold header cache, limit 640
cycles) and its ``header_hit`` run (limit 7 cycles) were therefore made at
both settings, on the RTL and on the netlists of the built setting.

Throughput
----------

``make bench-32`` copies ``rtl/zsa_pkg.sv`` into ``build/bench-32`` with the
parameter at 32, writes a ``design.json`` that names the copy in place of the
package, and runs sign-off's design and bench checks on it. ``rtl/`` is not
changed. The bench takes the slice size from the ID register, and in that run
each channel's ``CREDITS`` read 8 open commands with its slice full. The
gate-level rows come from sign-off's gatesim check, which runs every test on the
synthesized and on the final netlist from three random starts and from all
ones. At the top level the partitions are simulated as their RTL, so the
header's and the channel's own ECO configurations were run as well, each with
its handed-off netlist in place under the top's bench. The commands were:

- ``make bench-32 JOBS=3``
- ``signoff run signoff/chert_zsa.toml -j 3 --only lock,design,bench,gatesim --out build/signoff-gatesim``
- ``signoff run signoff/zsa_header_eco.toml -j 3 --only design,bench,gatesim --out build/signoff-gatesim-header``
- ``signoff run signoff/zsa_channel_eco.toml -j 3 --only design,bench,gatesim --out build/signoff-gatesim-channel``

The table below gives the figures. Idle R cycles are counted between the
first R beat and the last, as the specification, section 8.5, budgets them.
Every row printed the same lines::

    workload: first R beat at 48, last R beat at 606, 516 R beats, 43 idle R cycles, 0 R stall cycles
    FIGURE bin_cycles 629
    FIGURE header_hit_cycles 7

=====================================================  =======  ==========  ===========  ==========
Case                                                   Entries  Bin cycles  Idle R       Header hit
=====================================================  =======  ==========  ===========  ==========
RTL (``make bench-32``)                                32       629         43           7
RTL (``--only lock,design,bench``)                     16       629         43           7
Top netlist, synthesized and final, 4 starts each      16       629         43           7
Header netlist, synthesized and swap round, 4 starts   16       629         43           7
Channel netlist, synthesized and fix round, 4 starts   16       629         43           7
Limit                                                  32       640         about 55     7
=====================================================  =======  ==========  ===========  ==========

The R channel carries 516 beats (512 block beats and 4 header lines), so 113
of the 629 cycles from the first command to the last completion carry no R
beat: 47 before the first R beat (the first header fill), 43 between the
first and last R beat, and 23 after the last, while the last load drains to
its core link.

Every command is accepted and completes in the same cycle at 16 and at 32.
The workload holds at most two entries a channel (one store, one load), so
the four entries a channel of the built setting are never all in use, and
the larger tracker changes no timing. The run therefore shows that the
condition is met at 32, but it does not exercise the capacity that 32 adds.

The ``order`` run failed at 32 on its watchdog (``run exceeded its cap of
30000 cycles``), with its same-cycle pairs still in progress. Those pairs take
a round for every entry index of a channel, twice as many at 32, so its cap
is now 7,500 cycles for every entry of a slice (30,000 at 16, as before). At
32 it then passes in 45,026 cycles. Every other run passed at 32 unchanged.

Resets
------

The requirements ask that each reset be tested alone, in mid-traffic, and
with an access in the first cycle after it ends. The table below compares the
bench before and after this run against the interface specification,
section 7.8.

=====================================================  ===========================  ===========================
Item                                                   Before                       After
=====================================================  ===========================  ===========================
``rst_n`` alone, mid-traffic                           one reset                    three, two of them with
                                                                                    stores and loads streaming
AXI handshake outputs low in a core reset              valids, from the third edge  valids, RREADY and BREADY,
                                                                                    from the first edge
``reg_ack`` low in a core reset                        from the second reg_clk      from the first, also with
                                                       edge                         ``reg_ack`` high at the reset
Commands at the core links after ``rst_n``             offered in reset, taken      offered in reset or raised
                                                       within 10 cycles             in the first cycle, taken
                                                                                    together within 8 cycles,
                                                                                    one per entry back to back
Register access after ``rst_n``                        read pending across it       also a write across it and a
                                                                                    write raised in the first
                                                                                    reg_clk cycle, both applied
                                                                                    over the reset values
``reg_rst_n`` alone, mid-traffic                       six resets, traffic not      six resets, traffic checked
                                                       checked at each              in flight at each
``reg_req`` during ``reg_rst_n``                       not driven                   a write raised and dropped,
                                                                                    ignored
Register access after ``reg_rst_n``                    ID read in the first cycle   ID read or descriptor write
                                                                                    in turn
Core link after ``reg_rst_n``                          not checked                  command in the first clk
                                                                                    cycle, taken at once
Acknowledged write cut by ``reg_rst_n``                old or new value accepted    new value required
Status kept through ``reg_rst_n``                      not checked                  header done bit
=====================================================  ===========================  ===========================

In both new core resets the commands were taken 6 cycles after ``rst_n`` rose
at the pin, on the RTL and on every netlist. The new checks were seen to fail
on scratch copies of the RTL, which were not committed: with the register
port taking ``reg_req`` in its own reset, the stray write landed in
``SURF3_PITCH``; with ``reg_ack`` not gated by the core reset, it stayed high
in reset; with RREADY held high, the L2 model reported it in every reset
cycle. Every run passed on the RTL, and seeds 2 to 6 of ``core_reset`` and
``reg_reset`` passed as well. No reset test fails.

Coverage and mutants
--------------------

Coverage and mutants were run again on the new bench, with the results
below. They are the same as before this run, with the same survivors. The
top's survivor in ``zsa_flush`` (``walk_way`` not reset) was looked at for a reset
test: the walk sets ``walk_way`` to 0 before every walk, and the output is read
only while the walk runs, so no test was found for it, although no proof was
made either.

==========================================  ========================  ========================
Check                                       Before (last recorded)    This run
==========================================  ========================  ========================
``chert_zsa`` coverage, lines / branches    99.871% / 99.854%         99.871% / 99.854%
``chert_zsa`` mutants, all / control        28 of 30, 19 of 20        28 of 30, 19 of 20
``zsa_header`` mutants, all / control       27 of 30, 18 of 20        27 of 30, 18 of 20
``zsa_channel`` mutants, all / control      29 of 30, 18 of 20        29 of 30, 18 of 20
==========================================  ========================  ========================

The commands were ``signoff run signoff/chert_zsa.toml -j 3 --only
mutants,coverage`` and ``signoff run signoff/LEVEL.toml -j 3 --only mutants``
for the partitions.

Not run
-------

No netlist was built at 32 entries, so the 32-entry figures are RTL only.
Power was not run again for the longer ``core_reset`` run. The lock check
found no lock folder beside this checkout and was not applicable.
