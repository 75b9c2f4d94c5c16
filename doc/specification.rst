.. ----------------------------------------------------------------------------
.. specification.rst : Chert-ZSA block specification
.. ----------------------------------------------------------------------------

=========================
Chert-ZSA Specification
=========================

1. Overview
===========

Chert-ZSA moves depth and stencil bins between the four shader cores of one
cluster and the GPU L2. Each core keeps its 32x32 bin in D24S8 form in its own
tile buffer. A bin store streams the bin from the tile buffer, compresses each
8x8 block and writes it to memory. A bin load reads the blocks back and expands
them to the tile buffer. A header cache records how each block was stored, and
an ordering tracker keeps the loads and stores of one tile in order. The GPU
has three clusters, each with its own Chert-ZSA.

The block is built in ASAP7 at 1.125 GHz as four channel partitions, one header
partition and the top logic, with the levels and instances that follow.

================  ===========================  ============  ===========  ===========  ==============
Level             Instances                    Cells (est.)  Synthesis    Final        SRAMs
================  ===========================  ============  ===========  ===========  ==============
``chert_zsa``     top logic                    12,000        30,984       46,768       none
``zsa_channel``   ``u_channel0``..``3``        21,000 each   33,831 each  44,042 each  4 x 256x64
``zsa_header``    ``u_header``                 19,000        22,635       32,400       4 x 256x128,
                                                                                       2 x 256x32
Total                                          115,000       188,943      255,336      22
================  ===========================  ============  ===========  ===========  ==============

Figures marked (est.) rest on a mean placed cell area of 0.13 um2. The
measured cells are those of the flow's synthesis and of the final netlist that
each level hands off. They exceed the estimates, as section 3.5 records. The
sizing parameter ``TRACKER_ENTRIES`` in ``zsa_pkg`` is 16 and may be set from 16
to 48 in steps of 4. Each channel owns ``SLICE_ENTRIES = TRACKER_ENTRIES / 4`` entries (4), addressed
by an index of ``ENTRY_BITS = clog2(SLICE_ENTRIES)`` bits (2).

RTL freeze is declared at commit ``91c0614``. The RTL changes after it only for
a reason from a report, a review finding or a failing test, which the commit
message names. The outlines of section 9.1 and the pin orders and budgets of
the Chert-ZSA integration notes are fixed from that commit on.

2. Data Formats
===============

2.1 Tile, block and beat
------------------------

A pixel is 32 bits with depth in bits 23:0 and stencil in bits 31:24. A tile is
one 32x32 bin of 4 KB and holds 16 blocks of 8x8 pixels. Blocks are numbered in
Morton order, with block index ``b = {by[1], bx[1], by[0], bx[0]}`` for block
column ``bx`` and block row ``by``. A beat is 256 bits and carries one row of one
block, with pixel column ``c`` in bits ``32c+31:32c``. A block is therefore 8
beats and a tile 128 beats.

The tile-buffer links carry a tile block by block in Morton order, rows in
order, so tile beat ``8b + row`` holds row ``row`` of block ``b``. The ``last``
flag is set on beat 127 only.

2.2 Block header and header line
--------------------------------

Each block has a 16-bit header with these fields.

=======  ===============  ==============================================================
Bits     Field            Meaning
=======  ===============  ==============================================================
1:0      ``form``         0 cleared, 1 compressed, 2 raw, 3 reserved (a load treats it as raw)
2        ``delta_wide``   0 for 8-bit deltas, 1 for 16-bit deltas
3        ``stencil_raw``  0 for a constant stencil, 1 for a raw stencil
7:4      ``beats``        stored length in beats: 0, 3, 5, 5, 7 or 8
15:8     reserved         written as zero
=======  ===============  ==============================================================

A store writes the encodings in the next table, and no others. A cleared or raw
block has ``delta_wide`` and ``stencil_raw`` at zero.

=====================  ==========  ======
Form                   Header      Beats
=====================  ==========  ======
cleared                ``0x0000``  0
8-bit, constant        ``0x0031``  3
8-bit, raw stencil     ``0x0059``  5
16-bit, constant       ``0x0055``  5
16-bit, raw stencil    ``0x007D``  7
raw                    ``0x0082``  8
=====================  ==========  ======

A load takes the burst length and the layout from ``form``, ``delta_wide`` and
``stencil_raw`` alone, and ignores bits 15:4. A reserved form is read as 8 raw
beats. Any 16-bit value in memory therefore gives a defined load of at most 8
beats.

A header line is 256 bits and holds the 16 headers of one tile, block ``b`` in
bits ``16b+15:16b``. An all-zero line means that every block is cleared, so a
tile that was never stored reads back as the clear value of the load's surface.
The driver must zero a surface's header area before its first use.

2.3 Block classification
------------------------

A store classifies each block from its 8 beats, in this order of priority:

1. Cleared, when every 32-bit pixel equals the command's clear value. Nothing
   is written.
2. Compressed, when ``max(depth) - min(depth)`` is at most 255 (8-bit deltas)
   or at most 65535 (16-bit deltas). The stencil is constant when all 64
   stencils are equal, and raw otherwise.
3. Raw otherwise, 8 beats of rows in order.

Every block keeps its full 256-byte slot, so compression saves bandwidth and not
footprint.

2.4 Compressed layout
---------------------

A compressed block is stored in the beat order below. Unused bits are zero.

==========  ==================  ===============================================================
Beats       Present             Contents
==========  ==================  ===============================================================
base        always              bits 23:0 minimum depth (the base), bits 31:24 the constant stencil, zero when raw
stencil     raw stencil only    two beats, the stencil of pixel ``p = 8*row + col`` in byte ``p%32`` of stencil beat ``p/32``
delta       always              ``depth - base``, whole rows to a beat, 2 beats (8-bit) or 4 beats (16-bit)
==========  ==================  ===============================================================

Byte ``k`` of a beat is bits ``8k+7:8k``. In an 8-bit delta beat, row ``r`` sits
in bits ``64*(r%4)+63:64*(r%4)`` of delta beat ``r/4``, column ``c`` in byte ``c`` of
that row. In a 16-bit delta beat, row ``r`` sits in bits
``128*(r%2)+127:128*(r%2)`` of delta beat ``r/2``, column ``c`` in bits ``16c+15:16c``
of that row. The four compressed forms are 3, 5, 5 and 7 beats long. The
decompressor holds the two stencil beats in a 64-byte register and expands one
row per cycle from one delta beat. A load forms each depth as (base + delta)
modulo 2\ :sup:`24`, and its stencil from the stencil field alone.

A block of any form is written at the start of its slot as one INCR burst of
its beats (``len = beats - 1``), and read back the same way.

2.5 Addresses
-------------

Addresses are 40 bits and wrap modulo 2\ :sup:`40`. Each of four surface
descriptors gives a depth base (4 KB aligned), a header base (32-byte aligned),
a pitch in tiles (9 bits) and a 32-bit clear value. Tile coordinates are 8 bits.
The addresses of a command follow from the formulas below.

======================  ========================================================
Quantity                Formula
======================  ========================================================
Tile index              ``tile_y * pitch + tile_x`` (17 bits, at most 130,560)
Block address           ``depth_base + tile_index * 4096 + b * 256``
Header line address     ``header_base + tile_index * 32``
Line                    header line address bits 39:5 (35 bits)
Cache set and tag       line bits 7:0 and line bits 34:8
======================  ========================================================

``tile_x`` is not checked against the pitch. Two coordinates that give one
tile index name one header line, and the tracker orders them as one tile.

3. Units and Pipelines
======================

3.1 Units
---------

The table below gives the units of each partition with their estimated size.

================  ======================  ===============================================================  =============
Partition         Unit                    Function                                                         Cells (est.)
================  ======================  ===============================================================  =============
``zsa_channel``   command queue           accepts a command while an entry index is free, sends OPEN,      2,000
                                          claims staging slots in command order
\                 address generator       tile index, 16 block addresses and the header line address,      1,500
                                          computed at acceptance and kept with the command
\                 compressor              min, max, stencil and clear tests per beat, packing toward L2    6,000
\                 decompressor            stencil register and row expansion to the load link              4,500
\                 staging buffer          four 256x64 SRAMs as one 256-bit word, two 128-beat slots        3,000
\                 link interface          link, uplink and downlink registers, status and ``cfg_``         4,000
                                          registers, round-trip counter
``zsa_header``    lookup pipeline         one request per cycle, tag and data read, compare, way select    4,000
\                 ordering tracker        one slice per channel, four allocations per cycle, age order     7,000
\                 miss and write-back     four outstanding fills, write-back buffer, flush, invalidate     5,000
\                 request and response    request queue, response formatting                               3,000
top               link pipeline           one register stage on every channel link and OPEN lane           4,000
\                 AXI arbiter and router  round robin AR and AW over five sources, R and B by ID           4,000
\                 header request arbiter  four channel streams into one header request per cycle           1,500
\                 registers               descriptors, control, four-phase port on ``reg_clk``             2,500
================  ======================  ===============================================================  =============

SRAMs are used only through ``zsa_sram_256x64``, ``zsa_sram_256x128`` and
``zsa_sram_256x32``, clock gates only through ``zsa_clock_gate`` (test enable on
``scan_en``) and synchronizers only through ``zsa_sync``. SRAM read data is valid
only in the cycle after the read. The SRAMs have no write mask. Clock gates sit
on register banks with a common enable, such as the tracker entries, the
descriptor shadows, the compressor's block state and the header line buffers.
No partition is gated off as a whole.

3.2 Partition boundaries
------------------------

Every partition input is captured in a register inside the partition, or is the
address or data of an SRAM, which captures it. Every partition output comes
straight from a register. Only a small mux or AND gate may sit between a port
and its register. Partition flops use ``rst_n`` synchronously, and datapath
registers that need no reset have none.

3.3 Top pipeline
----------------

