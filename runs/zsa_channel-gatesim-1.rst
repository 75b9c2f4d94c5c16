.. ----------------------------------------------------------------------------
.. zsa_channel-gatesim-1.rst : gate-level runs fixed in the testbench
.. ----------------------------------------------------------------------------

zsa_channel gate-level simulation 1: unreset state in the testbench
====================================================================

The channel's full sign-off runs failed every gate-level run, on the
synthesized and the final netlists alike (runs zsa_channel-signoff-1 and -2)::

    synth/test=workload  fails from seed3, ones: %Error: zsa_fill.sv:498:
      Assertion failed in chert_zsa_tb.dut.u_header.u_fill: LINE offered for
      an entry that is not waiting
    synth/test=descriptor  fails from seed1, seed2, seed3, ones: BENCH ERROR 1
      at cycle 15330: surface 0 word 5 (register 014) reads 00000000,
      expected d2cb9b90 under mask ffffffff

Both failures came from the testbench, and both were reproduced on the RTL
when the RTL bench was started from the same random and all-ones register
values (Verilator ``+verilator+rand+reset``). The design behaves as the
interface specification states.

Only the reset synchronizer clears at once. The top's later reset stages and
each partition's re-timing register keep their power-on value until the first
or second clk edge, and every assertion is disabled only by its local reset,
so at those edges the assertions judged unreset state. From seed 3 the
header's reset register started at 1 with ``u_fill`` holding an answer for an
entry that was not waiting; from all ones the response router's capture
register fired its own assertion. The bench now turns assertions off at time
0 and on again after four clk cycles, while ``rst_n`` is still held for
sixteen more.

The descriptor test compares the staged words of surfaces it never wrote with
the scoreboard's copy, which was never initialised. Every descriptor word
resets to zero (interface specification, section 5.2), and the scoreboard now
sets its copy to zero at power-on as well as at a core reset.

The table below gives the runs before and after the change.

=================================================  ==============  ==============
Run                                                Before          After
=================================================  ==============  ==============
gate-level, synthesized and final, 12 tests x 2    0 of 24         24 of 24
RTL bench from zeros, seed 1-3 and ones, 60 runs   3 tests fail    60 pass
bench (``lock,design,bench``)                      pass            pass
bin cycles / header hit cycles                     629 / 7         629 / 7
coverage, lines / branches                         577 / 304 of    unchanged
                                                   577 / 304
mutants, all / control                             29/30, 18/20    unchanged
=================================================  ==============  ==============

Not run: the header's and the top's gate-level runs, which need their final
netlists.
