.. ----------------------------------------------------------------------------
.. design_review.rst : Chert-ZSA design review table
.. ----------------------------------------------------------------------------

===========================
Chert-ZSA Design Review
===========================

1. Scope
========

The architecture was reviewed before any design work, from the requirements
and the plan alone, by reviewers who had no part in the plan. They worked
concrete cases through it and reported only faults that they could show. A
second review then worked the header protocol through its corner cases. A
third review worked the move of the header to the east end of the south band
through its cases, from the requirements and the specification alone. The
plan was fixed after each, and the Chert-ZSA specification holds the result.

2. Findings
===========

Cases 1 to 14 come from the review of the plan, cases 15 to 20 from the
review of the protocol and cases 21 to 25 from the review of the floorplan
change. The covering tests are the testbench runs
(``+test=NAME``), the model check (``make model``) and the flow runs named in the
table, which are marked open until they have run.

====  ==============================================  ========  ==============================================  ==================================
Case  Failing case                                    Severity  Fix, or reason for none                         Covering test or run
====  ==============================================  ========  ==============================================  ==================================
1     OPEN shared the uplink with AW and AR. With     high      OPEN has its own lane of fixed latency, the     +test=order
      AWREADY low for 300 cycles, a store accepted              tracker allocates the OPENs of one cycle
      at cycle 0 reached the tracker after a load of            together, and age is the acceptance cycle with
      the same tile accepted at cycle 100 on another            ties by core number.
      core, and the load returned the old tile.
2     A block of 16-bit deltas with a raw stencil     high      Stencils go in two beats held by a 64-byte      +test=forms
      took 9 beats, one more than its 256-byte slot.            register in the decompressor, and deltas
                                                                follow as whole rows to a beat. The forms are
                                                                3, 5, 5 and 7 beats.
3     A W beat sent ahead of its AW sat at the head   high      Data leaves strictly in the order of the        +test=uplink, make
      of ``up_data``, while a CLOSE queued ahead of             requests that own it, never ahead of its        model
      that AW waited for its line behind the W beat.            request, and the top keeps that order.
      The uplink deadlocked.
4     Each channel filled both staging slots with     high      Slots are claimed in command order, so an       +test=slots, make
      stores while its own older load waited for a              older load holds its slot before younger        model
      slot, and each store waited for the other                 stores.
      channel's load. Two channels deadlocked
      through the tracker.
5     Models of two tiles on one set and two entries  high      Models use three tiles on one set, four         make model,
      never reach an eviction. They missed a CLOSE              entries, the write-back buffer and flush. A     +test=evict
      that hit a way already chosen as victim, whose            victim is invalidated at once and reserved
      fill then overwrote the new line.                         until its fill returns.
6     After ``rst_n`` alone, W beats, R beats or a    high      ``rst_n`` is also the reset of the AXI port,    +test=core_reset
      header fill left from the old traffic were                and the L2 side drops its outstanding
      taken as new.                                             transactions with it. A drain before reset was
                                                                not adopted, since it needs a second reset for
                                                                its own state.
7     The R idle allowance assumed a warm header      high      A load's OPEN starts its header fill, and R     +test=workload
      cache. Cold, the fill and the block reads are             beats pass to the channels back to back across
      two serial latencies, and one idle cycle at               destinations.
      each change of destination gave about 675
      cycles.
8     An 80 ps sink window with 5% derates on about   high      A 60 ps window before derates, 87 ps after,     make clock-tree, flat at SS
      270 ps of unshared path each side gave 107 ps             with branch points as late as the layout        (fails: 272.6 ps of skew, run
      of skew, over the 100 ps limit.                           allows.                                         chert_zsa-signoff-3; first tree
                                                                                                                in run chert_zsa-cts-1)
9     In a 44 x 186 um channel with one SRAM column,  medium    A die 1.6 times as wide as tall, with 77 x 108  zsa_channel global-route
      the 256-bit paths took about 45% of the                   um channels, SRAM columns on both side edges    congestion (passes, run
      vertical tracks of a 25 um logic column before            and a central region about 40 um wide.          zsa_channel-route-1)
      the cells' own wiring.