The top adds exactly one register stage on each OPEN lane and on every
channel's downlink, and one full-rate skid buffer on every channel's ``up_req``
and ``up_data`` link. The OPEN, uplink and ``dn_msg`` stages stand in the strip
below the channel band. The ``dn_data`` registers belong to the response
router, which keeps one 262-bit bank for channel 0, one for channel 1 and one
that channels 2 and 3 share, with a valid bit for each channel. A bank takes
either an R beat or a LINE for one of its channels, so that R data and the
header line reach a channel as one bus, and nothing but wire follows the bank.
Channels 2 and 3 stand above the header, so only one ``dn_data`` bus crosses
its shadow (the ``dn_msg`` buses of channels 2 and 3 cross it as well). An R
beat wins, and a LINE that meets an R beat for the same bank waits in the
router's hold register while the header's response port is stopped. LINEs
for every channel then wait behind it, and for channels 2 and 3 that includes
R beats for the other eastern channel. The wait is bounded by the eastern
channels' outstanding reads, at most 512 beats from their staging buffers. The
``up_req`` buffer is split by
kind into a read stage (READ, LOOKUP and a load's CLOSE) and a write stage
(WRITE and a store's CLOSE) of two entries each, and ``up_req_ready`` is high
while both have room. A second stage beside the arbiters in the south band
holds a two-entry read queue and a six-entry write queue for each channel, so
that a read never waits behind a write that waits for the AW side, while a
store's CLOSE still follows the W beats of its channel's earlier writes. Every
queue head leaves a register. The AXI and header request arbiters pop a request
head from a register in the cycle after its grant, so each arbiter takes at most
one request from each queue head every other cycle. A channel's read and write
heads are masked apart, so a store's CLOSE can follow its channel's LOOKUP in
the next cycle. Every AXI and register output of
the top comes straight from a register, with the reset gate at that register's
input. R and B are captured in a register at the port before their ID is
decoded. The core links on the north edge
run straight from the top's ports to the channel ports. ``rst_n`` passes a
``zsa_reset_sync`` and two register stages in the top, and each partition
registers it once more on entry. The top's own logic takes it through three
stages, so every level leaves reset in the same cycle.

3.4 Channel flow
----------------

A store takes link data into its staging slot once it holds a slot. The
compressor classifies each block as its 8 beats arrive. After GO the channel
prefetches the packed beats from staging and writes each non-cleared block as
one burst. Once every B response of the command has returned, the channel sends
CLOSE with the new header line.

A load sends LOOKUP after GO. When LINE returns, it issues one READ burst for
each non-cleared block in Morton order into the slot's block area (slot base
plus ``8b``). The decompressor emits the rows of every block in order, the
command's clear value for a cleared block. CLOSE follows once every R beat of
the command has arrived.

The staging buffer serves four requesters, one access per cycle, with priority
to the downlink write, then the write prefetch read, then the load link read,
then the store link write.

3.5 Sizes
---------

Every level is larger than its estimate. The flow's synthesis gives 188,943
cells in all (33,831 in each channel, 22,635 in the header and 30,984 in the top
logic) and the final netlists 255,336, against the requirements' 115,000. This
is a deviation from the requirements' sizes. No function was cut to meet the
estimates and no cell was added to reach a size, so the measured sizes stand as
the planned sizes, and the outlines of section 9.1 are derived from them.

Each unit of section 3.1 is made up of the instances listed below. Cells of a
level outside every unit (reset stages, the top's reset synchronizer
``u_reset_sync`` and glue between units) are counted as its level logic.

================  ======================  ==========================================================
Level             Unit                    Instances
================  ======================  ==========================================================
``zsa_channel``   command queue           ``u_cmd_queue`` except its address generator, and the slot
                                          sequencers ``g_slot[0..1].u_sequencer``
\                 address generator       ``u_cmd_queue.u_addr_gen``
\                 compressor              ``u_compressor``, ``u_packer``
\                 decompressor            ``u_decompressor``
\                 staging buffer          ``u_staging``
\                 link interface          ``u_link_if``, ``u_uplink``, ``u_cfg_regs``
``zsa_header``    lookup pipeline         ``u_lookup``, ``u_array``
\                 ordering tracker        ``u_tracker``
\                 miss and write-back     ``u_fill``, ``u_writeback``, ``u_flush``, ``u_cfg``
\                 request and response    ``u_request``, ``u_response``
``chert_zsa``     link pipeline           ``g_link[0..3].u_link_pipe``, and the uplink heads
                                          ``g_head[0..3].u_read_head``, ``u_write_head``, ``u_data_head``
\                 AXI arbiter and router  ``u_axi_arbiter``, ``u_response_router``
\                 header request arbiter  ``u_request_arbiter``
\                 registers               ``u_reg_port``, ``u_cfg_master``
================  ======================  ==========================================================

Three netlists of each level are counted:

- Kept units: a synthesis with the flow's own sources, Liberty, settings and ABC
  script, in which each unit instance is kept as a module and everything below
  it is flattened into it. Cells are counted per module, and their sum is
  checked against the Yosys ``stat`` report of that run.
- Synthesis: the flow's own flat synthesis, the netlist that is placed.
- Final: the netlist of the layout that the level hands off, which is the
  channel's ``eco_fix`` round, the header's ``eco_swap`` round and the top's
  routed database.

In the flat netlists, registers, clock gates and SRAMs belong to the unit of
their instance path. The clock-tree, hold, port and repair buffers that the
flow adds after synthesis are rows of their own, found by the names that the
flow and the ECO scripts give them. Every other cell belongs to the unit of the
registers, clock gates or SRAMs that its output reaches through logic and
buffers, the nearest first. A cell at equal depth from two units goes to the
unit with more loads at that depth. A cell whose output reaches only ports or
partition pins belongs to the unit of the registers that feed it. SRAMs,
partition instances and fill, tap and decap cells are not counted as cells.

The breakdown follows. It is generated by ``scripts/unit_cells.py`` (``make
unit-cells``). Flip-flops are those of the flow's synthesis, and the ratio is
the synthesis over the estimate.

.. include:: cells_by_unit.rst

The kept-unit synthesis is 9.4%, 6.2% and 9.8% larger than the flat one in the
channel, header and top, because no logic is shared or simplified across a kept
boundary. Its split between units is the one that a module count gives, and
the flat split is the one that the placed design has. The command queue
differs most (6,955 against 4,182 cells). The logic that reads the slot
sequencers' state for other units counts in the sequencers when they are kept,
and under the flat rule in the units whose registers it feeds, such as the
compressor (12,354 against 13,351).

From synthesis to the final netlist each channel grows by 10,211 cells (30%),
the header by 9,765 (43%) and the top by 15,784 (51%). Hold buffers are most
of the growth (7,486, 5,163 and 7,771), followed by repair, port and clock-tree
buffers. The units' own cells fall slightly, because global placement removes
the synthesis buffers (2,554 in the channel) before the flow repairs the design.

The units more than 1.5 times their estimate are explained below from what the
netlists hold.

- Top link pipeline, 22,108 cells (5.5 times). It holds 7,458 flip-flops. Each
  channel has 1,003 in its link stage, where section 3.3 puts a two-entry skid
  buffer on ``up_req`` (read and write stages, 90 and 88) and ``up_data`` (518),
  a 256-bit ``dn_data`` register and the OPEN stage, and 861 in its uplink heads
  beside the arbiters (a two-entry data head of 515, a six-entry write queue of
  259 and a read head of 87). The plan's estimate assumed one register stage on
  each link, and every two-entry stage adds a 2:1 multiplexer on each bit.
- Channel compressor, 13,351 cells (2.2 times). With the packer it holds 2,555
  flip-flops, among them a two-entry input queue of 516 on the store link, the
  packer's four-entry queue of packed beats (1,036), its 256-bit accumulator and
  its job queue (176). Its logic takes each column's delta from the block's base and
  places the 8-bit or 16-bit rows and the raw stencils into the packed beat.
- Channel command queue, 4,182 cells (2.1 times). It includes the two slot
  sequencers, 795 flip-flops each. Each keeps the 8-bit header and the 24-bit
  base with the 8-bit stencil of all 16 blocks of its slot (640), and the line,
  tile base and clear value of its command (98). The plan's table gave that
  state to no unit.
- Channel decompressor, 8,935 cells (2.0 times). It holds 1,854 flip-flops,
  among them a four-entry queue of expanded rows (1,036), the 64-byte stencil
  register (512) and the unused rows of a delta beat (192). Its logic is the row expansion, which adds each
  row's deltas to the base and selects the row's stencils.
- Header lookup pipeline, 6,258 cells (1.6 times). Its 1,639 flip-flops include
  the line state of every set (replacement way, and valid and dirty per way, 5
  bits for each of 256 sets, 1,280 in all), which is kept in flip-flops with a
  clock gate per set, not in the tag SRAMs, and is read through a one-hot
  select over the 256 sets.
- Header request arbiter, 2,281 cells (1.5 times). It holds 310 flip-flops, and
  its logic selects one of four channel streams onto the header request.

Two units are well under their estimates. The staging buffer (989 cells) is
mostly its SRAMs, which are not counted as cells, and the top's registers (608
cells) hold no descriptors, since every channel keeps its own written and
active copies of the four surface descriptors in ``u_cfg_regs`` (832
flip-flops), which the channel's link interface counts.

4. Protocol
===========

4.1 Commands and order
----------------------

A core sends a command (load or store, surface, tile x and y) on its link. The
channel accepts it while a free entry index exists. At acceptance the channel
computes the command's addresses and captures its surface's clear value from
the active descriptor, so a later descriptor change never reaches an accepted
command.

The order of commands is the cycle of their acceptance at the core ports, with
commands accepted in one cycle ordered by core number. OPEN leaves the channel
exactly 3 cycles after acceptance, the top adds one register and the header
registers it on entry, so every OPEN reaches the tracker a fixed 5 cycles after
acceptance. The tracker allocates all OPENs of one cycle together, ordered by
channel number.

Two entries conflict when they name the same line and at least one is a store.
An entry gets GO when no older conflicting entry is still allocated. Each load
therefore waits for earlier stores to its tile, each store for earlier loads
and stores of that tile, and loads of one tile may overlap.

4.2 Messages
------------

The messages between a channel and the header are listed below.

==========  ===========================  ===============================================================
Message     Path                         Meaning
==========  ===========================  ===============================================================
OPEN        OPEN lane                    allocate entry (channel, index) for a line and an operation,
                                         and for a load possibly start a fill (section 5.2)
GO          ``dn_msg``                   no older conflicting entry is allocated
LOOKUP      ``up_req``                   read the header line of a load, sent after GO
LINE        ``dn_data`` with ``line``    the header line, one beat
CLOSE       ``up_req``, line on          retire the entry, with a store's new header line, which is
            ``up_data``                  written into the cache before the entry is freed
FREE        ``dn_msg``                   the entry is freed and its index may be reused
==========  ===========================  ===============================================================

A channel chooses an entry index from its free list at acceptance. The index
returns to the list only when FREE for it arrives, so an OPEN can never reach
the tracker ahead of the CLOSE that frees its entry.

4.3 Channel sequencing
----------------------

A channel works on at most two commands at once, one per staging slot, and
claims the slots strictly in command order. An earlier load therefore holds its
slot before later stores. A store issues block writes only after GO and sends
CLOSE only after every B response. A store whose 16 blocks are all cleared
sends no AW and sends CLOSE after GO. A load issues its block reads only after
LINE and sends CLOSE only after every R beat.

4.4 Link ordering
-----------------

