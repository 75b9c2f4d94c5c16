// -----------------------------------------------------------------------------
// zsa_lookup.sv : header cache lookup pipeline and line state
// -----------------------------------------------------------------------------

module zsa_lookup
  import zsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       read_open,
  input  logic                       read_take,
  input  logic                       read_take_close_store,
  input  logic [1:0]                 request_channel,
  input  logic                       request_close,
  input  logic                       request_store,
  input  logic [ENTRY_BITS-1:0]      request_entry,
  input  logic [LINE_BITS-1:0]       request_line,
  output logic                       port_open,
  output logic                       close_write,
  input  logic [DATA_BITS-1:0]       close_data,

  input  logic                       probe_valid,
  input  logic [1:0]                 probe_channel,
  input  logic [ENTRY_BITS-1:0]      probe_entry,
  input  logic [LINE_BITS-1:0]       probe_line,
  output logic                       probe_take,

  output logic                       lookup_issue,
  output logic [1:0]                 lookup_channel,
  output logic [ENTRY_BITS-1:0]      lookup_entry,
  output logic                       free_valid,
  output logic [1:0]                 free_channel,
  output logic [ENTRY_BITS-1:0]      free_entry,

  input  logic                       walk_valid,
  input  logic [7:0]                 walk_set,
  input  logic                       walk_way,
  input  logic                       walk_invalidate,
  output logic                       walk_take,
  output logic                       walk_done,
  output logic                       walk_retry,

  output logic                       query_valid,
  output logic                       query_lookup,
  output logic [LINE_BITS-1:0]       query_line,
  input  logic                       query_match,
  input  logic [1:0]                 query_index,
  input  logic [1:0]                 query_reserved,
  input  logic                       fill_free,
  input  logic [1:0]                 fill_free_index,
  output logic                       fill_start,
  output logic                       fill_way,
  output logic                       join_valid,
  output logic [1:0]                 join_index,
  output logic [1:0]                 join_channel,
  output logic [ENTRY_BITS-1:0]      join_entry,
  input  logic                       fill_write_valid,
  input  logic [7:0]                 fill_write_set,
  input  logic                       fill_write_way,
  input  logic [26:0]                fill_write_tag,
  input  logic [DATA_BITS-1:0]       fill_write_data,
  output logic                       fill_write_take,
  input  logic                       fill_wait_next,

  input  logic                       wb_busy,
  output logic                       wb_capture,
  output logic                       wb_capture_offer,
  output logic [LINE_BITS-1:0]       wb_capture_line,
  output logic [DATA_BITS-1:0]       wb_capture_data,

  output logic                       hit_valid,
  output logic [1:0]                 hit_channel,
  output logic [ENTRY_BITS-1:0]      hit_entry,
  output logic [DATA_BITS-1:0]       hit_data,
  output logic                       line_slot,
  input  logic                       send_ok,

  output logic                       array_read,
  output logic [1:0]                 array_write,
  output logic [7:0]                 array_set,
  input  logic [7:0]                 array_address,
  output logic [26:0]                array_write_tag,
  output logic [DATA_BITS-1:0]       array_write_data,
  input  logic [1:0][26:0]           array_read_tag,
  input  logic [1:0][DATA_BITS-1:0]  array_read_data
);

  localparam int SETS = 256;

  typedef enum logic [2:0] {
    KIND_LOOKUP      = 3'd0,
    KIND_PROBE       = 3'd1,
    KIND_CLOSE_LOAD  = 3'd2,
    KIND_CLOSE_STORE = 3'd3,
    KIND_WALK        = 3'd4
  } kind_e;

  // Line state of one set: replacement way, dirty and valid per way
  typedef struct packed {
    logic       replace;
    logic [1:0] dirty;
    logic [1:0] valid;
  } set_state_t;

  set_state_t                   set_state [SETS];
  logic [SETS-1:0]              set_clk;

  // Compare stage
  logic                         cmp_valid;
  logic                         cmp_lookup;
  logic                         cmp_offer;
  kind_e                        cmp_kind;
  logic [1:0]                   cmp_channel;
  logic [ENTRY_BITS-1:0]        cmp_entry;
  logic [LINE_BITS-1:0]         cmp_line;
  logic                         cmp_way;
  logic                         cmp_invalidate;

  // Write stage
  logic                         write_valid;
  logic                         write_way;
  logic [7:0]                   write_set;
  logic [26:0]                  write_tag;
  logic [1:0]                   write_channel;
  logic [ENTRY_BITS-1:0]        write_entry;

  // Replay buffer
  logic [1:0]                   replay_count;
  logic [1:0]                   replay_count_next;
  logic                         replay_head;
  logic                         replay_slot;
  logic                         replay_load;
  logic [1:0]                   replay_store;
  logic [1:0][1:0]              replay_channel;
  logic [1:0][ENTRY_BITS-1:0]   replay_entry;
  logic [1:0][LINE_BITS-1:0]    replay_line;
  logic [LINE_BITS-1:0]         replay_head_line;
  logic                         replay_take;
  logic                         replay_push;

  // Issue
  logic                         close_compare;
  logic                         alt_cycle;
  logic                         read_free;
  logic                         alt_read;
  logic [7:0]                   alt_set;
  logic                         alt_want;
  logic                         alt_turn;
  logic                         alt_turn_next;

  // Compare results
  logic [7:0]                   cmp_set;
  logic [26:0]                  cmp_tag;
  logic [1:0]                   way_valid;
  logic [1:0]                   way_dirty;
  logic                         way_replace;
  logic [1:0]                   tag_hit;
  logic                         hit;
  logic                         hit_way;
  logic                         victim_found;
  logic                         victim;
  logic                         victim_dirty;
  logic                         victim_ok;

  logic                         is_lookup;
  logic                         is_probe;
  logic                         is_close_load;
  logic                         is_close_store;
  logic                         is_walk;
  logic                         need_fill;
  logic                         line_wait;
  logic                         store_ok;
  logic                         store_way;
  logic                         evict;
  logic                         walk_dirty;
  logic                         walk_end;
  logic                         walk_capture;
  logic                         capture_way;

  // Line state update
  logic                         fill_update;
  logic                         fill_update_way;
  logic [7:0]                   state_set;
  logic [3:0][15:0]             select_low;
  logic [3:0][15:0]             select_high;
  logic [SETS-1:0]              set_select;
  set_state_t                   state_read;
  set_state_t                   state_now;
  set_state_t                   state_next;
  logic [1:0]                   next_valid;
  logic [1:0]                   next_dirty;
  logic                         next_replace;
  logic                         update_valid;
  logic [7:0]                   update_set;
  logic [15:0]                  update_low;
  logic [15:0]                  update_high;
  set_state_t                   update_state;

  // ===========================================================================
  // Issue
  // ===========================================================================

  // Cycles with read_open low belong to the internal sources. Stalls of the
  // hazard rule: no read while a store CLOSE decides, since the way it picks
  // is marked valid before its tag is written; no read while returned fill
  // data waits, so the compare stage empties for the fill write.
  assign close_compare   = cmp_valid & (cmp_kind == KIND_CLOSE_STORE);
  assign alt_cycle       = rst_n & !read_open;
  assign fill_write_take = alt_cycle & fill_write_valid & !write_valid & !cmp_valid;
  assign read_free       = alt_cycle & !write_valid & !close_compare & !fill_write_valid;

  // Replays go first, and nothing new is read while one waits. A replay is
  // never read behind a LOOKUP, because two LOOKUPs replayed in turn would
  // hold the response slot in every cycle and keep the fill buffers they
  // wait for from answering their own waiters. A LOOKUP replay also waits
  // for room on the response port.
  assign replay_take = read_free & (replay_count != 2'd0) & !line_slot & (replay_store[replay_head] | send_ok);
  assign probe_take  = read_free & (replay_count == 2'd0) & probe_valid;
  assign walk_take   = read_free & (replay_count == 2'd0) & !probe_valid & walk_valid;
  assign alt_read    = replay_take | probe_take | walk_take;

  // Probes and the flush walk get every other cycle while they wait
  assign alt_want      = (probe_valid & !probe_take) | (walk_valid & !walk_take);
  assign alt_turn_next = alt_want & !alt_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alt_turn <= 1'b0;
    end else begin
      alt_turn <= alt_turn_next;
    end
  end

  // Port for the next cycle, decided from this cycle's state. A request read
  // behind one that replays can replay too, which the second replay entry holds.
  assign port_open = rst_n
                   & !(replay_take & replay_store[replay_head])
                   & !close_compare
                   & !fill_wait_next
                   & (replay_count_next == 2'd0)
                   & !alt_turn_next;

  // ===========================================================================
  // SRAM port
  // ===========================================================================

  // The request register's enable and address join these at the macros
  assign array_read = alt_read;
  assign array_set  = alt_set;

  assign replay_head_line = replay_line[replay_head];

  always_comb begin
    if (write_valid) begin
      alt_set = write_set;
    end else if (fill_write_valid) begin
      alt_set = fill_write_set;
    end else if (replay_count != 2'd0) begin
      alt_set = replay_head_line[7:0];
    end else if (probe_valid) begin
      alt_set = probe_line[7:0];
    end else begin
      alt_set = walk_set;
    end
  end

  assign array_write[0] = alt_cycle & ((write_valid & !write_way) | (fill_write_take & !fill_write_way));
  assign array_write[1] = alt_cycle & ((write_valid & write_way)  | (fill_write_take & fill_write_way));

  assign array_write_tag  = write_valid ? write_tag  : fill_write_tag;
  assign array_write_data = write_valid ? close_data : fill_write_data;

  // ===========================================================================
  // Compare stage register
  // ===========================================================================

  // The kinds that drive clock gate enables are also kept as flags of
  // their own, so that those enables start at a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid  <= 1'b0;
      cmp_lookup <= 1'b0;
      cmp_offer  <= 1'b0;
    end else begin
      cmp_valid  <= read_take | alt_read;
      cmp_lookup <= (read_take & !request_close) | (replay_take & !replay_store[replay_head]);
      cmp_offer  <= (read_take & (!request_close | request_store)) | alt_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_open) begin
      if (!request_close) begin
        cmp_kind <= KIND_LOOKUP;
      end else if (request_store) begin
        cmp_kind <= KIND_CLOSE_STORE;
      end else begin
        cmp_kind <= KIND_CLOSE_LOAD;
      end
      cmp_channel <= request_channel;
      cmp_entry   <= request_entry;
      cmp_line    <= request_line;
    end else if (replay_take) begin
      if (replay_store[replay_head]) begin
        cmp_kind <= KIND_CLOSE_STORE;
      end else begin
        cmp_kind <= KIND_LOOKUP;
      end
      cmp_channel <= replay_channel[replay_head];
      cmp_entry   <= replay_entry[replay_head];
      cmp_line    <= replay_line[replay_head];
    end else if (probe_take) begin
      cmp_kind    <= KIND_PROBE;
      cmp_channel <= probe_channel;
      cmp_entry   <= probe_entry;
      cmp_line    <= probe_line;
    end else if (walk_take) begin
      cmp_kind       <= KIND_WALK;
      cmp_line[7:0]  <= walk_set;
      cmp_way        <= walk_way;
      cmp_invalidate <= walk_invalidate;
    end
  end

  // ===========================================================================
  // Tag compare and victim choice
  // ===========================================================================

  assign cmp_set     = cmp_line[7:0];
  assign cmp_tag     = cmp_line[LINE_BITS-1:8];
  assign way_valid   = state_now.valid;
  assign way_dirty   = state_now.dirty;
  assign way_replace = state_now.replace;

  assign tag_hit[0] = way_valid[0] & (array_read_tag[0] == cmp_tag);
  assign tag_hit[1] = way_valid[1] & (array_read_tag[1] == cmp_tag);
  assign hit        = tag_hit[0] | tag_hit[1];
  assign hit_way    = tag_hit[1];

  // An invalid way first, then the replacement way, then the other. A
  // reserved way is never chosen, so a victim exists unless both ways are
  // reserved, which the fill buffers tell without the line state.
  always_comb begin
    if (!way_valid[0] & !query_reserved[0]) begin
      victim = 1'b0;
    end else if (!way_valid[1] & !query_reserved[1]) begin
      victim = 1'b1;
    end else if (!query_reserved[way_replace]) begin
      victim = way_replace;
    end else begin
      victim = !way_replace;
    end
  end

  assign victim_found = !(query_reserved[0] & query_reserved[1]);
  assign victim_dirty = way_valid[victim] & way_dirty[victim];
  assign victim_ok    = victim_found & !(wb_busy & victim_dirty);

  // ===========================================================================
  // Compare stage outcome
  // ===========================================================================

  assign query_valid  = is_lookup | is_probe;
  assign query_lookup = is_lookup;
  assign query_line   = cmp_line;

  assign is_lookup      = cmp_lookup;
  assign is_probe       = cmp_valid & (cmp_kind == KIND_PROBE);
  assign is_close_load  = cmp_valid & (cmp_kind == KIND_CLOSE_LOAD);
  assign is_close_store = cmp_valid & (cmp_kind == KIND_CLOSE_STORE);
  assign is_walk        = cmp_valid & (cmp_kind == KIND_WALK);

  // A LOOKUP in the compare stage cancels its entry's OPEN fill request
  assign lookup_issue   = is_lookup;
  assign lookup_channel = cmp_channel;
  assign lookup_entry   = cmp_entry;

  // LOOKUP and probe
  assign need_fill  = (is_lookup | is_probe) & !hit & !query_match;
  assign fill_start = need_fill & victim_ok & fill_free;
  assign fill_way   = victim;

  assign join_valid   = is_lookup & !hit & (query_match | fill_start);
  assign join_index   = query_match ? query_index : fill_free_index;
  assign join_channel = cmp_channel;
  assign join_entry   = cmp_entry;

  // A hit that finds the response port full is replayed. It changes no
  // state, so reading it again later is the same as a later request.
  assign hit_valid   = is_lookup & hit & send_ok;
  assign line_wait   = is_lookup & hit & !send_ok;
  assign hit_channel = cmp_channel;
  assign hit_entry   = cmp_entry;
  assign hit_data    = hit_way ? array_read_data[1] : array_read_data[0];
  assign line_slot   = is_lookup;

  // Store CLOSE
  assign store_ok  = is_close_store & (hit | victim_ok);
  assign store_way = hit ? hit_way : victim;
  assign evict     = fill_start | (is_close_store & !hit & victim_ok);

  // Flush walk. A dirty way that finds the write-back buffer busy is read
  // again; the walker sees the outcome in the next cycle.
  assign walk_dirty   = is_walk & (cmp_way ? (way_valid[1] & way_dirty[1]) : (way_valid[0] & way_dirty[0]));
  assign walk_capture = walk_dirty & !wb_busy;
  assign walk_end     = is_walk & !(walk_dirty & wb_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done  <= 1'b0;
      walk_retry <= 1'b0;
    end else begin
      walk_done  <= walk_end;
      walk_retry <= walk_dirty & wb_busy;
    end
  end

  // Write-back of a dirty victim or of a flushed line. A dirty victim is
  // valid, so both ways are valid and the victim is the replacement way
  // unless that is reserved: the data select needs the replacement bit alone.
  assign capture_way      = is_walk ? cmp_way : way_replace ^ query_reserved[way_replace];
  assign wb_capture       = (evict & victim_dirty) | walk_capture;
  assign wb_capture_offer = cmp_offer;
  assign wb_capture_line = {array_read_tag[capture_way], cmp_set};
  assign wb_capture_data = array_read_data[capture_way];

  // A load CLOSE frees its entry here, a store CLOSE with its write
  assign free_valid   = is_close_load | write_valid;
  assign free_channel = write_valid ? write_channel : cmp_channel;
  assign free_entry   = write_valid ? write_entry : cmp_entry;

  // ===========================================================================
  // Write stage
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store_ok;
    end
  end

  // The request register may take the next store CLOSE once this one writes
  assign close_write = write_valid;

  always_ff @(posedge clk) begin
    if (is_close_store) begin
      write_way     <= store_way;
      write_set     <= cmp_set;
      write_tag     <= cmp_tag;
      write_channel <= cmp_channel;
      write_entry   <= cmp_entry;
    end
  end

  // ===========================================================================
  // Replay buffer
  // ===========================================================================

  assign replay_push       = line_wait | (is_lookup & need_fill & !fill_start) | (is_close_store & !store_ok);
  assign replay_count_next = replay_count + 2'(replay_push) - 2'(replay_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else begin
      replay_count <= replay_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_head <= 1'b0;
    end else begin
      replay_head <= replay_head ^ replay_take;
    end
  end

  // Every compare stage is copied into the free slot, and the count decides
  // whether it was pushed, so the slot enables do not wait for the compare
  assign replay_slot = replay_head ^ replay_count[0];
  assign replay_load = cmp_valid & ((replay_count != 2'd2) | replay_take);

  for (genvar slot = 0; slot < 2; slot++) begin : g_replay
    always_ff @(posedge clk) begin
      if (replay_load & (replay_slot == 1'(slot))) begin
        replay_store[slot]   <= cmp_kind == KIND_CLOSE_STORE;
        replay_channel[slot] <= cmp_channel;
        replay_entry[slot]   <= cmp_entry;
        replay_line[slot]    <= cmp_line;
      end
    end
  end

  // ===========================================================================
  // Line state
  // ===========================================================================

  // A written fill updates its set one cycle later from registers. That cycle
  // always has an empty compare stage, because the fill write held the SRAM
  // port, so one set is read and changed per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_update <= 1'b0;
    end else begin
      fill_update <= fill_write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write_take) begin
      fill_update_way <= fill_write_way;
    end
  end

  // The set read is a copy of the SRAM address register: the set of the
  // request in the compare stage, or of the fill written in the last cycle.
  // The new state is registered and written into its bank in the next cycle,
  // so a read of the same set takes the registered value.
  always_ff @(posedge clk) begin
    state_set <= array_address;
  end

  // The read takes the SRAM address predecoded by halves, one-hot, so that
  // each set is picked by one AND gate and the states meet in an OR tree.
  // Each half is registered in four copies, so that one select bit drives
  // four set banks rather than sixteen spread over the core. Copy g of the
  // low half serves sets 64g to 64g+63, copy g of the high half the sets
  // whose bits [3:2] equal g.
  for (genvar group = 0; group < 4; group++) begin : g_select
    logic [15:0] low;
    logic [15:0] high;

    always_ff @(posedge clk) begin
      low  <= 16'(array_address[7:6] == 2'(group)) << array_address[3:0];
      high <= 16'(array_address[3:2] == 2'(group)) << array_address[7:4];
    end

    assign select_low[group]  = low;
    assign select_high[group] = high;
  end

  always_comb begin
    state_read = '0;
    for (int set = 0; set < SETS; set++) begin
      if (set_select[set]) begin
        state_read = state_read | set_state[set];
      end
    end
  end

  assign state_now = (update_valid & (update_set == state_set)) ? update_state : state_read;

  always_comb begin
    next_valid   = state_now.valid;
    next_dirty   = state_now.dirty;
    next_replace = state_now.replace;

    if (fill_update) begin
      next_valid[fill_update_way] = 1'b1;
      next_dirty[fill_update_way] = 1'b0;
    end

    // A chosen victim is invalid at once and reserved by its fill buffer
    if (fill_start) begin
      next_valid[victim] = 1'b0;
      next_dirty[victim] = 1'b0;
      next_replace       = !victim;
    end

    if (store_ok) begin
      next_valid[store_way] = 1'b1;
      next_dirty[store_way] = 1'b1;
      if (!hit) begin
        next_replace = !victim;
      end
    end

    if (walk_capture) begin
      next_dirty[cmp_way] = 1'b0;
    end
    if (walk_end & cmp_invalidate) begin
      next_valid[cmp_way] = 1'b0;
    end
  end

  assign state_next = {next_replace, next_dirty, next_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= cmp_valid | fill_update;
    end
  end

  always_ff @(posedge clk) begin
    update_set   <= state_set;
    update_state <= state_next;
  end

  // The bank enables take the updated set predecoded by halves, one-hot and
  // registered, so that each clock gate enable is one AND of two flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_low <= '0;
    end else begin
      update_low <= {16{cmp_valid | fill_update}} & (16'd1 << state_set[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    update_high <= 16'd1 << state_set[7:4];
  end

  for (genvar set = 0; set < SETS; set++) begin : g_set
    set_state_t state;

    assign set_select[set] = select_low[set / 64][set % 16] & select_high[(set % 16) / 4][set / 16];

    zsa_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (!rst_n | update_low[set % 16] & update_high[set / 16]),
      .test_enable (scan_en),
      .gated_clk   (set_clk[set])
    );

    always_ff @(posedge set_clk[set]) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= update_state;
      end
    end

    assign set_state[set] = state;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(close_compare & (array_read | read_take)))
    else $error("header SRAM read while a store CLOSE decides");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_write_valid & (array_read | read_take)))
    else $error("header SRAM read while returned fill data waits");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_write_take & cmp_valid))
    else $error("fill written beside a busy compare stage");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_update & cmp_valid))
    else $error("fill state update beside a busy compare stage");
  assert property (@(posedge clk) disable iff (!rst_n) !(read_open & (write_valid | fill_write_valid | close_compare)))
    else $error("SRAM read open to a request in a cycle it cannot read");
  assert property (@(posedge clk) disable iff (!rst_n) !(read_take_close_store & (close_compare | write_valid | (replay_count != 2'd0))))
    else $error("store CLOSE accepted while another still holds the close data");
  assert property (@(posedge clk) disable iff (!rst_n) !(is_close_store & query_match))
    else $error("store CLOSE meets a fill of its line");
  assert property (@(posedge clk) disable iff (!rst_n) !(replay_push & !replay_take & (replay_count == 2'd2)))
    else $error("replay buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n) !(wb_capture & !is_walk & (capture_way != victim)))
    else $error("write-back data taken from another way than the victim");
  assert property (@(posedge clk) disable iff (!rst_n) !(is_close_load & write_valid))
    else $error("two tracker entries freed in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) !(cmp_valid & (state_set != cmp_set)))
    else $error("line state read of another set than the compare stage's");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (cmp_lookup == (cmp_valid & (cmp_kind == KIND_LOOKUP)))
                   & (cmp_offer == (cmp_valid & (cmp_kind != KIND_CLOSE_LOAD))))
    else $error("compare stage flags differ from its kind");
  assert property (@(posedge clk) disable iff (!rst_n)
                   (update_low == (update_valid ? 16'd1 << update_set[3:0] : 16'd0))
                   & !(update_valid & (update_high != 16'd1 << update_set[7:4])))
    else $error("set bank enables differ from the registered update");
  assert property (@(posedge clk) disable iff (!rst_n) ((set_select & (set_select - 1'b1)) == '0) & !(cmp_valid & !set_select[cmp_set]))
    else $error("set select does not pick the compare stage's set");

endmodule
