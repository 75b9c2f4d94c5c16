.. ----------------------------------------------------------------------------
.. model.rst : Murphi model checks of the header protocol
.. ----------------------------------------------------------------------------

Model checks 1: header protocol and lookup pipeline
===================================================

Two Murphi models were checked with rumur 2025.02.02 before the header RTL was
written. The verifiers were compiled with ``cc -O2 -mcx16`` and run on one
thread (``make model``). ``zsa_messages`` holds the command flow, the tracker,
the header cache with its write-back buffer, flush and invalidate.
``zsa_lookup`` holds the lookup pipeline cycle by cycle. The decisions that the
models fixed are in the Chert-ZSA specification, sections 5 and 14.

1. Results
----------

The table lists the runs of ``make model`` on the final models.

=====================  ==========================================  =========  ======  ========
Run                    Size                                        States     Time    Result
=====================  ==========================================  =========  ======  ========
messages, protocol     2 channels, 2 + 1 credits, no flush         450,033    56 s    no error
messages, flush        2 channels, 1 + 1 credits, flush and        1,005,657  57 s    no error
                       invalidate
lookup pipeline        3 operations, 3 tiles, one set of 2 ways    1,899,117  161 s   no error
=====================  ==========================================  =========  ======  ========

Each run holds every invariant and assertion, finds no deadlock and proves its
liveness property (every command or operation can finish). Every cover was
hit. From the lookup run::

    cover "write-back pending while a fill of its line waits" hit 89608 times
    cover "store CLOSE write beside a fill write" hit 57372 times
    Status:
        No error found.
    1899117 states, 13885361 rules fired in 161s.

An earlier ``make model`` beside other jobs took 183 s for the lookup run, so
its margin to the five-minute limit is not large.

2. Cuts
-------

At the plan's size (two channels of two credits, flush included) the message
model did not finish in five minutes on one thread. Two longer runs were made
outside ``make model``, in scratch builds:

- Two credits on both channels without flush: 6,952,815 states in 800 s on one
  thread, no error.
- Two credits on both channels with flush, on an earlier form of the model
  (in-order request queue, OPEN fill served later, LOOKUP sent after GO as its
  own step, load-link drain): stopped by its time limit after 27,850,000 states
  and 1,191 s on two threads, with no error found up to then.

``make model`` therefore runs the message model twice, without flush at two
credits on one channel and one on the other, and with flush at one credit on
each channel. Neither of these runs checks a flush while both channels hold two
commands. The reductions that the model itself makes are listed in the
specification, section 14.4.

3. Variants
-----------

``make model-variants`` runs five faulty variants. Each must stop with its own
error, and each did, as listed below.

======================================  ==================================================  =======
Variant                                 Error                                               States
======================================  ==================================================  =======
no FREE, credit back at CLOSE           slice overflow: OPEN for an allocated entry         228
fill at OPEN behind an older store      stale header line                                   5,870
flush without waiting for entries       flush DONE before the header reached memory         1,378
read in a store CLOSE's decide cycle    tag read before its write                           747
fill written with compare stage busy    LOOKUP joined a fill in the cycle it was written    721
======================================  ==================================================  =======

The trace of the second variant shows the case that the specification's
OPEN-fill test prevents::

    Rule "accept and allocate", c: 0, i: index_t_1, op: STORE, t: tile_t_1 fired.
    Rule "accept and allocate", c: 0, i: index_t_0, op: LOAD, t: tile_t_1 fired.
    Rule "write blocks and CLOSE", c: 0, i: index_t_1 fired.
    Rule "CLOSE store", c: 0, i: index_t_1 fired.
    Rule "LOOKUP joins fill", c: 0, i: index_t_0 fired.
    Rule "fill AR", w: 0 fired.
    Rule "fill R", w: 0 fired.
    Assertion failed: stale header line

4. Model error found on the way
-------------------------------

An intermediate message model reported a deadlock after 5,968,575 states: a
channel held both slots while neither of its commands owned one. The model
claimed a slot again for a store whose blocks were already written. Slots are
now claimed only by commands that still need one, and an invariant checks the
slot count of each channel. The design was not at fault.

5. Not checked
--------------

Block data contents, more than one set, error responses, resets, descriptors
and cycle counts between partitions are in neither model. The pipeline model
leaves out the flush walker and has two fill buffers rather than four. The
RTL itself has not yet been compared with the models.

Model checks 2: lookup pipeline after the timing changes
========================================================

Two timing changes reached the header and the top after the first check. The
top gained a register stage for each channel's requests beside the arbiters,
and the header a request register at its pins, whose turn on the SRAM port is
decided a cycle ahead, with a skid register on its response port and a hold
register for LINE in the top. A LOOKUP hit that finds the response port full is
now replayed. The pipeline model held none of this, so it was rebuilt on the
RTL (``rtl/header/zsa_lookup.sv``, ``zsa_header_request.sv``,
``zsa_header_response.sv``, ``zsa_fill.sv`` and the top's request arbiter and
response router) and checked again with rumur 2025.02.02.

1. Results
----------

The rebuilt model at the first check's size (three requests, three tiles, one
set of two ways) with probes and a stalling response port did not finish in
five minutes, so ``make model`` runs it in two cuts. The table compares the
runs before and after the rebuild, from ``make model`` on one thread.

=========================  =====================================  ==========  ==========  =======  ========
Run                        Size                                   States      Rules       Time     Result
=========================  =====================================  ==========  ==========  =======  ========
lookup pipeline (before)   3 operations, no request registers     1,899,117   13,885,361  156 s    no error
lookup pipeline (after)    3 requests, port never stalls,         1,762,927   4,772,205   101 s    no error
                           no probes, no progress pass