The uplink carries requests (``up_req``) and data (``up_data``) as two
valid/ready streams. Data leaves strictly in the order of the requests that
own it. The W beats of a WRITE follow its request or go in the same cycle, and
a store's line goes as one beat with ``last`` set after its CLOSE or with it.
No data beat leaves ahead of its request. The top passes each channel's data on
in the same order, so no beat waits behind a request that is queued after it.

The downlink has no ready. A channel reserves staging space before each READ
and one line buffer for each LOOKUP, so it never refuses a beat. R beats of one
channel arrive in the order of its READs and B responses in the order of its
WRITEs. On ``dn_data`` an R beat has priority over LINE, and channels 2 and 3
count as one destination here, so a LINE for either waits behind an R beat for
either. On ``dn_msg`` GO and
FREE have priority over B, and the top may hold BREADY low meanwhile.

5. Header Cache
===============

5.1 Organization
----------------

The cache has 2 ways and 256 sets, one 256-bit line per tile. The data lies in
four 256x128 SRAMs (way 0 low half, way 1 low half, way 0 high half, way 1 high
half) and the tags in two 256x32 SRAMs, one per way, with a 27-bit tag. Valid,
dirty, reserved and the replacement bit of each set are flops, cleared by
reset. The cache is write-back with write-allocate, since a store's CLOSE
writes a whole line.

5.2 Requests
------------

The header handles its requests as follows:

- A load's OPEN marks its entry for a fill probe when no older store to the
  same line is allocated. Same-cycle OPENs of lower-numbered channels count as
  older for this test and for GO. Without the test, a fill could bring back the
  line from before that store. The lookup pipeline serves the probe later as an
  internal request without a waiter. It starts a fill when the line is neither
  cached nor held by a fill buffer and a victim is free, and is dropped
  otherwise, which is safe because the load's own LOOKUP starts or joins the
  fill. The mark is cleared when the probe is served or the entry freed. Two
  loads of one line in one cycle start at most one fill.
- A LOOKUP that hits answers LINE from its way. A LOOKUP whose line is held by a
  fill buffer, found by comparing the buffers' line addresses rather than the
  tag SRAM, joins that fill as a waiter. Otherwise it chooses a victim and starts
  a fill with itself as waiter.
- A store's CLOSE that hits overwrites the line and sets it dirty. On a miss it
  chooses a victim and writes the line there, valid and dirty at once, with no
  fill. A store's CLOSE never finds a fill of its own line outstanding, because
  of the probe test and of GO, and the RTL asserts this.
- A load's CLOSE frees its entry at once. A store's CLOSE frees it in its write
  cycle, one cycle after the compare stage decides the cache write. FREE goes
  to the channel then, and the freeing wakes the younger entries that were
  waiting (GO).

5.3 Victims, fills and write-back
---------------------------------

A victim is the lowest-numbered way that is invalid and not reserved, else the
way named by the set's replacement bit if it is not reserved, else the other
way if it is not reserved. A dirty victim also needs the write-back buffer to
be empty. Choosing a victim clears its valid bit at once, reserves it when a
fill follows, copies a dirty line into the write-back buffer and points the
replacement bit at the other way. A reserved way is never chosen. A LOOKUP or
CLOSE that finds no victim is replayed (section 5.4), and a probe is dropped.

The write-back buffer holds one line. It issues a one-beat AW and W and is free
again after the B response. A fill's AR waits while the write-back buffer holds
the same line address, so the fill reads the written-back line. Up to four fill
buffers may be outstanding. Returned data stays in its buffer until the
pipeline writes it. The write sets the tag, the data and valid, clears reserved
and dirty, and sends LINE to every waiter from the buffer.

5.4 Lookup pipeline
-------------------

The lookup pipeline takes one request per cycle. A request taken on ``req`` is
held in a request register beside the port and passes the three stages below
from there. It waits in the request register while the SRAM port belongs to
another source.

=====  ========  ==========================================================================
Cycle  Stage     Work
=====  ========  ==========================================================================
0      request   the request register captures the request from ``req``
1      read      request register, replay, probe or flush walker drives the SRAM address
2      compare   tag compare against the valid flops, fill buffer compare, way select,
                 victim choice, result into the response register
3      write     a store's CLOSE writes tag and data
=====  ========  ==========================================================================

Valid, dirty, reserved, replacement and fill buffer state are flops, read in the
compare stage as they stand at the start of its cycle. Reads and writes of one
set that meet in the pipeline are resolved by stalls alone, with no bypass:

1. No SRAM read takes place in the cycle in which a store's CLOSE is in the
   compare stage, and its write takes the port in the next cycle, so a store's
   CLOSE holds the port for three cycles. Otherwise a request read in the
   decide cycle would see the flops valid beside the evicted line's tag, and a
   CLOSE or LOOKUP of that evicted line would hit.
2. Returned fill data is written only in a cycle in which the compare stage is
   empty and no CLOSE write is due. While any fill buffer holds returned data
   that is not yet written, no new request is read. A written buffer answers its waiters from its own copy
   and is released only when it has none left and no LOOKUP of its line is in
   the compare stage, so a LOOKUP that joins it always receives LINE.
3. A LOOKUP or store's CLOSE that finds no victim enters a two-entry replay
   buffer. No new request is read while it holds one, and replays read the
   SRAM again whenever the port is free. Two entries hold the failing request and
   the one read behind it.

The SRAM port goes, in order of priority, to a CLOSE write, a fill write, a
replay, and then the request register or a probe. A LOOKUP never writes the
SRAM, and a victim chosen by a LOOKUP only clears a valid flop until its fill
returns, so the requests behind it see a miss without a stall. A LOOKUP hit
without contention leaves on ``rsp`` three cycles after it is taken on ``req``.

``req_ready`` is high when the request register is empty or is read in the next
cycle. It is low from the cycle after a store's CLOSE is taken on ``req``
through the cycle in which that CLOSE writes, because the new line waits in a
single close data register. The request register's turn on the SRAM port is
decided one cycle ahead from registers, so the SRAM address and enables and the
decode of the set start at registers, and ``req`` reaches the request register
through no logic. Internal sources (writes, replays, probes and the flush
walker) use only cycles that are not the request register's turn. A waiting
probe or walker takes at most every other cycle, and the probes of OPENs allocated in
one cycle are served about four cycles apart. A LOOKUP hit that finds the response
path full is replayed, which is safe because a hit changes no state, and no
replay is read behind a LOOKUP in the compare stage, since two LOOKUP replays
could otherwise starve the LINE of a fill. Set-state updates from the compare
stage and from a fill are registered and written to the 256 set banks in the
next cycle, with a bypass on read. These rules were added for timing after the
first model check. The pipeline model of section 14 holds them except those
that section 14.4 lists. GO and FREE
leave through a registered message stage one cycle after the tracker decides.
The set-state read takes the SRAM address decoded by halves into one-hot
selects, each registered in four copies, so that one select bit drives four of
the 256 set banks.

5.5 Flush and invalidate
------------------------

A flush starts with a write to the header's CONTROL register. It marks every
entry allocated at or before the cycle in which the request reaches the header,
and waits until every marked entry has been freed. It then walks every way of
every set. A valid dirty line is copied into the write-back buffer, waiting for
the buffer if needed, and stays valid and clean. Reserved ways are skipped.
DONE is set when the walk is over and the write-back buffer has received its
last B. Allocation of new entries goes on throughout.

An invalidate makes the same wait and a single walk in which each valid way is
first written back if dirty and then invalidated. A separate clearing pass after
a flush would drop a line that a store dirtied between the two passes, since
allocation is not stopped. A line that a store writes after the walk has passed
its way therefore stays valid and dirty, and fills in flight complete normally.
The walker reads like a LOOKUP and never writes the SRAMs. It takes about four cycles a way, so a flush of an idle cache takes
about 2,000 cycles.

5.6 Errors
----------

An error response to a fill or write-back is recorded in the header's sticky
status with its address, and the operation completes. A failed fill installs
the data it got, and a failed write-back leaves the line clean.

6. AXI Usage
============

The L2 port is one AXI4 interface with 256-bit data and 40-bit addresses. Its
use is summarized below.

==================  =========================================================
Item                Use
==================  =========================================================
Bursts              INCR, size 32 bytes (``3'b101``), 1 to 8 beats, all strobes set
IDs                 0 to 3 for channels 0 to 3, 4 for the header
Order               each ID keeps its responses in order, different IDs are free
AR and AW           round robin over the five sources
W                   in AW order, and WVALID never waits for AWREADY
R                   routed by ID, back to back with no idle cycle at a change of destination
B                   routed by ID
Errors              passed to the source, which records the address and completes
Header traffic      single-beat fills and write-backs
==================  =========================================================

The W beats of a granted AW may leave in the cycle of its grant or later, never
earlier.

7. Registers
============

Software reaches the block through a four-phase request and acknowledge port on
``reg_clk`` with a 12-bit byte address and 32-bit data. The port forwards each
access to a ``cfg_`` bus in the core clock domain, one bus per partition.
Descriptor writes go to the four channels in the same cycle. The maps and the
handshake are given in the Chert-ZSA interface, sections 5 and 6.

A descriptor takes effect as a whole when its CLEAR word is written. The other
five words are staged until then.

8. Timing Budgets
=================

8.1 Clocks and corners
----------------------

The two clocks carry the following constraints.

===========  ==========  ==========  =====================================================
Clock        ``func``    ``shift``   Notes
===========  ==========  ==========  =====================================================
``clk``      888 ps      5.0 ns      setup uncertainty 27 ps, hold 8 ps
``reg_clk``  5.0 ns      5.0 ns      asynchronous to ``clk``
===========  ==========  ==========  =====================================================

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% derates
on cells and nets, early and late. The SRAMs have only a typical view and carry
a 10% derate, so the 218 ps access becomes 240 ps. Mode ``func`` holds
``scan_en`` at 0 and mode ``shift`` holds it at 1. The flow's own constraints
leave ``scan_en`` free, so that repair sees both shift and functional paths.

Crossings between ``clk`` and ``reg_clk`` pass only through ``zsa_sync`` on the
handshake bits. The address and data that the handshake qualifies are held
stable while they are sampled. Each crossing is bounded by a maximum delay of
888 ps without clock latency, with its hold check removed.

8.2 Top port budgets
--------------------

The external delays at the top's ports, in mode ``func``, are listed below.
Every port is driven by a ``BUFx4f_ASAP7_75t_R`` and loaded with 4 fF. In mode
``shift`` every port has 40% of the 5.0 ns period (2.0 ns).

=================  ===========================  ================
Ports              Clock                        Input and output
=================  ===========================  ================
``core*``          ``clk``                      355 ps
``axi_*``          ``clk``                      445 ps
``reg_*``          ``reg_clk``                  2.2 ns
``scan_*``         ``clk``                      40% (355 ps)
=================  ===========================  ================

The core links reach the channel's link registers straight from the north
edge, so a core input has 888 - 355 - 27 = 506 ps inside the block. That
covers the channel's own budget below, since the wire from a top pin to the
abutting channel edge is short.

8.3 Partition port budgets
--------------------------

Every partition path that crosses a boundary gets 35% of the period inside the
partition and 65% outside in mode ``func``. In mode ``shift`` the outside gets
45%: the top keeps its own rule of 40% outside its pins, and the other 5%
(250 ps) covers the top's buffers and wire between a top pin and the partition
pin that it feeds, as on the scan and core link paths. The delays that each partition's constraints
use follow below and apply to every port of ``zsa_channel`` and ``zsa_header``
except ``clk``.

==================================  ===============  ===============
Quantity                            ``func``         ``shift``
==================================  ===============  ===============
Period                              888 ps           5,000 ps
Inside the partition                310.8 ps (35%)   2,750 ps (55%)
Input delay, maximum                577.2 ps (65%)   2,250 ps (45%)
Output delay, maximum               577.2 ps (65%)   2,250 ps (45%)
Input delay, minimum                0 ps (header's   0 ps (header's
                                    functional       functional
                                    inputs 20 ps)    inputs 20 ps)