10    A 40-bit base takes two register writes, and a  medium    Descriptor words are staged, the CLEAR write    +test=descriptor
      command accepted between them used a torn                 makes the whole descriptor active, and each
      descriptor.                                               command's addresses are computed at
                                                                acceptance.
11    With ``scan_en`` held by case analysis in the   medium    The flow's constraints leave ``scan_en`` free,  shift hold at FF after routing
      flow, the timer passes no clock through a                 and only the sign-off modes hold it.            (passes, runs zsa_channel-eco-5
      clock gate whose test enable is 1, so shift                                                               and zsa_header-eco-1)
      paths behind gates got no hold repair.
12    The round-trip counter and error addresses      medium    The ``cfg_`` bus of every partition reads as    +test=header_hit,
      live in the channels, which had no path back              well as writes.                                 +test=errors
      to the register port.
13    A 186 um tall channel needed about 260 ps of    low       The 108 um tall channel of case 9 keeps about   make clock-tree on the channel
      clock insertion inside, not the 220 ps                    220 ps inside and 250 ps of trunk.              (fails: 364.4 ps on the fix
                                                                                                                round, run zsa_channel-cts-2)
      planned.
14    At 0.13 um2 a cell, the estimated outlines      low       Outlines are derived from the cell areas,       make check-floorplan: the
      gave 51% utilization in the channel and 48% in            fixed at RTL freeze from measured areas, and    channel passes at 53.5% (run
      the header.                                               the floorplan check reports utilization.        zsa_channel-place-3), the header
                                                                                                                fails at 43.9% (run
                                                                                                                zsa_header-grt-3) and its 52%
                                                                                                                trial reads 52.1% (run
                                                                                                                zsa_header-place-6)
15    No message returned a tracker credit. A         high      FREE returns each index, and a channel reuses   +test=uplink, make
      channel reused an index when it sent CLOSE, so            an index only after its FREE.                   model
      its next OPEN could reach the tracker before
      that CLOSE freed the entry and overflow the
      slice.
16    A fill started by a load's OPEN could bring     high      A load's OPEN starts no fill while an older     +test=flush, make
      back the header line from before an older                 store to the same line is allocated. The        model
      store to that tile that had not yet closed.               LOOKUP after GO fetches the line instead.
17    A flush could report done while accepted        high      A flush first waits until every entry           +test=flush, make
      stores had not yet written their header lines.            allocated at or before its request is freed,    model
                                                                then writes back, and sets done after the last
                                                                B.
18    A queued load expanded cleared blocks with the  medium    Each command captures its surface's clear       +test=descriptor
      new clear value after its descriptor changed.             value at acceptance.
19    Clean header lines go stale when another        medium    An invalidate request flushes and then          +test=evict, make
      cluster or the driver writes headers in                   invalidates every line, and reports done.       model
      memory.
20    A core reset discards the dirty headers of      medium    None in hardware. Keeping them needs a second   +test=core_reset
      completed stores while memory keeps their                 reset or a drain, as in case 6. The
      blocks, so those tiles read back wrong.                   specification states the loss, and a planned
                                                                reset follows a completed flush.