lookup response (after)    2 requests, probes, stalling port      154,123     624,334     19 s     no error
=========================  =====================================  ==========  ==========  =======  ========

Every cover was hit in both runs, and the response run also proved that every
operation can finish. From the response run::

    cover "LOOKUP hit replayed for a full response port" hit 972 times
    cover "both replay entries held" hit 28 times
    cover "request waits in the request register" hit 4208 times
    Status:
        No error found.
    154123 states, 624334 rules fired in 19s.

The messages runs of the same ``make model`` took 47 s and 44 s with the
state counts of the first check.

Longer runs were made outside ``make model``. The first two used earlier
forms of the rebuilt model, which differ only in how probes were offered and
in the names and gating of covers:

- Three requests with probes offered in any cycle and a stalling port: stopped
  by its time limit after 7,530,000 states and 900 s, no error up to then.
- Three requests, port never stalling, probes offered in any cycle: 5,155,509
  states in 531 s, no error.
- Three requests, port never stalling, no probes, with the progress pass:
  1,762,927 states in 392 s, no error, every operation can finish. The progress
  pass alone took about 290 s, which is why the ``make model`` run leaves it
  out.
- The committed model at full size (three requests, probes, stalling port):
  the search ended with 7,975,403 states and about 36.5 million rules fired in
  978 s, no error, every cover hit. The progress pass that followed proved
  about 50,000 states in two minutes and was stopped by hand with 7,925,141
  unproven::

      7970000 states explored in 976s, with 36502863 rules fired and 2122 states in the queue.
      trying to prove remaining liveness constraints...
          7975403 constraints remaining
          1056 further liveness constraints proved in 1s, with 7925141 remaining

2. Variants
-----------

``make model-variants`` now runs seven variants. The four of the pipeline
model are listed below. The second pipeline variant of the first check (a fill
written beside a busy compare stage) no longer fails, because a written fill
buffer now stays busy until its waiters have their LINE. Run to its end, it
found no error at three requests with a free port (2,725,030 states in 271 s,
on an earlier form of the model) or at two requests with a stalling port
(152,115 states in 18 s, progress included). It was replaced by the variant
that releases the buffer while a LOOKUP of its line compares.

========================================  ===========================================  ==========  ======
Variant                                   Error                                        States      Time
========================================  ===========================================  ==========  ======
read in a store CLOSE's decide cycle      stale header line                            1,034,833   53 s
written fill buffer released while a      request neither lost nor doubled             767,796     43 s
LOOKUP of its line compares
LOOKUP hit dropped for a full response    request neither lost nor doubled             1,964       0 s
port
port opened from the replay count         replay buffer overrun                        558,131     24 s
before this cycle's replay
========================================  ===========================================  ==========  ======

The first variant's trace is the longest. A LOOKUP of tile 0 finds no victim,
because the victim is dirty while the write-back buffer still holds tile 0,
and waits in the replay buffer. A store CLOSE of tile 2 then hits its own earlier line in
way 1. The replay is read in the store's decide cycle and compares in its write
cycle, after the B of tile 0 has returned. It takes way 1 as its victim and
copies the line read before the store's write into the write-back buffer, so a
later load of tile 2 fills a stale line::

    Rule "cycle", offer: 3, message_on: false, r_fill: 2, b_back: false, r_beat: false fired.
    compare.client:2
    compare.tile:tile_t_2
    compare.kind:K_CLOSE
    replay[0].valid:true
    replay[0].client:1
    Rule "cycle", offer: 3, message_on: false, r_fill: 0, b_back: true, r_beat: false fired.
    compare.client:1
    compare.kind:K_LOOKUP
    write.way:1
    write.tile:tile_t_2
    Rule "cycle", offer: 3, message_on: false, r_fill: 2, b_back: false, r_beat: false fired.
    valid[1]:false
    wb.tile:tile_t_2
    wb.fresh:false
    ...
    Assertion failed: build/model/zsa_lookup-no_close_bubble.m:193.3-34: stale header line

In the second, a load's fill is written while a LINE to another channel is held
in the top and GO and FREE fill the header's output and skid registers. A store
CLOSE takes the fill's way as its victim, and a LOOKUP of the filled tile then
misses and joins the buffer in the cycle after its first waiter's LINE has
left. In the third, a LOOKUP hits while the skid register is full. In the
fourth, three LOOKUPs of one tile read back to back find no victim, because the
victim is dirty while the write-back buffer waits for its B.

A variant that reads a replay behind a LOOKUP in the compare stage was also
run, since section 5.4 gives starvation of a fill's LINE as the reason for that
rule. It found no error at two requests with a stalling port (154,015 states in
9 s, its only miss the cover of two replay entries) or at three requests with
a free port (1,754,473 states in 225 s, progress included). The progress
property asks only that every operation can finish, so starvation cannot be
shown by these models, and the variant is not kept.

3. Model error found on the way
-------------------------------

The first form of the decide-cycle variant also removed the closed port in the
store's write cycle, so it stopped on a read beside a write. It now removes
only the decide cycle's bubble. Two checks copied from the RTL's assertions
were narrowed to what the model must show: an open port beside a store CLOSE's
compare stage, which fired before the hazard could show, now stands only as a
read beside a write, and a store CLOSE read while any replay waits now counts
only a store CLOSE in the replay buffer, the owner of the close data. Neither
was a fault of the design. A form with the requests as a symmetric set was
also tried. It explored about 700 states a second, too slow to use.

4. Not checked
--------------

The three new counterexamples have no testbench run yet. The pipeline model
leaves out the flush walker, the set-state registers and their bypass, the
registered GO and FREE stage and the split of the top's queues, as the
specification lists in section 14.4. The RTL has still not been compared with
the models cycle for cycle.