Output delay, minimum               0 ps             0 ps
==================================  ===============  ===============

Two groups of channel inputs are split differently in mode ``func``, because
they select a 257-bit queue head inside the channel and need more than one
register's worth of the period. The link inputs (``link_*``) come straight from
the top's core ports, whose outside budget is 355 ps, so they get 500 ps outside
and 388 ps inside, which leaves the top 145 ps for the wire from its pin to the
channel pin. The uplink readies (``up_req_ready``, ``up_data_ready``) leave top
registers beside the channel's south edge, so they get 488.4 ps outside (55%)
and 399.6 ps inside. Every functional input of the header (``open*``,
``req_*``, ``rsp_*``, ``mem_*``, ``cfg_*``) leaves a top register, and
``rsp_ready`` holds the 263-bit response register, so these inputs get the
same 488.4 ps outside and 399.6 ps inside. The longest of them is the OPEN
lane of channel 0, whose link register stands 213 to 331 um from the header's
OPEN pins.

The inside share holds clock-to-output and the wire to the pin for an output,
and the pin to the register with setup for an input. After the 27 ps setup
uncertainty 283.8 ps remain in mode ``func``, which suits one register with at
most a small gate beside the port. Apart from the core links, every boundary
path runs between a partition register and a top register, because the top
registers every uplink, downlink, OPEN lane and ``cfg_`` bus. The top therefore
has 577.2 - 27 = 550.2 ps for the wire and its own register on each such path.

The budgets were derived again on the 1.56:1 outline, and the split stays as
above. The longest top wires of each kind, from a partition pin to the top
register at the other end of its net through repeaters, are listed below with
the worst setup slack through that group of pins. The reach is the Manhattan
distance on the placed top, and the slack is the flow's figure at SS on
global-route parasitics with the partitions' clock-tree views, so both are
estimates (run record "chert_zsa global route 8").

========================================  =========  ===========
Boundary group                            Reach      Setup slack
========================================  =========  ===========
channel 3 ``cfg_rdata`` to the register   433 um     25.6 ps
master (read back)
channel 3 ``dn_data_data`` from the east  236 um     26.5 ps
downlink bank
header ``rsp_kind`` to channel 0's        238 um     32.9 ps
``dn_msg`` stage
channel 3 ``cfg_wdata``                   433 um     128.2 ps
channel 3 ``up_req`` and ``up_data``      210 um     285.3 ps
header ``mem_r_data`` from the AXI port   179 um     244.0 ps
========================================  =========  ===========

The three tight paths cross most of the die's width, and each keeps at least
25 ps at the slow corner before detailed routing. The link paths of channels 2
and 3, which the first pass of the new outline missed, now stand west of the
header's shadow with more than 280 ps to spare.

The minimum delays are the hold side of the same budget: an input arrives no
earlier than that long after the mean clock arrival of the partition's
registers. At 0 ps the header's hold repair put about 2,900 buffers on its
functional inputs, in the 20 um along its west edge where all its ports
stand, and its route stuck there with 2,088 markers after eight iterations
(run record "zsa_header global route 7"). Each of those inputs leaves a top
register beside the header, so the top adds that register's clock-to-output
and its wire after the common mean. On the same placed top, the earliest
arrival of each group at the header's pins, less the header's mean register
arrival at FF (131.7 ps after its clock pin on the rebuilt header's global
route), was:

==============================================  ==================
Header input group                              Earliest, after
                                                the mean at FF
==============================================  ==================
``req_data``                                    42 ps
``req_line``, ``req_store``, ``req_entry``      47 to 50 ps
``cfg_addr``                                    63 ps
``mem_b_resp``                                  66 ps
OPEN lanes 2 and 3 (``open2_*``, ``open3_*``)   71 to 80 ps
``rsp_ready``                                   90 ps
``mem_r_data``                                  121 ps
==============================================  ==================

So the header's functional inputs are given a hold budget of 20 ps, which
leaves the top at least 22 ps on these estimates; its reset and scan inputs
keep 0 ps. The flat check (``make flat-timing``) holds every input of the
header to it and every other partition input to 0 ps.

8.4 Header round trip
---------------------

A header hit must reach the farthest channel within 7 cycles of its request
without contention. The round trip is counted from the clock edge at which a
LOOKUP transfers on the channel's ``up_req`` to the edge at which the channel
samples the LINE beat on ``dn_data``. The stages are listed below.

=====  ==========================================================  ==========
Edge   Register that captures                                      Level
=====  ==========================================================  ==========
0      ``up_req`` link register (the LOOKUP transfer)              top
1      read queue beside the arbiters                              top
2      header request arbiter output (``req_``)                    top
3      request register beside the header's request pins           header
4      data and tag SRAM address                                   header
5      response register after tag compare and way select          header
6      downlink bank in the response router                        top
7      channel ``dn_data`` input register                          channel
=====  ==========================================================  ==========

The round trip is 7 cycles, the requirement's limit, so no further register
can be added on this path. Edges 0 to 5 and 7 were the same before the downlink
data of each channel became one bus. The two versions of the path from the
header's response register to channel 3 are compared below.

======  ========================================  ========================================
Edge    Before                                    After
======  ========================================  ========================================
5       header response register, LINE on         header response register, LINE on
        ``rsp_data``                              ``rsp_data``
5 to 6  the router's hold multiplexer drives      the router's hold multiplexer and the R
        the LINE to all four link stages, and     beat register meet at a multiplexer in
        the R beat register drives its own        front of each downlink bank
        256-bit bus to them as well
6       ``dn_data`` register in channel 3's       the east bank in the response router,
        link stage, below the channel, which      which selects R or LINE for channel 2
        selects R or LINE                         or 3
6 to 7  short wire to the channel's south pins    one 262-bit bus to the south pins of
                                                  channels 2 and 3, with a valid bit for
                                                  each
7       channel ``dn_data`` input register        channel ``dn_data`` input register
======  ========================================  ========================================

Channels 2 and 3 together therefore receive 264 downlink data bits instead of
the 522 of the two source buses with their side signals, and the R beat and the
LINE take the same number of cycles as before. A round trip of 6 cycles would
leave no top register between the header's response register and the channel's
input register, so the R beat and the LINE would meet in a multiplexer on a
path from one partition's register to another's. The budgets of section 8.3 give
every boundary path a top register at one end, so 7 cycles is the shortest
round trip that they allow. The register at edge 1 was added when placement of
the top showed that the arbitration and the wire across the die did not fit
one period. The register at edge 3 was added when placement of the header
showed that the path from the request pins (then on its north edge) to the
address pins of the six SRAMs along its south edge did not fit the 283.8 ps
that section 8.3 leaves inside the partition. The critical stage ends at edge 5,
where the SRAM access (240 ps with derate), the 27-bit tag compare of both
ways and the 256-bit way select must fit in one period. Each channel counts
the round trip of every LOOKUP and keeps the largest in HIT_MAX.

8.5 Throughput
--------------

Four channels that each store one raw bin and then load the next must finish
within 640 cycles at 32 entries. The workload holds two entries a channel, so
the budget is the same at 16. The testbench's workload run measures 629 cycles
at both settings, with every command accepted and finished in the same cycle,
on the RTL at 32 (``make bench-32``, on a copy of the package with
``TRACKER_ENTRIES = 32``) and at 16 on the RTL and on the synthesized and
final netlists of every level. Because no channel holds more than two
entries, the run does not exercise the capacity that 32 entries add. The
budget below assumes the bench's L2 model (first R beat 32 cycles after AR, W
taken every cycle, B 8 cycles after the last W) and a cold header cache. Of
the 629 cycles, 113 carry no R beat: 47 before the first fill beat, 43
between the first and last R beat, and 23 while the last load drains to its
link.

=====================================================  ============
Step                                                   Cycle
=====================================================  ============
load command accepted (one cycle after the store)      1
OPEN allocated, header fill requested                  6 to 8
fill AR on the AXI port                                about 15
fill R beat, line installed                            about 48
LINE at the channel, first block READ                  about 60
first block R beat                                     about 95
512 block R beats on one R channel, 43 idle cycles     to about 606
last load row on the link, CLOSE, FREE                 about 629
limit                                                  640
=====================================================  ============

The R channel is the bottleneck. It carries 512 block beats and 4 header beats
between the first fill beat and the end, so R may idle about 55 cycles in all
within the limit, and 43 are used: the two serial L2 latencies of a cold load
account for most of them.
This is why a load's OPEN starts its header fill, and why R beats pass to the
channels with no idle cycle at a change of destination. Each channel has all 16
reads of its tile available once LINE arrives, so the AR stream stays well
ahead of the 32-cycle read latency. The 512 W beats share the independent W
channel, and in the workload run the stores' last B arrives before cycle 610.

Each channel's staging buffer sees 128 accesses from each of its four
requesters, 512 in 640 cycles (80%).

The fill's R beat comes at cycle 48, and 15 cycles pass from it to
the channel's first block AR: two in the top's R capture and ID decode, five in the header
(fill capture, write pick, SRAM write, answer, response register), one in the
router's downlink bank, four in the channel (input register, LINE capture, block
view, request register) and three in the top's request path to the AR port.

9. Floorplan
============

9.1 Outlines
------------

The outlines follow from the estimated cell areas and the utilization targets.
Utilization is the standard-cell area over the core area less macros and their
halos, with a 2 um halo on every macro edge that faces cells. The derivation
is shown below.

