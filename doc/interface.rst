.. ----------------------------------------------------------------------------
.. interface.rst : Chert-ZSA ports, registers and ordering outcomes
.. ----------------------------------------------------------------------------

=====================
Chert-ZSA Interface
=====================

1. Conventions
==============

Every port except ``reg_clk``, ``reg_rst_n`` and the ``reg_`` handshake belongs
to the core clock ``clk``. A valid/ready stream transfers one item at each
rising edge of ``clk`` at which both valid and ready are high. A sender holds
valid and its payload stable until the transfer, and never waits for ready
before raising valid. Streams without a ready are always accepted. Widths are
given at ``TRACKER_ENTRIES = 16``, where each channel has ``SLICE_ENTRIES = 4``
entries and an entry index (``ENTRY_BITS``) is 2 bits. Directions are seen from the level whose ports are listed.

Data formats, addresses and the command order are defined in the Chert-ZSA
specification, sections 2 and 4. The order of two commands is their age, the
cycle in which each was accepted at its core port, with commands accepted in
one cycle ordered by core number.

2. Top-Level Ports
==================

2.1 Clocks, resets and scan
---------------------------

``chert_zsa`` has the following clock, reset and scan ports.

=============  ====  =====  ==============================================================
Port           Dir   Width  Meaning
=============  ====  =====  ==============================================================
``clk``        in    1      core clock, 888 ps
``rst_n``      in    1      core domain reset, active low, asynchronous at the pin
``reg_clk``    in    1      register port clock, 5.0 ns, asynchronous to ``clk``, may stop
                            while ``reg_req`` and ``reg_ack`` are low
``reg_rst_n``  in    1      register port reset, active low, asynchronous at the pin
``scan_en``    in    1      scan shift enable, 0 in functional operation
``scan_in``    in    24     scan chain inputs, bits ``4K+3:4K`` to channel K, 19:16 to the
                            header, 23:20 to the top (23 for ``reg_clk`` registers)
``scan_out``   out   24     scan chain outputs, same assignment, tied to 0 before insertion
=============  ====  =====  ==============================================================

2.2 Core links
--------------

Each core K (0 to 3) has a command link, a store data link and a load data
link, with the ports listed below.

=======================  ====  =====  =====================================================
Port                     Dir   Width  Meaning
=======================  ====  =====  =====================================================
``coreK_cmd_valid``      in    1      command valid
``coreK_cmd_ready``      out   1      command accepted when high with valid
``coreK_cmd_op``         in    1      0 load, 1 store
``coreK_cmd_surface``    in    2      surface descriptor
``coreK_cmd_tile_x``     in    8      tile column
``coreK_cmd_tile_y``     in    8      tile row
``coreK_st_valid``       in    1      store beat valid
``coreK_st_ready``       out   1      store beat accepted when high with valid
``coreK_st_data``        in    256    one block row, pixel column c in bits ``32c+31:32c``
``coreK_st_last``        in    1      set on beat 127 of a tile
``coreK_ld_valid``       out   1      load beat valid
``coreK_ld_ready``       in    1      load beat taken when high with valid
``coreK_ld_data``        out   256    one block row, same layout as the store link
``coreK_ld_last``        out   1      set on beat 127 of a tile
=======================  ====  =====  =====================================================

Every store command owns the next 128 beats of its core's store link, and every
load command the next 128 beats of its load link, in command order. A store
link beat is taken only once its command holds a staging slot, so
``coreK_st_ready`` stays low for beats that no accepted store owns. The channel
counts 128 beats a tile. A ``last`` flag on any other beat, or missing on beat
127, sets the channel's link framing error, and the beats are used as counted.

2.3 AXI port
------------

The L2 port is an AXI4 master with the following ports. Every field not
listed keeps its AXI default at the L2.

