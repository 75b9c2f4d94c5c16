.. ----------------------------------------------------------------------------
.. chert_zsa-bench-2.rst : testbench runs for the pipeline cases
.. ----------------------------------------------------------------------------

chert_zsa bench 2: the model check's counterexamples and the review's cases
===========================================================================

The counterexamples of the model check (specification, section 14.3) and the
cases of the design review for the lookup pipeline, the downlink banks and a
surviving mutant were turned into three new tests. Sign-off allows twelve
runs, so a run may now name several tests, which follow each other on one
reset: ``downlink,slots``, ``evict,hazards`` and ``uplink,write_queue``. Each
cycle cap now counts from the start of its test. All twelve runs pass, with
17.1 s of simulation against the 40 s allowance
(``signoff run signoff/chert_zsa.toml -j 3 --only lock,design,bench``).

Sign-off's bench may not reach inside the design, so ``make bench-probes``
builds the same bench with ``tb/zsa_tb_probes.sv`` bound into the top. It
counts the internal covers below and checks that every request taken by the
header is the head popped for it, exactly once. That check was seen to fail on
a scratch copy of the arbiter that grants a head twice (cycle 9,619 of
``hazards``, with the RTL's assertions off), and passes in every run on the RTL.

Results
-------

The table below gives each case, its test, the result and whether the
dangerous cycle was reached, by the probe covers of ``make bench-probes``.

====  ===============================  ======  ==================================================
Case  Test                             Result  Dangerous cycle
====  ===============================  ======  ==================================================
1     ``hazards``, join sweep (15)     pass    not reached: no LOOKUP joined a written buffer
2     ``hazards``, hit replay          pass    reached once: hit replayed with the LINE held
3     ``hazards``, replay overrun      pass    reached: both entries held, third request waits
4     ``hazards``, decide with hold    pass    reached 16 times in ``hazards``, never in ``evict``
5     ``hazards``, release sweep (25)  pass    w+2 reached once, w+3 (late join mark) not
6     ``hazards``, decide sweep        pass    probe waits in the decide cycle, twice
7     ``hazards``, no victim           pass    reached twice: two LOOKUP replays, fill returned
8     ``hazards``, back to back        pass    reached 35 times, no request doubled
9     ``downlink``                     pass    reached: east LINE held, channel 0 behind it
10    ``write_queue``                  pass    not reached: the write stage never fills
====  ===============================  ======  ==================================================

In case 9 channel 2's R beats ran 128 cycles back to back. The round trips
from ``HIT_MAX`` were 109 cycles for channel 3 and 108 for channel 0, whose
LOOKUP came two cycles later. Both first block reads followed channel 2's last
R beat, channel 3's first, and every beat matched.

Case 1 was approached but not reached. The fill's own R beat breaks any
channel's R stream, so the hold that stops the response port ends within a
cycle of the fill's return, and the LINE leaves before a store's CLOSE can
take its way. Case 5 reached the cycle in which a LOOKUP of a written buffer
with no waiter compares, but that LOOKUP hits the tag, so it does not join.
A scratch copy that releases the buffer in that cycle passes every test.

Case 10: mutant 90 still survives. The probe cover of a request offered while
the write stage is full was never reached in any of the fifteen tests, since
the packer's job queue and the data stages stop a channel's WRITEs well before
six are queued. A scratch copy with the mutant passes ``write_queue``.

Scratch copies
--------------

Copies of the RTL with one edit each were run and were not committed. A LOOKUP
hit dropped for a full port hangs ``hazards`` (cycle 32,197). A response port
that is never stopped hangs ``downlink`` (cycle 3,223). A read in a store
CLOSE's decide cycle fails the RTL assertion and, with assertions off, writes
back a line no store wrote (cycle 44,697). A port opened from the old replay
count hangs ``hazards``.

Mutants
-------

``signoff run signoff/chert_zsa.toml -j 3 --only mutants`` on the first and
on the last commit of the new tests gave the same draw as before: 28 of 30 and 19 of 20 caught,
with survivors 5, 11 and 90.