=====================================  ===================  ==============================
Quantity                               ``zsa_channel``      ``zsa_header``
=====================================  ===================  ==============================
Cells (est.)                           21,000               19,000
Cell area at 0.13 um2 (est.)           2,730 um2            2,470 um2
Utilization target                     54%                  52%
Free area needed                       5,056 um2            4,750 um2
SRAM area                              4 x 16.72 x 42.0     4 x 16.72 x 84.0 and
                                       = 2,809 um2          2 x 8.36 x 42.0 = 6,320 um2
Halo area                              486 um2              1,357 um2
Height                                 108.0 um             88.0 um
Width                                  77.3 um              141.2 um
=====================================  ===================  ==============================

The channel's height is its SRAM column (84 um) with 12 um above and below for
the link and south-edge registers. The header's height is its 84 um data SRAMs
with a 2 um halo at each end. The widths follow from the area, and the flow
rounds them to the site and row grid. The outlines are fixed at RTL freeze from
the measured cell areas. The first flat synthesis of the channel (run record
"zsa_channel synthesis 1") measured 34,384 cells and 4,938 um2, 81% above the
estimate, so the flow derives each outline by the same rule from the measured
area, and the figures above remain the plan's estimate.

The die is about 331.2 x 207.0 um (est.), a ratio of 1.6. Its height is the
channel band (108.0 um), an 11.0 um strip for the top's link registers and the
header band (88.0 um). Each channel stands centred in its quarter of the north
edge (82.8 um), in core order, which leaves 5.5 um between channels and 2.75 um
at the die edges. Every gap between partitions is therefore within 12 um.

The die is 400.896 um wide, the channel row fixed at RTL freeze: four
channels of 95.904 um, 4.32 um between them and 2.16 um to each die edge. The
outline goal allows at most 104,000 um2 and a ratio between 1.55 and 1.65, so
the height lies between 243.0 and 258.6 um. The channels stand on the 2.16 um
row-pair grid below 2.16 um of port buffer rows and a 2.16 um margin, so the
height is 151.2 um plus the south band, on the same grid. The only such height
in range is 257.04 um, which gives 1.560:1, 103,046 um2 and a south band of
105.84 um. The header stands at the east end of the south band with its south
edge on the die's, since its height must lie on both the row-pair grid and the
0.064 um pitch of its west-edge M6 pins (0 or 8.64 um). The channel above it
holds both partitions' 1.08 um halos and at least one row pair for pin escapes
and repeaters, so it is at least 4.32 um and at most 12 um. The flow places
the partitions by the rule below, and ``flow/chert_zsa/layout.tcl`` stops on
a die of another width or a channel above the header outside that range.

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
Channel outline                        95.904 x 146.88 um
Header outline                         171.936 x 95.04 um
Header position                        east end, x 226.8 um, y 0
Channel above the header               10.8 um (at least 4.32, at most 12)
Gap between channels                   4.32 um
Row band above the channels            2.16 um
Margin to the die edge                 2.16 um, none under the header
Die                                    400.896 x 257.04 um (1.560)
=====================================  ==========================

The row band above the channels holds the buffers of the core link ports. A
channel's 2.16 um halo and the core edge leave no row there otherwise, and a
port buffer placed in the strip makes a core link run down past the channel and
back up to its pin.

The header's outline is set by the top and by its utilization target. The
header stands on the die's south edge, under the channels at 105.84 um, and
the plain channel above it is at most 12 um, so the header is at least
93.84 um and at most 101.52 um tall on the row-pair grid. At 95.04 um (44 row pairs) the 84 um data SRAMs, placed 2.16 um above
the south edge, and their halos leave a strip of 5.64 um of rows along the
north edge. A height of 92.88 um would leave 3.48 um, near the 2.4 um strip
over which global routing once overflowed (run record "zsa_header global
route 1"), and would need a header about 4 um wider. The width then follows
from the measured cell area at 52%, as derived below.

=====================================  ==========================
Quantity                               Value
=====================================  ==========================
Outline                                171.936 x 95.04 um
Core                                   169.776 x 92.88 um, 15,768.8 um2
SRAMs with halos, inside the core      7,977.1 um2
Core less SRAMs and halos              7,791.7 um2
Standard-cell area, placed             4,070.2 um2
Utilization                            52.2%
North strip above the SRAM halos       5.64 um
=====================================  ==========================

The width is 398 steps of the 0.432 um macro grid. The free area is 1.6
times the plan's estimate above, because the placed netlist carries 24,570
cells and 4,070 um2 against the estimated 19,000 cells and 2,470 um2.

The first pass put every channel's link registers in a strip between the
bands, and about 1,550 nets crossed the header's shadow there, since only M7
crosses the header. The strip had to grow to 64.8 um before global routing
cleared it (run record "chert_zsa global route 4"), which made the die
400.896 x 326.16 um (1.23:1). The present outline keeps no register above the
header (section 9.2).

Every macro's corner lies on a multiple of 0.432 um in x and 2.16 um in y,
where the site, row and 0.048 um M4 and M5 track grids meet. SRAM pins sit on
that pitch from the macro's origin, and an SRAM half a track off it could not
be routed (run record "zsa_channel route 1 and 2").
The header's pins are on M4 and M6 along its west edge, whose tracks repeat
every 0.048 um and 0.064 um, so the header's height in the die is a multiple
of 8.64 um, the step common to those pitches and the row-pair grid. At
2.16 um its pins lay 48 nm off the top's tracks, and every marker of the top's
first route was at them (run record "chert_zsa route 1").

9.2 Placement
-------------

Each channel's four SRAMs stand in two columns of two, against its west edge
(MY) and east edge (R0), pins facing the logic between them. The central region
is 77.3 - 2 x 18.72 = 39.9 um wide and offers about 1,100 vertical tracks on M3
and 830 on M5 for the 256-bit paths, so data flows from the north link through
compressor and staging buffer to the south uplink, and back.

In the header, each pair of data SRAMs that holds one half of the line for the
two ways faces the other across its way-select logic, one in MY and one in R0,
the high half in the west and the low half in the east. Each tag SRAM stands
back to back with the inner SRAM of a pair and faces the compare channel
between them, which holds the set state, the compare and the tracker. Every
port enters on the west edge, so the channel there holds the port registers.
The free width between the halos is shared as listed below.

==============================  =========  ==========
Channel, west to east           Width      Share
==============================  =========  ==========
Port registers                  16.6 um    23%
High-half way select            11.4 um    15.5%
Compare, tracker                33.1 um    46%
Low-half way select             9.2 um     15.5%
==============================  =========  ==========

Each macro's corner is rounded up onto the 0.432 um grid from the west, so the
last channel ends about 1.8 um narrower than its share.

The header stands at the east end of the south band, its east edge in line
with the fourth channel's, and the top logic fills the south band west of it,
beside the AXI and register pins, where the clock enters. No top register
stands above the header. Each fence of global placement takes its registers
and clock gates by name, then the gates that only its registers and the
partition pins drive, four levels deep, and then every gate whose loads all lie
inside it, so that a skid buffer's output multiplexer stays beside its two
entries. Each region is exclusive, and the fences are listed below, west to
east and south to north (``flow/chert_zsa/layout.tcl``). The response
router's hold register and its line multiplexer, which feeds all three
downlink banks, join channel 3's link fence in front of the header's
response pins; that set grows eight levels forward, past the hold register's
select buffers. Left out of every fence, the multiplexer's 495 gates were
placed on top of channel 3's link registers, since the global placer
spreads each fence's cells and the rest apart but not against each other:
91 to 100% of the row area at x 208 to 212 um, y 56 to 68 um after
legalization; 4,029 of the detailed route's markers stood at x 204 to
212 um, y 56 to 68 um after its iteration 1 (run ``chert_zsa-grt-13``).

=============  ==========================================  ==============================
Fence          Registers                                   Region (um)
=============  ==========================================  ==============================
``top_logic``  every other top register: heads, arbiters,  12.96 to 212.11 in x, 12.96 to
               the rest of the response router, register   58.32 in y
               port, resets
``link0``      ``g_link*[0]``, downlink bank 0              2.16 to 89.38, 58.32 to 104.76
``link1``      ``g_link*[1]``, downlink bank 1              89.38 to 130.14, 58.32 to 104.76
``link2``      ``g_link*[2]``, the east downlink bank       130.14 to 212.11, 81.54 to 104.76
``link3``      ``g_link*[3]``, the response router's hold   130.14 to 212.11, 58.32 to 81.54
               register and line multiplexer
=============  ==========================================  ==============================

All 1,407 signal pins of the header stand on its 95.04 um west edge, and the
fences end 14.688 um before it, at x = 212.11 um, where a hard placement
blockage up to y = 96.12 um keeps every later cell out as well, the repair,
clock and hold buffers included. The blockage is made after global
placement, because the global placer deducts a blockage's area from every
fence's region, wherever the region lies, and took the link fences for 67
to 71% full instead of 25%. Every cell pulled toward the header's pins
gathers at the fences' east ends, and the placer's last overflow stays
there, so global placement runs to an overflow of 0.05 instead of 0.1: no
4 um bin is then over 74% of its area before legalization, against 127%
at 0.1 (run ``chert_zsa-grt-14``). The band's width is the vertical track
width that the pins' turning nets need: on the placed top of run
``chert_zsa-grt-11``, 816 of the header's nets leave their pin's height by
more than 2 um, and M3, M5 and M7 give 56.6 tracks a um at the global
router's adjustments, so 14.4 um, rounded up to the 0.432 um macro grid.
With the fences 4.32 um from the edge, the rows there were half full of
logic, and the detailed route's markers gathered in front of the pins (runs
``chert_zsa-route-5`` and ``-route-6``).

The link registers of channels 0 and 1 stand below their channels. Channel 2's
south pins lie mostly over the header's shadow and channel 3's wholly, so their
link registers and the east bank, which the two channels share, stand west of
the shadow, and their buses cross it once. Only M7 crosses the header, so those
buses rise on M7 at the channels' pins, run west on M6 over the channel band,
where the channels route only to M5, and fall on M7 to their registers. At
x = 225 um the channel band holds 146.88 um of M6, 2,295 tracks at 0.064 um,
of which the top's strap pairs take about 14%, leaving about 1,950. On the
trial placement of run ``chert_zsa-grt-5``, 927 nets cross the header's west
edge with a pin above the header: 210 to channel 2 alone, 245 to channel 3
alone, 263 to both (the east bank's bus), 44 to every channel (the register
bus), 27 to the header's clock and scan pins and 138 to repeaters in the
channel above the header, 48% of the free M6 tracks. The longest of them spans
456 um of half perimeter (the clock), and a bus bit from channel 3's east end
to its link registers rises, runs 240 um west and falls, about 520 um in all.
The fences are released after global placement, because repair and clock
buffers join no group. After placement's stock repair, which buffers only for
slew and capacitance on its estimate, every wire longer than 150 um gets
repeaters, the resizer's own longest wire for its buffers. Without them the
register bus and the eastern link buses stayed single nets of up to 420 um,
which global route put partly on M2 and M3 (run ``chert_zsa-grt-7``). Global
route assigns layers by resistance for the same reason. Repair buffers along
a long wire can land over a partition, beyond the legalizer's reach, so
every cell over a partition or its halo is moved to its nearest edge before
detailed placement.