=================  ====  =====  ==================================================
Port               Dir   Width  Meaning
=================  ====  =====  ==================================================
``axi_arvalid``    out   1      read address valid
``axi_arready``    in    1      read address ready
``axi_arid``       out   4      0 to 3 for channels 0 to 3, 4 for the header
``axi_araddr``     out   40     burst start address, 32-byte aligned
``axi_arlen``      out   8      beats minus one, 0 to 7
``axi_arsize``     out   3      always ``3'b101`` (32 bytes)
``axi_arburst``    out   2      always ``2'b01`` (INCR)
``axi_rvalid``     in    1      read data valid
``axi_rready``     out   1      high whenever the core domain is out of reset
``axi_rid``        in    4      read ID
``axi_rdata``      in    256    read data
``axi_rresp``      in    2      OKAY, or SLVERR and DECERR taken as errors
``axi_rlast``      in    1      last beat of a burst
``axi_awvalid``    out   1      write address valid
``axi_awready``    in    1      write address ready
``axi_awid``       out   4      as ``axi_arid``
``axi_awaddr``     out   40     burst start address, 32-byte aligned
``axi_awlen``      out   8      beats minus one, 0 to 7
``axi_awsize``     out   3      always ``3'b101``
``axi_awburst``    out   2      always ``2'b01``
``axi_wvalid``     out   1      write data valid
``axi_wready``     in    1      write data ready
``axi_wdata``      out   256    write data
``axi_wstrb``      out   32     always all ones
``axi_wlast``      out   1      last beat of a burst
``axi_bvalid``     in    1      write response valid
``axi_bready``     out   1      may fall after each response, as described below
``axi_bid``        in    4      write response ID
``axi_bresp``      in    2      OKAY, or SLVERR and DECERR taken as errors
=================  ====  =====  ==================================================

Any response other than OKAY counts as an error. The L2 must return only IDs
that have a transaction outstanding.

A B response is captured in a register before it is routed, so BREADY falls for
one or two cycles after each response that it accepts. It also stays low while
accepted responses wait behind GO and FREE on their channel's message lane.

2.4 Register port
-----------------

The register port runs on ``reg_clk`` with the following ports. Its
handshake is given in section 6.

===============  ====  =====  =====================================================
Port             Dir   Width  Meaning
===============  ====  =====  =====================================================
``reg_req``      in    1      request, raised by the master
``reg_ack``      out   1      acknowledge, raised when the access is done
``reg_we``       in    1      1 write, 0 read
``reg_addr``     in    12     byte address, word aligned
``reg_wdata``    in    32     write data
``reg_rdata``    out   32     read data, valid while ``reg_ack`` is high after a read
===============  ====  =====  =====================================================

3. Channel Partition Ports
==========================

3.1 Links to the core
---------------------

``zsa_channel`` has the north-edge ports listed below. They connect straight to
the matching ``coreK_`` ports of the top, with the same meaning as in section 2.2.

=========================  ====  =====  ================================================
Port                       Dir   Width  Meaning
=========================  ====  =====  ================================================
``link_cmd_valid``         in    1      command valid
``link_cmd_ready``         out   1      command ready, high while a free entry exists
``link_cmd_op``            in    1      0 load, 1 store
``link_cmd_surface``       in    2      surface descriptor
``link_cmd_tile_x``        in    8      tile column
``link_cmd_tile_y``        in    8      tile row
``link_st_valid``          in    1      store beat valid
``link_st_ready``          out   1      store beat ready
``link_st_data``           in    256    store beat
``link_st_last``           in    1      beat 127 of a tile
``link_ld_valid``          out   1      load beat valid
``link_ld_ready``          in    1      load beat ready
``link_ld_data``           out   256    load beat
``link_ld_last``           out   1      beat 127 of a tile
=========================  ====  =====  ================================================

3.2 OPEN lane, uplink and downlink
----------------------------------

The south-edge message ports of ``zsa_channel`` are listed below. The OPEN lane
and both downlink streams have no ready.

=========================  ====  =====  ============================================================
Port                       Dir   Width  Meaning
=========================  ====  =====  ============================================================
``open_valid``             out   1      OPEN, exactly 3 cycles after the command's acceptance
``open_store``             out   1      1 store, 0 load
``open_entry``             out   2      entry index chosen at acceptance
``open_line``              out   35     header line address bits 39:5
``up_req_valid``           out   1      request valid
``up_req_ready``           in    1      request ready
``up_req_kind``            out   2      0 READ, 1 WRITE, 2 LOOKUP, 3 CLOSE
``up_req_addr``            out   40     block address (READ, WRITE), header line address (LOOKUP, CLOSE)
``up_req_len``             out   3      beats minus one (READ, WRITE), 0 otherwise
``up_req_entry``           out   2      entry index (LOOKUP, CLOSE)
``up_req_store``           out   1      CLOSE of a store, whose line follows on ``up_data``
``up_data_valid``          out   1      data valid
``up_data_ready``          in    1      data ready
``up_data_data``           out   256    W beat, or a store's new header line
``up_data_last``           out   1      last beat of a WRITE, set on a header line
``dn_data_valid``          in    1      data beat valid
``dn_data_line``           in    1      0 R beat, 1 LINE
``dn_data_entry``          in    2      entry index (LINE)
``dn_data_data``           in    256    R beat or header line
``dn_data_resp``           in    2      AXI response (R beat)
``dn_data_last``           in    1      last beat of a burst (R beat)
``dn_msg_valid``           in    1      message valid
``dn_msg_kind``            in    2      0 B, 1 GO, 2 FREE
``dn_msg_entry``           in    2      entry index (GO, FREE)
``dn_msg_resp``            in    2      AXI response (B)
=========================  ====  =====  ============================================================

