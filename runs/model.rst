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