21    Over the header, the strip between halos        medium    Global route overflowed with the plan's strip   ``chert_zsa`` global
      (6.48 x 179 um, 1,162 um2) already holds 764              (runs chert_zsa-grt-2 and -3, where 1,553 nets  route (run
      um2 of link registers, 66%, and about 650 long            cross the header's shadow). The strip is now    chert_zsa-grt-4)
      nets (uplink of channel 3, R data, OPEN lanes)            64.8 um and routes without overflow, which
      can take repeaters only there.                            misses the 12 um strip and the 1.6:1 outline.
22    Channel 0's OPEN lane runs 213 to 331 um to     low       None in this pass. Swapping the north edge's    make flat-timing on the routed
      the header's OPEN pins, the header's longest              halves (OPEN west, ``rsp_`` east) would cut it  first outline: 1 to 7 header
      input, about 350 ps of its 488.4 ps.                      to 125 to 243 um. The budget in section 8.3     ports outside their budgets, not
                                                                names it.                                       named in the record (run
                                                                                                                chert_zsa-signoff-3), open
23    The header's M6 straps moved from 5.4 to 10.8   low       The specification, section 11, gives the        ``zsa_header`` sign-off IR drop
      um without the drop being derived again                   pitch and its reason. The drop is read at       (passes: 0.94%, run
      (about 1.6 mV over the SRAMs, estimated).                 sign-off.                                       zsa_header-signoff-1, and 0.78%,
                                                                                                                run zsa_header-eco-2)
24    With ``rsp_`` on the north edge's west half,    low       None: the stage keeps its full period.          ``zsa_header`` sign-off setup
      the farthest way-select output is 158 um from                                                             (passes by 0.2 ps at SS on
      the response row (145 before), about 8 ps                                                                 ``u_response.rsp_data[49]``, run
      more on the stage ending at edge 5.                                                                       zsa_header-eco-2)
25    Section 9.3 counted M7 tracks for north pins    low       Corrected to 1,044 and 999 alternate M5         none needed
      that lie on M5, and an edge of the estimated              tracks.
      outline.
====  ==============================================  ========  ==============================================  ==================================

The testbench runs are listed in the Chert-ZSA specification, section 15, and
the model check in section 14. Each counterexample that the model check found
is also a testbench case, and one of them is not reached from the ports
(section 14.3 of the specification).

3. Status
=========

The twelve testbench runs that the bench held at the freeze commit ``91c0614``
pass on its RTL, and ``make model`` passes at the sizes that section 14 of the specification gives.
The workload of case 7 measures 629 cycles against the limit of 640, and the
header round trip 7 cycles against its limit of 7.

The flow runs of this pass settle four cases and leave one open:

- Case 9: the channel's global route has no overflow, with M3 the fullest layer
  at 64% of its tracks (runs ``zsa_channel-route-1`` and after).
- Case 13: the channel's views give 355 to 393 ps of insertion delay from its
  clock pin at SS, against the 220 ps planned, so the case fails. The clock
  gates' subtrees and the delay buffers that balance them account for most of
  it.
- Case 8: the top's first tree balanced its registers to the partitions through
  chains of delay buffers, and the gated and ungated branches ended about 120 ps
  apart at FF, with 773 ps of insertion at SS (``chert_zsa-cts-1``). On the
  floorplan with the header at the east end, the tree builder put the top's
  clock gates on the partitions' macro tree, and the top's registers spread
  from 370 to 850 ps at SS (``chert_zsa-place-6``). Skew and insertion through
  both levels fail, by the flow's own figures. Measured flat on the routed
  top with sign-off's parasitics, insertion is 936.1 ps and skew 309.3 ps at
  SS (run ``chert_zsa-signoff-1``), and 894.8 ps and 272.6 ps on the top
  rebuilt on both partitions' signed-off layouts (run
  ``chert_zsa-signoff-3``).
- Case 14: the floorplan check reads 54.7% in the channel, within its 54%
  target, and 43.9% in the header, whose outline grew to route (run
  ``zsa_header-grt-1``). The header misses its 52%.
- Case 11: the routed channel's full sign-off run reads hold -0.16 ps at FF in
  mode ``shift``, on one SRAM write-data pin that misses by the same amount in
  mode ``func``, and every shift path behind a clock gate meets hold (run
  ``zsa_channel-signoff-2``). The header's first sign-off run, on a route
  that still holds thousands of router violations, reads -8.6 ps at FF in
  both modes on scan paths inside ``u_lookup`` (run ``zsa_header-signoff-1``).
  The channel's ECO fix round meets hold at FF in both modes, +2.09 ps (run
  ``zsa_channel-eco-5``), and so does the header's, +3.1 ps (run
  ``zsa_header-eco-1``). The routed top reads -33.2 ps at FF in both modes at
  its link stages (run ``chert_zsa-signoff-1``), and -15.5 ps once rebuilt
  with hold repair at global route (run ``chert_zsa-signoff-3``).