3.3 Register bus, clock and scan
--------------------------------

The table below gives the remaining channel ports. The header has the same
``cfg_`` bus and the same clock, reset and scan ports.

=================  ====  =====  ==============================================================
Port               Dir   Width  Meaning
=================  ====  =====  ==============================================================
``cfg_valid``      in    1      register access, one cycle
``cfg_write``      in    1      1 write, 0 read
``cfg_addr``       in    8      word address
``cfg_wdata``      in    32     write data
``cfg_rdata``      out   32     read data, valid from the second cycle after ``cfg_valid``,
                                held until the next read
``clk``            in    1      core clock
``rst_n``          in    1      synchronized core reset from the top, used synchronously
``scan_en``        in    1      scan shift enable
``scan_in``        in    4      scan chain inputs
``scan_out``       out   4      scan chain outputs
=================  ====  =====  ==============================================================

4. Header Partition Ports
=========================

4.1 OPEN lanes, requests and responses
--------------------------------------

The north-edge ports of ``zsa_header`` are listed below. Each of the four OPEN
lanes K carries the registered OPEN of channel K.

=====================  ====  =====  ================================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ================================================================
``openK_valid``        in    1      OPEN of channel K
``openK_store``        in    1      1 store, 0 load
``openK_entry``        in    2      entry index
``openK_line``         in    35     header line address bits 39:5
``req_valid``          in    1      LOOKUP or CLOSE valid
``req_ready``          out   1      request ready
``req_channel``        in    2      channel of the entry
``req_close``          in    1      0 LOOKUP, 1 CLOSE
``req_store``          in    1      CLOSE of a store
``req_entry``          in    2      entry index
``req_line``           in    35     header line address bits 39:5
``req_data``           in    256    new header line of a store's CLOSE
``rsp_valid``          out   1      response valid
``rsp_ready``          in    1      response ready
``rsp_channel``        out   2      destination channel
``rsp_kind``           out   2      1 GO, 2 FREE, 3 LINE
``rsp_entry``          out   2      entry index
``rsp_data``           out   256    header line (LINE)
=====================  ====  =====  ================================================================

4.2 L2 port
-----------

The west-edge L2 port of ``zsa_header`` is listed below. The header issues
single-beat bursts only, and the top adds AXI ID 4. ``mem_r`` and ``mem_b`` have
no ready, because the header reserves a way before each fill and always takes
a B.

=====================  ====  =====  ================================================
Port                   Dir   Width  Meaning
=====================  ====  =====  ================================================
``mem_ar_valid``       out   1      fill request
``mem_ar_ready``       in    1      fill request ready
``mem_ar_addr``        out   40     header line address
``mem_r_valid``        in    1      fill data valid
``mem_r_data``         in    256    header line
``mem_r_resp``         in    2      AXI response
``mem_aw_valid``       out   1      write-back request
``mem_aw_ready``       in    1      write-back request ready
``mem_aw_addr``        out   40     header line address
``mem_w_valid``        out   1      write-back data valid, in AW order
``mem_w_ready``        in    1      write-back data ready
``mem_w_data``         out   256    header line
``mem_b_valid``        in    1      write-back response valid
``mem_b_resp``         in    2      AXI response
=====================  ====  =====  ================================================

The header's ``cfg_`` bus and clock, reset and scan ports are those of section
3.3.

5. Registers
============

5.1 Top map
-----------

The register port decodes its 12-bit byte address as listed below. Other
addresses, and every address whose bits 1:0 are not zero, read 0 and ignore
writes.