The placement estimate does not see the global route's detours. On the
current placement, global-route parasitics read -128.9 ps of setup on 36
inputs of channels 2 and 3 and 352 pins over the slew limit after the
stage's repair. A second repair on those parasitics, with its changed nets
rerouted incrementally, met setup at +11.45 ps, but its reroute filled M6 in
the channel above the header, and the detailed route held five times the
markers there (runs ``chert_zsa-grt-14`` and ``chert_zsa-route-7``). The
flow does not make it; those misses are left to the ECO round on routed
parasitics.

9.3 Pins
--------

The pin counts per edge follow from the port lists of the Chert-ZSA interface
at 16 entries. They are listed below with the tracks available.

===============  ==============  ======  ====================================================
Level            Edge            Pins    Contents
===============  ==============  ======  ====================================================
``zsa_channel``  north           539     ``link_cmd_`` 21, ``link_st_`` 259, ``link_ld_`` 259
\                south           703     ``open_`` 39, ``up_req_`` 50, ``up_data_`` 259,
                                         ``dn_data_`` 263, ``dn_msg_`` 7, ``cfg_`` 74,
                                         ``clk``, ``rst_n`` and scan 11
``zsa_header``   west            1,408   ``mem_`` 604, ``cfg_`` 74, ``clk``, ``rst_n`` and
                                         scan 11, ``req_`` 299, ``rsp_`` 264, four
                                         ``open`` lanes 156; 810 on M4, 598 on M6
``chert_zsa``    north           2,156   539 in each quarter, core order
\                south, west     814     ``axi_`` 682, ``reg_`` 81, ``clk``, ``rst_n`` and
                 half                    scan 51
===============  ==============  ======  ====================================================

Each further bit of ``ENTRY_BITS`` adds 4 pins to a channel's south edge and
6 to the header's west edge. A channel edge of 95.904 um offers 999 alternate
M5 tracks, enough for the 703 south pins. Each quarter of the top's north
edge offers 1,044 alternate M5 tracks for 539 pins.