Case 21 was confirmed by the top's global route on the new floorplan, which
kept 62,877 overflows over the header, the strip and the channels' south edge
(run ``chert_zsa-place-6``), and the trials of run ``chert_zsa-grt-3`` traced
it to the 1,553 nets that cross the header's shadow. With a 64.8 um strip
the top routes (runs ``chert_zsa-grt-4`` and ``chert_zsa-route-1``). Case 23 is read at the
header's first sign-off run: 0.94% of drop against its 1% share. Case 24 is
read at the header's swap round, whose setup at SS passes by 0.2 ps (run
``zsa_header-eco-2``), and case 22 waits for the routed top.

Three later changes of the pipeline were made for timing: the header round
trip grew from 5 to 7 cycles (a register beside the top's arbiters and one at
the header's request pins), the header's port is decided a cycle ahead with
replays of LOOKUP hits, and the top captures AXI R and B at the port. The
lookup model now holds the first two, and they were reviewed as cases 38 to
44.

4. Revision After the First Full Pass
=====================================

The revision of the outline, the bus plan across the header's shadow and the
clock budget was reviewed from the requirements and the revised plan alone,
and gave cases 26 to 32. The downlink banks that the revision added to the top
were then broken by a reviewer who had no part in them, given only the
requirements and the specification's change (cases 33 to 37), and so were the
top request register and the header port decided a cycle ahead (cases 38 to
44). Covering runs marked open have not run or did not settle the case.

====  ==============================================  ========  ==============================================  ==================================
Case  Failing case                                    Severity  Fix, or reason for none                         Covering test or run
====  ==============================================  ========  ==============================================  ==================================
26    With the header's request, response and OPEN    high      The downlink banks merge R data and the header  global route of the top on the
      ports on its north edge, about 700 of its nets            line west of the header, so 264 nets reach      outline goal: 20 overflows left on
      join the 1,400 of channels 2 and 3 at the cut             channels 2 and 3 instead of 532. A header with  the header trial's abstract, 3,253
      x = 225 um, 2,100 nets against about 1,950                every port on its west edge was routed as a     with M6 pairs over the channels
      free M6 tracks.                                           trial and not adopted (run zsa_header-          (run chert_zsa-grt-5), open
                                                                route-4). Section 9.2 counts the cut.
27    Throughput is required at 32 tracker entries    high      None in hardware: 16 is the accepted setting    +test=workload and
      and the design is built at 16.                            nearest the header's estimate. The workload     +test=header_hit at 32 (make
                                                                runs at both.                                   bench-32) and at 16 on RTL and
                                                                                                                netlists, 629 and 7 cycles (run
                                                                                                                chert_zsa-bench-1)
28    The 70 ps window did not survive the derates    high      The window is budgeted as a nominal spread of   make clock-tree reports both. On
      on unshared latency.                                      at most 50 ps plus a tenth of an unshared       the first pass the top reads
                                                                latency of at most 450 ps (section 10).         174.7 and 852.2 ps against 50 and
                                                                                                                450 ps, and the header alone
                                                                                                                130.6 and 417.4 ps (run
                                                                                                                chert_zsa-signoff-3). On the
                                                                                                                1.56:1 outline the clock-tree
                                                                                                                stage estimates a 61 ps spread
                                                                                                                (run chert_zsa-cts-4), open
29    The channel's tree budget had no means: 364 ps  high      The channel's own tree of four SLVT stages      clock tree of zsa_channel alone
      measured, and nothing removed 84 ps.                      reads 256.6 ps at the clock-tree stage and      (runs zsa_channel-cts-2 and
                                                                270.4 ps routed, but misses clock slew and      zsa_channel-route-4), open
                                                                hold, and is not adopted. Section 10.1
                                                                explains 364.4 against sign-off's 280.8 ps.
30    The measured cells replaced the requirement's   high      Section 3.5 records the deviation by unit and   make unit-cells (run chert_zsa-
      counts with no breakdown.                                 explains each unit over 1.5 times its           sizes-1)
                                                                estimate.
31    The channel above the header must be a plain    low       The header stands on the die's south edge,      flow/chert_zsa/layout.tcl stops
      channel between a derived minimum and 12 um.              which leaves 4.32 um above the present header   outside the range, and make
                                                                and 10.8 um above the 95.04 um trial outline,   check-floorplan measures it
                                                                against the derived 4.32 um.                    (4.32 um, passes, run
                                                                                                                chert_zsa-grt-5, trial C)