=========================  =============================================================
Address                    Target
=========================  =============================================================
``0x000`` to ``0x07C``     surface descriptors, channel word ``reg_addr[6:2]``, written to all
                           four channels in one cycle and read from channel 0
``0x100 + 0x100*K + 4*w``  channel K word ``w``, with status at words 0x20 to 0x24 and channel
                           K's staged descriptor below them
``0x800 + 4*w``            header word ``w``
``0xC00``                  ID, ``0x5A5A0000 + TRACKER_ENTRIES`` (``0x5A5A0010``)
=========================  =============================================================

A write to a descriptor word through a channel window (``w`` below 0x20) is
ignored, so that the four channels always hold the same descriptors. Words that
a window's table does not list read 0 and ignore writes.

5.2 Channel map
---------------

Each channel has the following words. Surface ``s`` (0 to 3) occupies words
``8s`` to ``8s+7``, and words ``8s+6`` and ``8s+7`` read 0.

==========  ===================  ======  ======================================================
Word        Name                 Access  Contents
==========  ===================  ======  ======================================================
``8s+0``    ``SURFs_DEPTH_LO``   RW      depth base bits 31:12 in bits 31:12, bits 11:0 read 0
``8s+1``    ``SURFs_DEPTH_HI``   RW      depth base bits 39:32 in bits 7:0
``8s+2``    ``SURFs_HEADER_LO``  RW      header base bits 31:5 in bits 31:5, bits 4:0 read 0
``8s+3``    ``SURFs_HEADER_HI``  RW      header base bits 39:32 in bits 7:0
``8s+4``    ``SURFs_PITCH``      RW      pitch in tiles, bits 8:0
``8s+5``    ``SURFs_CLEAR``      RW      clear value, whose write makes the staged descriptor
                                         active in that cycle
``0x20``    ``STATUS``           R/W1C   bit 0 read error, bit 1 write error, bit 2 link
                                         framing error, all sticky
``0x21``    ``ERR_ADDR_LO``      R       address bits 31:0 of the first read or write error
``0x22``    ``ERR_ADDR_HI``      R       address bits 39:32 in bits 7:0
``0x23``    ``HIT_MAX``          R       largest header round trip in cycles since reset,
                                         bits 15:0, saturating
``0x24``    ``CREDITS``          R       bits 7:0 free entry indexes, bits 15:8 commands
                                         accepted whose CLOSE has not been sent
==========  ===================  ======  ======================================================

Descriptor words read back the staged value. Every word resets to zero, so each
surface is active with zero bases, zero pitch and a zero clear value until
software commits it. The error address is the start address of the failing
burst, and it is captured when an error arrives while bits 1:0 of ``STATUS`` are
clear. A read error wins over a write error that reaches the AXI port in the
same cycle, and over one whose B is still held in the block (section 7.11). A
link framing error leaves the address unchanged. ``ERR_ADDR`` keeps its value
until another error is captured.

5.3 Header map
--------------

The header has four words.

==========  ===================  ======  ======================================================
Word        Name                 Access  Contents
==========  ===================  ======  ======================================================
``0x00``    ``CONTROL``          W       bit 0 flush, bit 1 invalidate (a flush, then every
                                         line invalidated), reads 0
``0x01``    ``STATUS``           R/W1C   bit 0 done, bit 1 busy, bit 2 error (sticky, W1C)
``0x02``    ``ERR_ADDR_LO``      R       address bits 31:0 of the first fill or write-back error
``0x03``    ``ERR_ADDR_HI``      R       address bits 39:32 in bits 7:0
==========  ===================  ======  ======================================================

Busy is set by the CONTROL write that starts a flush or invalidate and cleared
when done is set. Done is cleared when a flush or invalidate starts. A CONTROL
write with both bits set starts an invalidate, and one with bits 1:0 zero does
nothing. A CONTROL write while busy is set is ignored, so software waits for
busy to clear before it starts another. Writes to bits 1:0 of ``STATUS`` are
ignored. The error address is captured when an error arrives while bit 2 is
clear, and a fill error wins over a write-back error in the same cycle.
``ERR_ADDR`` keeps its value until another error is captured.

6. Register Port Handshake
==========================

The register port uses a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The port performs the access in the core domain and raises ``reg_ack``, with
   ``reg_rdata`` valid for a read.