The header's pins all stand on its west edge, facing the top logic and the
arbiters, on the two horizontal layers that the top can reach beside its
routes: M4 and M6. With 1 um clear at each corner, the edge offers 969
alternate M4 tracks (0.096 um) and 726 alternate M6 tracks (0.128 um), 1,695
in all for 1,408 pins (83%). Each bus is split between the layers in the
ratio of their track pitches, three bits in seven on M6, so that both layers
fill at the same rate and neighbouring bits lie within a few tracks. The pin
pitch is every second track on both layers, 0.096 um on M4 and 0.128 um on
M6. The groups follow from south to north in the order of where each bus
goes in the top, each in a stretch in proportion to its pins, as listed below
(heights above the header's south edge). Within the L2 stretch the address,
response and handshake pins come first, then the read and write data
alternate bit by bit: with the 259 read-data pins together, their nets,
each fanning out to the four fill buffers, overflowed global routing over
the west data SRAM (run record "zsa_header global route 4").

=====================  ======  =====  =====  ===================
Group                  Pins    M4     M6     Height (um)
=====================  ======  =====  =====  ===================
``mem_``               604     346    258    3.76 to 36.88
``cfg_``               74      43     31     40.33 to 44.36
``clk``, ``rst_n``,    11      7      4      45.13 to 45.71
scan
``req_``               299     171    128    47.58 to 63.90
``rsp_``               264     151    113    66.88 to 81.28
``open0_``             39      23     16     83.10 to 85.21
``open1_``             39      23     16     85.98 to 88.09
``open2_``             39      23     16     88.86 to 90.97
``open3_``             39      23     16     91.74 to 93.85
=====================  ======  =====  =====  ===================

The L2 port is lowest, toward the AXI arbiter at the die's south-west. The
register bus and requests follow, and the responses and OPEN lanes stand
nearest the channels' link registers, north-west of the header, with channel
3's lane northmost, since its link registers stand closest to the header's
corner. The clock pin stands near the middle of the edge (45.13 um), not at
its south end: the header's own trunk then runs about 86 um east to the
middle of its logic instead of about 133 um from a corner, which keeps the
header's insertion delay within its budget. The top reaches the pin across
its own logic west of the header.

9.4 Routing layers
------------------

The channel routes on M2 to M5 and the header on M2 to M6. The top routes to
M7, so its east-west buses run on M6 over the channel band and in the south
band, and only M7 crosses the header. M8 and M9 carry power only.

10. Clocking
============

The core clock enters at the south-west corner, and every flop and SRAM must
see it within 595 ps at SS with 5% derates, with a skew within 100 ps. The
derates widen each sink's path past its last common point with another sink
by 5% late on one side and 5% early on the other, so the window is the
nominal spread plus about a tenth of the unshared latency. The budget is
shown below.

===========================================================  ====================
Part                                                         Insertion at SS
===========================================================  ====================
Top, clock pin to each partition pin and the top's trees     at most 300 ps
Channel, clock pin to every flop and SRAM                    at most 260 ps
Header, clock pin to every flop and SRAM                     at most 260 ps, within
                                                             20 ps of the channel
Nominal spread of all sinks through both levels              at most 50 ps
Unshared latency of any two sinks                            at most 450 ps
Window with derates, 50 + 0.1 x 450                          95 ps
===========================================================  ====================

No delay chain stands on a path that every sink shares. The top's trunk
(``flow/chert_zsa/cts_pre.tcl``) runs from the clock pin north along the west
edge and east under the channels to the middle of the channel row, with SLVT
BUFx12 buffers every 100 um. An H of arms (``cts_post.tcl``) leaves the
trunk's end for the four channel clock pins, 100 um along the row and 50 um to
each pin, so that all four are at equal length. One buffer at the trunk's end
drives each arm to its branch point, where each channel's own buffer takes it
on. The top's registers and clock
gates hang from a fifth arm, which follows the west arm to its branch point
and then turns down to their centre, where the tree builder roots their tree.
The header's tree is 28 ps shorter than a channel's, so its arm is longer by
that difference, at 1.24 ps for each um of arm, and makes up the length by a
detour east along the trunk's row before it turns down the west edge of the
header's shadow. The top reads each partition's insertion delay from its
abstract, as the mean of its clock pin's min and max clock tree paths, and
reports every group's arrival. ``reg_clk`` reaches only the register port's
own registers in the top logic.

The clock-tree stage's estimates on the placement of run ``chert_zsa-grt-6``,
with the channel's fix round and the 52% header's swap round as abstracts,
are listed below (run ``chert_zsa-cts-4``).

=====================================  ==================  ====================
Point                                  Estimate at SS      Budget
=====================================  ==================  ====================
Trunk's end                            182 ps
Channel clock pins                     281 to 282 ps       at most 300 ps
Header clock pin                       307 ps              at most 300 ps
Channels' registers                    552 to 553 ps
Header's registers                     550 ps
Top's registers (min, median, max)     528 / 557 / 589 ps
Nominal spread of all groups           61 ps               at most 50 ps
=====================================  ==================  ====================

The groups now meet within 5 ps at their medians. The spread that is left
lies inside the top's own tree, whose latency balancer puts about 60 delay
buffers in to meet its deepest clock-gate subtrees. The header's pin is 7 ps
over the top's share because its tree is shorter than the channel's, and
the header's budget of 260 ps leaves that room. The first pass delayed every
group to the latest, the header's registers at about 795 ps behind its trunk
and 16 delay cells at the root, and measured 894.8 ps of insertion and
272.6 ps of skew flat through both levels (run ``chert_zsa-signoff-3``).

A clock gate is clocked about 160 ps ahead of the registers that it gates, the
delay of the gate and its subtree, and its setup time is 80 to 90 ps at a slow
enable. An enable therefore has about 250 ps less than a path between
registers. In the top logic every gate on ``clk`` opens on a condition taken
from registers through two or three cells, never from a port or through a
valid and ready handshake. A bank opens when its input may hold a beat and its
entry is free, and stays closed while its input is idle. An extra load then
leaves an entry that no valid bit marks. Where ``out_ready`` comes from a port
or through the AXI arbiter (the AXI output stages and the data heads), the gate
opens on the coarse condition and the exact load selects the data input. The
register port's held request is the one exception, because its gate takes
``reg_req`` on the 5.0 ns ``reg_clk``, whose 2.2 ns budget leaves more than
2 ns to the gate.

10.1 Clock figures
------------------

The project's clock check (``make clock-tree``, ``scripts/clock_tree.tcl``)
and sign-off's clocks check read the same database with the same SS
parasitics, propagated clocks, no source latency and the SDC's BUFx4f driver
on the ``clk`` port. They measure different things, as listed below.

==================  ==========================================  ==========================================
Item                Project's clock check                       Sign-off's clocks figures
==================  ==========================================  ==========================================
Sinks               every register and SRAM clock pin on clk    registers only, SRAMs left out
Arrival             rising edge, late arrival with 5% derates   midpoint of the late and early arrivals
Insertion delay     the latest sink                             ``clock_latency``: mean over the registers
Skew                late less early arrival of a pair, less     ``clock_skew``: range of the midpoints
                    the derate spread on their common path,
                    over the 32 latest and 32 earliest sinks
==================  ==========================================  ==========================================

On the channel's routed fix round of the first full pass the check read
364.4 ps and 123.8 ps, and sign-off 280.8 ps and 83.9 ps. The insertion
delays differ by 83.6 ps. The latest register's midpoint (338.7 ps) lies
57.9 ps above the mean, and its late arrival (364.4 ps) lies 25.7 ps above
its midpoint, half of its 51.4 ps spread between late and early arrival.
The check's skew pair is an SRAM clock pin, late at 358.9 ps, against the
earliest register, early at 235.1 ps. Their midpoints are 81.1 ps apart,
and the two half spreads add 42.7 ps. The paths share only the port, so no
common-path credit is taken. Sign-off's 83.9 ps is the range of the
register midpoints alone, without derates or SRAMs. The budget above is a
latest late arrival, so the project's check is the one that judges it, and
sign-off's mean is the reference that port budgets count from (section 8.3).

10.2 Header clock tree
----------------------

The header's own tree starts at its clock pin near the middle of its west
edge. A trunk of about 80 um of wire runs east to the root buffer at the
middle of the sink region, and an H-tree of SLVT BUFx12 then reaches the
ungated registers in four more levels, so an ungated register sees five
buffers. Its clock gates are set on this tree by their own delay, with no
delay buffer on any path: each of the 256 set gates, an SLVT ICGx4, drives
its five registers directly from a leaf; each of the eight data gates (fill,
write-back, request and response data, 256 to 291 registers across the whole
width) hangs on the root buffer's net and drives a subtree of two or three levels;
the 16 tracker gates and the request gate hang one or two levels above the
leaves. The SRAM clock pins join the nearest ungated leaf. The derivation at
SS, late derate, from placement parasitics with M5 clock wires, is shown
below for the path to a set gate's register through the ungated tree.

=========================================  ============  =============
Stage                                      Delay         Arrival
=========================================  ============  =============
Clock pin to root buffer, 80 um trunk      37 ps         37 ps
Root buffer                                44 ps         81 ps
Level 1, wire and buffer                   39 ps         120 ps
Level 2, wire and buffer                   34 ps         154 ps
Level 3, wire and buffer                   33 ps         187 ps
Leaf, wire and buffer                      20 to 54 ps   207 to 241 ps
Set gate (ICGx4) to its registers          35 to 50 ps   242 to 291 ps
=========================================  ============  =============

A data gate's registers arrive at 189 to 240 ps through the root buffer, the
gate (30 ps) and two or three subtree levels, and the tracker's at 241 to
259 ps. A leaf more than 40 um from its parent hangs from the nearest buffer
of the same tree and level instead, which takes up to 60 ps of wire off the
port registers along the west edge. The sinks then span 189 to 291 ps on
this estimate, with means of 224 to 256 ps per group; the routed figures are
in the header's sign-off record. The estimate does not hold on long tree
wires. On the routed base the port registers of the response and fill data
branches arrived 44 to 60 ps later than estimated (run record "zsa_header
clock tree 2"), because each of a gated tree's few branch buffers reached
leaves across the block through 2 to 3.6 kOhm of routed wire. A group of
leaves more than 20 um from its branch buffer therefore gets a net of its
own, from a new buffer of the same level beside the branch buffer, so that
every register keeps its level count. With it, global route put every
response port register inside the port-skew window, against 51 of 264
outside before (run record "zsa_header clock tree 3"), and the routed header
meets port skew at sign-off (run record "zsa_header ECO 5").

The two gates that decode ``rsp_ready`` into the response register's load
selects, each of 256 loads, are placed at the centroid of those loads after
global placement. Left to the placer they stood beside ``rsp_valid``, 100 um
from the pin and from the loads, and the path from ``rsp_ready`` took 430 ps
inside against its 399.6 ps. Placed at the loads, the routed header's worst
path from ``rsp_ready`` takes 290 ps through the decode and its load-slew
buffers and still misses by 10.5 ps at ``u_response.rsp_data[37]``, whose
capture clock stands 62.6 ps before the reference register's; 40 endpoints
miss in all (run record
"zsa_header ECO 5").

11. Power Grid
==============

The top has an M8 and M9 mesh fed from bump positions about 40 um apart, with
straps on M7 and M6 down to the partition supply pins. The channel's grid ends
on M5 and the header's on M6, with their supply pins on those layers. SRAM
supplies are strapped from the partition grid with M5 over the macros. The
header's M6 straps stand 10.8 um apart, twice the channel's and the top's
pitch, because M6 is the only east-west layer over its SRAMs and the L2 data
of the far SRAM pair crosses there. Its drop is read at sign-off.

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add. The split and the SRAM powers assumed are listed below, at SS
and 0.63 V.

===============  ==========  =========  ===================================  ==============
Level            Share       Drop       SRAM power                           SRAM current
===============  ==========  =========  ===================================  ==============
``zsa_channel``  1%          6.3 mV     4 x 2.5 mW = 10.0 mW                 15.9 mA
``zsa_header``   1%          6.3 mV     4 x 4.0 mW + 2 x 1.5 mW = 19.0 mW    30.2 mA
``chert_zsa``    2%          12.6 mV    59.0 mW for all 22 SRAMs             93.7 mA
===============  ==========  =========  ===================================  ==============

The logic power comes from the bench's workload run.

11.1 Power
----------

Each level's power is read by sign-off's power check on its final netlist and
extracted parasitics, at SS in mode ``func``, from the activity of the bench's
workload run (``+test=workload``, 3,243.9 ns at the 888 ps period). Every pin
of each level is annotated. The activity comes from a simulation without cell
delays, so glitch power is left out. The groups are sign-off's, in mW, from
the handed-off databases (runs ``zsa_channel-eco-5``, ``zsa_header-eco-2`` and
``chert_zsa-signoff-3``).

===============  ==========  =============  =======  =======  =======  ==========
Level            Sequential  Combinational  Clock    SRAMs    Leakage  Total
===============  ==========  =============  =======  =======  =======  ==========
``zsa_channel``  1.18        0.77           2.01     22.65    1.22     26.61
``zsa_header``   1.93        1.05           3.32     38.16    1.56     44.45
``chert_zsa``    2.13        1.94           2.89     150.88   1.01     157.84
===============  ==========  =============  =======  =======  =======  ==========

Leakage is part of the other groups and is listed on its own for reference.
The top's SRAM column holds its partitions, each counted at the total of its
own run (4 x 26.61 + 44.45 mW), since the top has no SRAM of its own.

The SRAM figures are estimates. The SRAMs' views are models with a typical
corner only, and sign-off adds the power that the requirements assume for
each macro (2.5, 4.0 and 1.5 mW) to the internal and leakage power of the
model, 3.16 mW for each 256x64 macro. The channel's 22.65 mW is therefore its
12.65 mW by the model plus 10.0 mW assumed, and the header's 38.16 mW is
19.16 mW plus 19.0 mW. Both parts are counted, so the SRAM power and the drop
that follows from it are upper estimates. Without the SRAMs, a channel draws
3.96 mW and the header 6.30 mW.

12. Test
========

Every flop except those of ``zsa_sync`` and ``zsa_reset_sync`` is replaced by
``SDFHx1`` in the project's own scan script. Each partition has four chains and the top logic
four more, one of them for ``reg_clk`` registers alone. The top has
``scan_in[23:0]`` and ``scan_out[23:0]``, with bits ``4K+3:4K`` on channel ``K``,
bits 19:16 on the header and bits 23:20 on the top's own chains (bit 23 for
``reg_clk``). Chains never mix clock domains, never end on a synchronizer and
shift at 200 MHz. ``SDFHx1`` has only an inverted output, so a chain may invert
its data. In the RTL the scan inputs are unused and the scan outputs are tied
to 0.

The chains are stitched by location after global placement. The flows of
the top and the header stitch their chains again once the clock tree is
built (``ZSA_SCAN_REORDER = 1``), leaf by leaf in the order of the tree, so
that a hop seldom crosses a high branch point. The channel keeps the chains
of global placement, which its sign-off passed with. A hop whose hold
skew at FF is still over 8 ps, after credit for the common clock path, gets a
lockup latch (``DLLx1``, transparent while its clock is low) clocked from the
launching flop's leaf. The latch passes its bit within the same shift cycle,
so a chain's length counts its flops alone.

13. Resets
==========

Both resets are active low and asynchronous at the pins. Each is synchronized
in its own clock domain by ``zsa_reset_sync``. No port accepts a transfer while
the logic behind it is in reset, so every ready, valid and ``reg_ack`` output is
held low. The effect of each reset alone is listed below.

=============  ==============================================================================
Reset          Effect
=============  ==============================================================================
``rst_n``      Clears the command queues, tracker, header valid, dirty and reserved bits,
               registers (descriptors to zero), status and the arbiter. It is also the reset
               of the AXI port, so the L2 side drops its outstanding transactions while memory
               keeps its contents. Dirty header lines of completed stores are lost, and their
               tiles read back undefined headers until stored again or their headers
               rewritten. A planned reset therefore needs a completed flush first.
``reg_rst_n``  Returns the ``reg_clk`` side of the register port handshake to idle. Descriptors,
               status and every core-domain state are kept. The core side still completes an
               access that the reset interrupted, and its answer raises no ``reg_ack``.
=============  ==============================================================================

A register request that is pending when the core domain enters reset waits,
and completes after the core domain leaves reset. The register port takes an
answer only while it sees the core domain up, so an access that the core side
performed just before the reset is performed again after it. The Chert-ZSA interface,
section 7.8, gives what a request in flight sees at each reset.

14. Model Checking
==================

The header protocol and the lookup pipeline were model-checked in Murphi before
their RTL was written. After the timing changes of sections 3.3 and 5.4 the
pipeline model was rebuilt to the RTL as it stands and checked again.
``make model`` translates each model with rumur, compiles it with ``-O2
-mcx16`` and runs it on one thread, and fails on an error, a deadlock, a missed
cover or a run over five minutes. ``make model-variants`` runs the faulty
variants of section 14.3, each of which must fail with its own error.

14.1 Models
-----------

The message model (``zsa_messages``) holds the command flow with credits, the
OPEN lane, slots in command order, GO, LOOKUP, LINE, CLOSE and FREE, the
tracker, the cache with victims, fills and one write-back buffer, flush,
invalidate, and the headers and blocks in memory. It treats every message that
a state does not expect as an error.

The pipeline model (``zsa_lookup``) holds the lookup pipeline cycle by cycle,
with the registers that hold a request except those that section 14.4 lists. A request granted by
the header request arbiter waits in the top's request register, passes the
header's request register and is read in a cycle in which the port is the
request register's. ``req_ready``, ``read_open`` and the close data flag are
registers, set from the state of the cycle before by the rules of section 5.4.
The model holds the compare and write stages, the two-entry replay buffer,
probes with their alternate cycles, tags, valid, dirty and replacement of one
set, two fill buffers that stay busy after their write until every waiter has
its LINE, the write-back buffer, both kinds of CLOSE, and the response path:
the header's skid and output registers and the top's hold register, which
keeps a LINE that meets an R beat of its channel and stops the header's port.
GO and FREE of other entries appear as traffic on the response port in any
cycle in which the tracker could send one. A header version stands for the
contents of a line, and the models track only whether a copy is current or
stale. The runs of ``make model`` are listed below, each on one thread with 3
tiles on one set of 2 ways.

====================  ==============================================  ==========  =======  =====================
Run                   Size                                            States      Time     Result
====================  ==============================================  ==========  =======  =====================
messages, protocol    2 channels with 2 and 1 entries, 2 slots each,  450,033     47 s     no error, covers hit
                      no flush
messages, flush       2 channels with 1 entry each, flush and         1,005,657   44 s     no error, covers hit
                      invalidate
lookup pipeline       3 requests in flight, response port never       1,762,927   101 s    no error, covers hit
                      stalls, no probes, no progress pass
lookup response       2 requests in flight, probes, stalling          154,123     19 s     no error, covers hit
                      response port
====================  ==============================================  ==========  =======  =====================

The plan's size of two entries on each channel exceeds five minutes, so it
runs outside ``make model``. Without flush it finished with 6,952,815 states in
800 s and no error. With flush it was stopped by its time limit after 27.85
million states without an error, so that size has not been checked to the end.

The pipeline model with three requests, probes and a stalling response port
also exceeds five minutes, so ``make model`` splits it into the two runs above.
The first checks three requests colliding in the pipeline while the response
port takes every LINE at once, and the second the stalls of the response port
with two requests, since GO and FREE traffic can fill the port without a third.
The whole model at that size was searched outside ``make model`` on one
thread: 7,975,403 states in 978 s with no error and every cover hit. Its proof
that every operation can finish was stopped after two minutes with most states
unproven, so progress at that size is not checked.

The models check the properties below:

- Ownership. No store is past GO together with a conflicting entry past GO.
- Order. No entry is past GO while an older conflicting entry is allocated.
- Header data. Every LINE carries the line of the newest store older than its
  load.
- Flush. At DONE every store allocated before the request has closed, and
  memory holds the current line of every tile that no later store has written.
- Requests. Every request in flight in the pipeline model is held in exactly
  one register, stage, replay entry, waiter list or response register, so none
  is lost or doubled.
- Progress. No deadlock is reached, and every command or operation can finish.
  The lookup pipeline run checks deadlock alone, because its proof that every
  operation can finish takes longer than the search.

The runs must hit their covers. Both models reach a write-back of a line that
is pending while a fill of the same line waits for it. The message model also
reaches a flush that completes with a store allocated after its request. The
pipeline model also reaches a store's CLOSE writing beside a returned fill,
both replay entries held, a request held in the header's request register with
the next one in the top's, a LOOKUP compared while a written fill still answers
its waiters, and (with a stalling port) a LOOKUP hit replayed for a full
response port.

14.2 Decisions
--------------

Writing the models fixed the rules below, which sections 4 and 5 now state and
the RTL follows:

- OPENs that reach the tracker in one cycle are allocated as if one after
  another in channel order, for GO and for the fill probe alike.
- A load's OPEN only marks a fill probe, which the pipeline serves later and may
  drop. No check of older stores is needed when it is served, because the set
  of entries older than a load only shrinks.
- The victim rule, and a dirty victim only when the write-back buffer is empty.
- The hazard rules of section 5.4, stalls alone with a two-entry replay buffer,
  and the port priority.
- An invalidate is one walk that writes back and then clears each way. A
  flush followed by a clearing pass, as first planned, would drop a line that a
  store dirtied between the passes.

Rebuilding the pipeline model on the RTL fixed how it stands for the parts that
the RTL leaves to its surroundings:

- The arbiter may grant any waiting head. Heads reach the top at any time
  between cycles, so the fixed delays of the link and head stages of section
  3.3 and the round robin order are covered by that free choice.
- A marked probe is offered in every cycle until it is served, which leaves
  the alternate cycles of section 5.4 in play in every run with probes.
- The hold register of the top and the GO and FREE traffic are the only causes
  of a full response port, and an R beat for the held LINE's channel may come
  in any cycle.
- A load's CLOSE frees its entry in its compare cycle and a store's CLOSE in its
  write cycle, one cycle after the compare stage decides, as the RTL does. The
  first model freed a store's entry in the decide cycle.

14.3 Counterexamples
--------------------

Each faulty variant below fails in the model, and the testbench run named
beside it covers the same case on the RTL.

==============================================  =====================================  ==================
Variant                                         Failure                                Testbench run
==============================================  =====================================  ==================
no FREE, credit returned when CLOSE is sent     a channel reuses an index whose CLOSE  ``uplink``
                                                is still queued, and the slice
                                                overflows
fill at a load's OPEN behind an older store     the fill returns the line from before  ``flush``
                                                the store over the store's own line
flush that does not wait for older entries      DONE while an accepted store has not   ``flush``
                                                closed
a read in a store CLOSE's decide cycle          a LOOKUP read in that cycle compares   ``hazards``
                                                in the write cycle, takes the store's
                                                way as its victim and writes back the
                                                line from before the store, so a
                                                later load of that tile gets a stale
                                                line
written fill buffer released while a LOOKUP     the LOOKUP joins the released buffer   ``hazards``
of its line compares                            and never gets LINE
LOOKUP hit dropped when the response port is    the load never gets LINE               ``hazards``
full
port opened from the replay count before this   a third request is read behind two     ``hazards``
cycle's replay                                  that replay, and the replay buffer
                                                overflows
==============================================  =====================================  ==================

The last three rows are the checks of the timing changes. The testbench's
``hazards`` run drives each sequence from the ports and, in a build of its own
(``make bench-probes``), covers the cycle that each needs. The replay in a
store CLOSE's decide cycle is reached there, and the ``evict`` run never
reached it. A LOOKUP that joins a written fill buffer in the cycle after its
last LINE leaves is not reached from the ports, so the fourth row rests on the
model alone (run record "chert_zsa bench 2").

The first pipeline model also failed when a fill was written beside a busy
compare stage, because a LOOKUP could join the buffer in the cycle it was
released. That variant no longer fails: the RTL keeps a written buffer until
every waiter has its LINE and while a LOOKUP of its line compares, and the
second pipeline variant above checks that rule instead. The write still waits
for an empty compare stage (rule 2 of section 5.4). The model does not show
whether that is still needed, because it does not hold the set-state registers.

A variant that reads a replay behind a LOOKUP in the compare stage finds no
error either, with two requests and a stalling port or with three requests and
a free port, the progress pass included. The starvation of a fill's LINE that
section 5.4 gives as the reason for that rule is therefore not shown. The
progress property asks only that every operation can finish, not that it must
under every order of inputs, so the models cannot show starvation.

14.4 What the models leave out
------------------------------

The message model takes acceptance and allocation as one step, delivers GO,
LINE and FREE in the cycle they are sent, and sends a load's LOOKUP with its
GO. A command's block writes, B responses and CLOSE, or its block reads and
CLOSE, are one step each. Slots are claimed as early as command order allows,
the fill at a load's OPEN is decided at allocation, and requests reach the
header in any order, which includes the in-order port. Ages are kept only
between conflicting entries, and entry indexes and tiles are symmetric. These
reductions drop only interleavings that commute with the others, or allow more
orders than the RTL has. The delayed fill probe, the in-order request port and
the replay buffer are checked in the pipeline model instead.

Neither model holds block data, which ownership covers because blocks are
written and read only past GO. Also left out are more than one set, error
responses, descriptors and clear values, resets, the wait for the load link to
drain, and cycle counts between partitions. The pipeline model leaves out the
flush walker, which reads like a LOOKUP and never writes the SRAMs, and holds
two fill buffers rather than four.

The pipeline model stands for each channel by one operation with one request at
a time, so the split of the top's queues into reads and writes and the pop of a
head one cycle after its grant are not exercised. It also leaves out the
registered set-state update and its bypass, which give the compare stage the
state of every earlier decision exactly as the model's flops do, the
registered GO and FREE stage, whose messages are free traffic in the model, and
the registered choices of the fill buffers. A LINE from a written buffer can
leave one cycle after the write in the model and two in the RTL, and a join
marks its waiter at once rather than a cycle later. These move a fill's LINE
and the release of its buffer a cycle earlier than the RTL, so a state that
needs the RTL's exact cycle there can be missed. R returns in any order rather
than in AR order, which allows more orders than the RTL has. The probe is
marked at GO rather than at OPEN.

The runs of ``make model`` leave out a collision of three requests with probes
or with a stalling response port. The search at that size outside ``make
model`` (section 14.1) covers them for every property but progress.

15. Verification
================

The self-checking top-level testbench drives the four links, a register-port
master on ``reg_clk`` and an L2 model whose port state resets with ``rst_n``
while its memory persists. It checks every load against a reference model
written from this specification (``model/zsa_ref.py``), which also generates the
block vectors in ``tests/cases/block_forms.hex``. Each vector record holds 17
words of 256 bits, listed below, and the file holds 32 records (two tiles of
16 blocks, each tile with its own clear value).

=======  =============================================================
Word     Contents
=======  =============================================================
0        bits 15:0 the expected block header, bits 63:32 the clear value
1 to 8   the block's pixel rows 0 to 7 as sent on the store link
9 to 16  the expected stored beats 0 to 7, zero past the block's length
=======  =============================================================

The testbench runs are listed below. Each has a watchdog.

==================  =========================================================================
Run                 Checks
==================  =========================================================================
``workload``        four channels store one raw bin and load the next, cold cache, prints
                    ``FIGURE bin_cycles N`` and the idle R cycles
``header_hit``      store then load one tile per channel, read HIT_MAX of all four, prints
                    ``FIGURE header_hit_cycles N`` (the largest)
``forms``           the block vectors, stored beats and headers against the model, loads back
``order``           AWREADY low 300 cycles while core 1 loads a tile that core 0 stored 100
                    cycles earlier, cross-core order on one tile
``slots``           the two-channel slot case of section 4.3, header fills delayed 300 cycles,
                    no-progress watchdog
``evict``           two channels cycle three tiles of one set while a flush runs, invalidate
``uplink``          back-to-back stores with the write prefetch running ahead, a full slice with
                    CLOSE delayed behind W beats
``core_reset``      ``rst_n`` alone in mid-traffic, an access in the first cycle after it ends
``reg_reset``       ``reg_rst_n`` alone in mid-traffic of the register port, an access in the
                    first ``reg_clk`` cycle after it ends
``reg_core_reset``  ``rst_n`` pulses of 3 to 200 cycles while a write, a read or a flush is
                    pending, read back after each ``reg_ack``
``reg_port_reset``  ``reg_rst_n`` pulses of one to three ``reg_clk`` periods in an access, the
                    next access raised at release, read back after its ``reg_ack``
``errors``          SLVERR on a read and on a write, status and error address read back
``descriptor``      descriptors rewritten at random cycles while all cores issue commands
``flush``           flush after the last store beat of stores still writing, and a load's fill
                    raced against an older store's CLOSE
``hazards``         lookup-pipeline joins, hit replays, decisions a cycle ahead and releases
                    swept over their critical cycles (section 14.3)
``downlink``        channel 2's R beats hold the shared east bank 128 cycles while hits for
                    channels 3 and 0 wait behind its LINE
``write_queue``     a store of 6 to 9 blocks with AWREADY low, then a load on the same
                    channel, with no request lost or doubled
==================  =========================================================================

``python3 -m pytest -q tests/test_zsa_ref.py`` tests the reference model itself,
and ``python3 model/zsa_ref.py cases`` regenerates the vectors.