32    The external pin orders were to be issued       low       The top's pins keep their edges and order.      make pin-table's script on the
      again for no reason.                                                                                      placed 1.56:1 outline writes a
                                                                                                                table identical to the issued one
                                                                                                                (run chert_zsa-place-7)
33    A LINE held behind an R beat for the other      medium    None in the RTL: a LINE behind its own          +test=downlink: round trips of 109
      eastern channel stops the header's response               channel's R beats stopped the port before, the  cycles (channel 3) and 108
      port, so LINEs for every channel wait, up to              wait is bounded, the 7-cycle round trip is      (channel 0) behind 128 back-to-
      the eastern channels' 512 outstanding beats.              without contention and the workload measures    back R beats (run chert_zsa-
                                                                629 cycles. Section 3.3 states the wait and     bench-2)
                                                                its bound.
34    The change does not show that the overflow is   medium    The cut is counted in section 9.2 and the top   global route of the top on the
      fixed.                                                    taken to global route on the outline goal.      outline goal: 20 overflows left on
                                                                                                                the header trial's abstract, 3,253
                                                                                                                with M6 pairs over the channels
                                                                                                                (run chert_zsa-grt-5), open
35    An unfenced east bank can be pulled east, and   low       Each bank is fenced with the link registers     make check-floorplan measures each
      both of its input buses then cross the shadow             that it feeds.                                  bank and fails on one east of the
      again.                                                                                                    header; the placed outline has the
                                                                                                                east bank 3.9 um west of it (run
                                                                                                                chert_zsa-place-7)
36    Section 3.3 said that only one downlink bus     low       Section 3.3 now says one dn_data bus.           none needed
      crosses the shadow, but the dn_msg buses of
      channels 2 and 3 cross it too.
37    The bank-to-pin path of each bank has no        low       Open: the partition budgets are to be derived   no run yet: the 1.56:1 outline
      length or budget in section 8.3.                          again from the routed new outline.              has no routed database (run
                                                                                                                chert_zsa-route-4 stopped), and
                                                                                                                no routed top holds the banks
38    A written fill buffer could be released while   high      None found in the RTL. From the ports the       +test=hazards, release and join
      a LOOKUP that has just joined it is not yet               fill's own R beat reopens the response port     sweeps (run chert_zsa-bench-2);
      marked as a waiter.                                       within a cycle, so the LINE leaves before a     the late join mark was not
                                                                later LOOKUP can join. The model holds the      reached, open
                                                                release rule (section 14.3).
39    A replay or a probe could read in a store       high      None needed: the RTL closes the port to every   +test=hazards, a probe and a
      CLOSE's decide cycle and evict the store's way            read in the decide cycle, and its assertion     replay waiting in a decide cycle
      with the old line.                                        fired on a copy that allowed one.               (run chert_zsa-bench-2)
40    The model sizes cannot reach the four-request   medium    A four-request testbench case. A reduced model  +test=hazards, two LOOKUP replays
      livelock that the rule of no replay behind a              run at four requests is open.                   with both ways reserved, all four
      LOOKUP prevents.                                                                                          loads complete (run chert_zsa-
                                                                                                                bench-2)
41    Rule 2 of section 5.4 forbade reads while a     low       Rule 2 now names returned data not yet          none needed
      written fill buffer still answers its waiters.            written.
42    Sections 5.4 and 14 disagreed about what the    low       Both now refer to the list of section 14.4.     none needed
      pipeline model holds.
43    The 7-cycle round trip was not derived again    medium    None needed: section 8.4 counts the edges       +test=header_hit, 7 cycles to
      after the two added registers.                            (header response register at 5, bank at 6,      every channel (run
                                                                channel input register at 7).                   chert_zsa-bench-1)
44    A head popped one cycle after its grant could   medium    None needed: the arbiter masks a head for the   +test=hazards, back to back (35
      be granted twice.                                         cycle after its grant. An RTL assertion and     times, no doubled request), and
                                                                the probe build's request check watch it.       make bench-probes (run chert_zsa-
                                                                                                                bench-2)
====  ==============================================  ========  ==============================================  ==================================