3. The master drops ``reg_req``.
4. The port drops ``reg_ack``, and the next request may follow.

A write has taken effect in the core domain when ``reg_ack`` rises. ``reg_ack``
is low while ``reg_rst_n`` is low and while the core domain is in reset. Inside
the block each access becomes one ``cfg_valid`` cycle on the target
partition's bus.

7. Outcomes Where Requests Meet
===============================

7.1 One tile at two cores
-------------------------

Commands name the same tile when their header line addresses are equal, which
also covers two coordinates that give one tile index. Such commands conflict
unless both are loads, and each waits for GO until every older conflicting
entry has been freed. The outcomes for an older command followed by a younger
one are listed below. They hold alike whether the two were accepted in
different cycles or in one cycle, where the lower core number is older, and
whether they came from one core or two.

===========  ===========  =====================================================================
Older        Younger      Outcome
===========  ===========  =====================================================================
load         load         The two may overlap. Each returns the data of the newest store older
                          than itself.
load         store        The store may fill its staging slot, but writes no block before the
                          load has received every R beat and been freed. The load returns the
                          data from before the store.
store        load         The load gets GO after the store's entry is freed, which follows its
                          last B response and the write of its header line into the cache. The
                          load returns the store's data.
store        store        The younger store writes after the older one is freed. Memory and the
                          header end with the younger store's tile.
===========  ===========  =====================================================================

A load therefore returns the tile of the newest store to the same line that is
older than the load, or the clear value of its own surface for every block if
no such store exists and the line in memory is zero. A block slot whose header
now says cleared, or a compressed block shorter than the slot's previous
contents, leaves older data in the rest of the slot. That data is never read.

7.2 One header set
------------------

Tiles whose lines share bits 7:0 share a set of two ways. The outcomes are
listed below. In every case the data a load returns follows section 7.1 alone,
and only the timing differs.

- A miss chooses its victim by the rule of the Chert-ZSA specification, section
  5.3. Which line is evicted changes only the timing, and the testbench must not
  depend on it.
- A way chosen for a fill is invalidated at once and reserved until the fill is
  written. A LOOKUP or CLOSE that finds no victim, because both ways are reserved
  or the write-back buffer is busy with a dirty victim, is replayed until one is
  free.
- A LOOKUP whose line is held by a fill buffer joins that fill, and a probe of
  such a line is dropped, so a line has at most one fill outstanding and loads
  of one line share its AR. A LOOKUP that misses while all four fill buffers
  are busy is replayed until one is free, and a probe that misses then is
  dropped.
- A dirty victim goes to the write-back buffer and is written to memory as a
  one-beat burst. A fill of the same line address is issued only after that
  write-back's B response, so it reads the written-back line.
- With three tiles cycling through one set, lines are evicted and filled again
  as needed, and no store's line is lost.
- Requests of one set that meet in the lookup pipeline are separated by stalls
  (specification, section 5.4). A LOOKUP that follows the CLOSE of an older store
  to its line, even in the next cycle, returns the store's line.

7.3 One AXI ID
--------------

Each ID keeps its own order. R beats of channel K (ID K) return in the order of
its AR bursts and its B responses in the order of its AW bursts. The header
(ID 4) does the same for fills and write-backs. Between different IDs the order
of responses is free, and R beats of different IDs may interleave at any beat.
W beats follow the order of the AW grants and are never interleaved. AR and AW
are each granted round robin over the five sources (channels 0 to 3 and the
header), so the order between bursts of different IDs is free on both.

The block never has a write outstanding on an address while another
transaction on that address is outstanding, so the L2 needs no ordering across
IDs. The tracker orders the block slots of one tile, and a header fill waits
for the write-back of its line. Reads of one block by two overlapping loads may
be outstanding together. The tracker compares header line addresses alone, so
the block keeps this rule only while the depth areas of different surfaces do
not overlap. Commands to two surfaces whose depth areas overlap and whose
header areas differ are not ordered, and software must not have both open at
once.

7.4 Descriptor rewritten mid-traffic
------------------------------------

Writes to the first five words of a surface change only its staged descriptor.
The write of ``SURFs_CLEAR`` makes the whole staged descriptor active in all four
channels in one cycle, and words left unwritten keep their staged values. A
command computes its addresses and captures its clear value in the cycle of its
acceptance, so every command uses exactly one descriptor, whole. The outcomes
for a command of the rewritten surface are listed below.

