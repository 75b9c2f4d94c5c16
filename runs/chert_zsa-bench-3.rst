.. ----------------------------------------------------------------------------
.. chert_zsa-bench-3.rst : register port across both resets
.. ----------------------------------------------------------------------------

chert_zsa bench 3: register accesses that meet a reset
======================================================

Two faults of ``zsa_top_reg_port`` acknowledged a register access that had not
been done. Each now has a directed test, and the port was mended.

A request pending when ``rst_n`` fell was performed by the core side, which
raised its acknowledge level just before the reset. That level crossed into
``reg_clk`` while the core domain was in reset, the port took it as the answer,
and ``reg_ack`` rose once the core domain was up again, after the reset had
cleared the written word (interface, sections 6 and 7.8). The port now takes an
answer only while it sees the core domain up, so the request stays standing and
the core side performs it again. When ``core_reset_n`` rises in ``reg_clk``,
the synchronizer holds no acknowledge from before the reset, because the core
side drops it by the third ``clk`` edge of a reset and ``rst_n`` is held for at
least three cycles (interface, section 7.8).

After a ``reg_rst_n`` pulse of about one ``reg_clk`` period, the interrupted
request stayed standing while the core domain was up, and its answer raised
``reg_ack`` for the next request, whose address and data were never held. The
port now marks the standing request at the port reset, and its answer raises
no ``reg_ack`` and loads no read data. The next request then starts as usual,
later than usual.

Tests
-----

The two tests below join the bench runs ``core_reset,reg_core_reset`` and
``reg_reset,reg_port_reset``.

====================  ==========================================================  ===========================
Test                  Cases                                                       Old RTL (commit ``1edf3f3``)
====================  ==========================================================  ===========================
``reg_core_reset``    three CONTROL flushes raised 14 to 22 cycles before the      24 errors
                      fall; two writes and a read of ``SURF0_PITCH`` for each
                      offset from 10 to 26 cycles; ``rst_n`` low 3 to 200 clk
                      edges at four phases; each write read back, each read
                      against the reset value, each flush polled to done
``reg_port_reset``    56 cases: ``reg_rst_n`` 2 to 28 cycles into an access of     10 errors
                      ``SURF2_PITCH``, held 5.1 to 14.8 ns; a write or read of
                      ``SURF3_HEADER_LO`` raised at release and read back
====================  ==========================================================  ===========================

Lines from the old RTL's run::

  write of 010 ... rst_n low 25 cycles + 0.37 ns later for 3 clk edges, reg_ack 17 cycles after
    rst_n rose: word reads 00000000 after reg_ack, expected 00000181
  write of 800 ... for 9 clk edges, reg_ack 19 cycles after rst_n rose: header status reads
    00000000 after 100 polls, flush never done
  write of 050 ... reg_rst_n low 6 cycles + 0.49 ns later for 5.1 ns, then a write of 068,
    reg_ack 16 cycles after the release: word reads 0003ffe0 after reg_ack, expected 870183a0

On the mended RTL both tests pass, and ``signoff run signoff/chert_zsa.toml
--only lock,design,bench`` gives 16 of 16 bench items with 23.1 s of
simulation against the 40 s allowance. The four-state check after reset
(``make xcheck``) passes. The workload still measures 629 cycles and the
header hit 7. ``signoff run signoff/chert_zsa.toml --only
lock,design,bench,coverage,mutants`` gives 99.87% of lines and 99.85% of
branches, and 28 of 30 mutants and 19 of 20 control mutants caught, with the
same survivors 5, 11 and 90 as run ``chert_zsa-bench-2``.

A flush of the empty cache after a reset took 41 reads of ``STATUS`` before
done, against the test's limit of 100. Resets shorter than three ``clk``
cycles are outside the documents and were not run.