=================================================  =======================================
Command accepted                                   Descriptor used
=================================================  =======================================
before ``reg_req`` rises for the CLEAR write       old
after ``reg_ack`` rises for the CLEAR write        new
between the two                                    old or new, never a mix
=================================================  =======================================

Commands accepted before the commit keep the old descriptor through their
completion, including the clear value that their loads expand. Commands to
other surfaces are not affected. Reads of descriptor words return the staged
value at any time.

7.5 Flush and invalidate against open commands
----------------------------------------------

A flush covers every entry allocated at or before the cycle in which the
request reaches the header. Its outcomes are listed below.

- Done is set only after each covered entry has been freed, every dirty line
  has been written back and every B response has returned. A store accepted
  before ``reg_req`` rose for the CONTROL write is therefore in memory, header
  included, when done is read as 1.
- Allocation goes on while a flush runs. Entries allocated later are not waited
  for. Whether a line dirtied by such a store is written back by this flush is
  free.
- An invalidate makes the same wait and then writes back and invalidates every
  line that is valid when its walk reaches it, so the next access to such a line
  reads it from memory. Software must issue one, and wait for done, before it
  loads tiles whose header lines another cluster or the driver wrote in memory,
  since a flush leaves clean lines valid. A line that a store writes after the walk has
  passed it stays valid and dirty, and a fill in flight completes and stays
  valid.
- The walk shares the lookup pipeline and the write-back buffer with the
  traffic. It reads a way only in a cycle that the request port leaves free, at
  most every other cycle, and never while a replay or a probe waits. A dirty way
  that finds the write-back buffer busy with a victim is read again. The time to
  done therefore grows with the traffic.

7.6 Credit exhaustion
---------------------

A channel has ``SLICE_ENTRIES`` entry indexes (4). With all of them held by
commands that have not received FREE, ``coreK_cmd_ready`` is low, and a command
offered meanwhile waits on the link with its valid held. It is accepted in the
cycle its index frees up, and its age is that cycle. An index is reused only after its FREE arrives, so a
new OPEN never reaches the tracker before the CLOSE that freed its entry. A
channel works on two commands at a time. The others hold their entries and may
receive GO early, which the channel keeps until the command has a slot. A
store's CLOSE that waits behind earlier W beats on ``up_data`` delays FREE, and
with it the next acceptance, but never blocks them.

7.7 Registers and events
------------------------

Register accesses meet status events with the outcomes below.

======================================================  ===========================================
Case                                                    Outcome
======================================================  ===========================================
W1C of a status bit in the cycle a new error sets it    the bit stays set
read and write error, status clear                      ``ERR_ADDR`` holds the read error's address
                                                        where the write error reaches the AXI port
                                                        in the same cycle or its B is still held
                                                        in the block (section 7.11)
read of ``HIT_MAX`` or ``CREDITS`` while it changes     the old or the new value
read of ``STATUS`` in the cycle an event changes it     the old or the new value
``ERR_ADDR_LO`` then ``ERR_ADDR_HI``, error bits clear  the halves may come from two errors
read of a descriptor word during a commit               the staged value
CONTROL write while the header is busy                  ignored
======================================================  ===========================================

A W1C that leaves bits 1:0 of a channel's ``STATUS`` clear, or bit 2 of the
header's, in the cycle in which a new read, write, fill or write-back error
arrives, leaves the new error's bit set and lets ``ERR_ADDR`` take that error's
address, as if the bits had been clear. Software reads both halves of the error
address while the error bit is set, and clears the bit afterwards.

7.8 Resets
----------

Each reset alone has the outcomes below. While either is asserted, no port
behind it accepts a transfer. ``rst_n`` must be held low for at least three
``clk`` cycles, and ``reg_rst_n`` for at least one ``reg_clk`` cycle.

``rst_n`` asserted in mid-traffic:

- Every ready and valid output of the core domain falls, and ``reg_ack`` stays
  low. The AXI handshake outputs fall at the first ``clk`` edge after ``rst_n``
  falls, the core-link outputs by the third, and ``reg_ack`` at the first
  ``reg_clk`` edge, since every one of them comes from a register. A beat or command whose valid was high is not taken. Accepted commands
  are discarded with every queue, entry and cache line. A store may leave part
  of its blocks in memory, and its header line is not written. Dirty header
  lines of completed stores are lost, and their tiles read undefined data until
  stored again.
- The AXI port is reset with the core domain, so the L2 drops every outstanding
  transaction. Memory keeps its contents.
- A register request pending at that moment waits, and completes after the core
  domain leaves reset. A write is then applied on top of the reset values. A request whose acknowledge was lost to the reset may be performed a second
  time, which is harmless for reads and for writes of the same value, but a
  write of 1 to a W1C bit or to CONTROL can act twice.
- The core domain leaves reset within 8 cycles of ``clk`` after ``rst_n`` rises
  at the pin. ``coreK_cmd_ready`` then rises with every entry free, and a
  command already offered is taken in that first cycle. A pending register
  request is served at once. Descriptors are zero until written again.

``reg_rst_n`` asserted in mid-traffic:

- ``reg_ack`` falls and the ``reg_clk`` side of the handshake returns to idle.
  The core domain, its traffic, descriptors and status are not affected.
- A write whose ``reg_ack`` had risen has taken effect. A write that was pending
  may or may not take effect. A read in progress returns nothing.
- ``reg_req`` is ignored while ``reg_rst_n`` is low. After release, a request
  raised in the first ``reg_clk`` cycle is served. Its ``reg_ack`` may come later
  than usual while the core side finishes the interrupted access.

7.9 Errors on the data path
---------------------------

An error response completes its operation normally. A load whose R beat carries
an error expands whatever data the beat held, and its rows for that block are
undefined. A store whose B carries an error still writes its header line. A
header fill that fails installs the data it got, and a failed write-back leaves
the line clean. The first error of each channel and of the header is recorded
as described in section 5.

7.10 Uplink and header requests
-------------------------------

A channel offers its requests on ``up_req`` in a fixed priority: CLOSE, then
LOOKUP, then READ, then WRITE, and the older command first within one kind.
The top splits each channel's requests into reads (READ, LOOKUP and a load's
CLOSE) and writes (WRITE and a store's CLOSE), and keeps each in order. A read
may therefore pass an earlier write of its channel. A store's CLOSE waits in the
write queue behind its channel's earlier WRITEs and goes to the header only
after their W beats have gone to the AXI port.

The LOOKUP and CLOSE requests of the four channels are granted round robin onto
``req``, one a cycle. A channel whose store CLOSE and read request are both
ready sends the store's CLOSE first. The order between channels on ``req`` is
free. None of these orders changes the data, because the tracker never lets a
block read and a block write of one tile be outstanding together (section 7.1).

7.11 Header responses and downlinks
-----------------------------------

The header sends one response a cycle on ``rsp``, in the priority listed below.

========  ===============================  =========================================
Priority  Response                         Order among responses of one kind
========  ===============================  =========================================
1         LINE of a LOOKUP hit             from the compare stage, one a cycle
2         LINE of a written fill buffer    lowest buffer first, then its waiters by
                                           channel and entry index
3         FREE                             by channel and entry index
4         GO                               by channel and entry index
========  ===============================  =========================================

Every FREE that is due goes before any GO. GOs that are due together are not
ordered by age, since their entries do not conflict.

The top's response router has one downlink bank for channel 0, one for
channel 1 and one that channels 2 and 3 share. An R beat is never delayed. A
LINE that meets an R beat for its bank waits in the router's hold register,
and ``rsp_ready`` stays low until the LINE has gone, so every response behind
it waits as well, GO and FREE included. For channels 2 and 3 that covers R
beats for the other channel too, so ``dn_data_valid`` is never high on both in
one cycle. The wait is bounded by the R beats outstanding for the bank's
channels.

On ``dn_msg`` a GO or FREE goes ahead of a B for the same channel. B responses
pass one at a time in the order in which the L2 returns them, whatever their
ID, so a B held back for its channel's GO or FREE also holds the responses
behind it, and BREADY stays low meanwhile (section 2.3).

7.12 Staging buffer
-------------------

Each channel's staging buffer takes one access a cycle. The write of an R beat
from ``dn_data`` goes first and is never refused, then the read of a store's
packed beats ahead of its WRITEs, then the load link read, and the store link
write last. An access that loses waits for the next free cycle, so
``coreK_st_ready`` can fall and ``coreK_ld_valid`` can pause while R beats
arrive or a store's WRITEs are read out.
