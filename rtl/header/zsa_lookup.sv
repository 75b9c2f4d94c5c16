// -----------------------------------------------------------------------------
// zsa_lookup.sv : header cache lookup pipeline and line state
// -----------------------------------------------------------------------------

module zsa_lookup
  import zsa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       head_valid,
  input  logic [1:0]                 head_channel,
  input  logic                       head_close,
  input  logic                       head_store,
  input  logic [ENTRY_BITS-1:0]      head_entry,
  input  logic [LINE_BITS-1:0]       head_line,
  output logic                       head_take,
  input  logic [DATA_BITS-1:0]       close_data,
  output logic                       close_done,

  input  logic                       probe_valid,
  input  logic [1:0]                 probe_channel,
  input  logic [ENTRY_BITS-1:0]      probe_entry,
  input  logic [LINE_BITS-1:0]       probe_line,
  output logic                       probe_take,

  output logic                       lookup_issue,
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
  output logic                       walk_line_valid,
  output logic                       walk_line_dirty,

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

  input  logic                       wb_busy,
  output logic                       wb_capture,
  output logic [LINE_BITS-1:0]       wb_capture_line,
  output logic [DATA_BITS-1:0]       wb_capture_data,

  output logic                       hit_valid,
  output logic [1:0]                 hit_channel,
  output logic [ENTRY_BITS-1:0]      hit_entry,
  output logic [DATA_BITS-1:0]       hit_data,
  output logic                       line_slot,
  input  logic                       hold_valid,
  input  logic                       rsp_valid,

  output logic                       array_read,
  output logic [1:0]                 array_write,
  output logic [7:0]                 array_set,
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
  logic [1:0]                   replay_store;
  logic [1:0][1:0]              replay_channel;
  logic [1:0][ENTRY_BITS-1:0]   replay_entry;
  logic [1:0][LINE_BITS-1:0]    replay_line;
  logic                         replay_take;
  logic                         replay_push;

  // Issue
  logic                         close_compare;
  logic                         read_free;
  logic                         line_free;
  logic                         head_read;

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
  logic                         store_ok;
  logic                         store_way;
  logic                         evict;
  logic                         walk_dirty;
  logic                         walk_capture;
  logic                         capture_way;

  // Line state update
  logic                         state_touch;
  logic [7:0]                   state_set;
  set_state_t                   state_now;
  set_state_t                   state_next;
  logic [1:0]                   next_valid;
  logic [1:0]                   next_dirty;
  logic                         next_replace;
  logic [3:0]                   walk_ways;

  // ===========================================================================
  // Issue
  // ===========================================================================

  // Stalls of the hazard rule. No read while a store CLOSE decides, since the
  // way it picks is marked valid a cycle before its tag is written. No read
  // while returned fill data waits, so the compare stage empties for the fill
  // write. A LOOKUP is read only when its LINE has a free register ahead.
  assign close_compare   = cmp_valid & (cmp_kind == KIND_CLOSE_STORE);
  assign fill_write_take = fill_write_valid & !write_valid & !cmp_valid;
  assign read_free       = !write_valid & !close_compare & !fill_write_valid;
  assign line_free       = !hold_valid & !(cmp_valid & (cmp_kind == KIND_LOOKUP) & rsp_valid);

  // Replays go first, and nothing new is read while one waits
  assign replay_take = read_free & (replay_count != 2'd0) & (replay_store[0] | line_free);
  assign head_take   = read_free & (replay_count == 2'd0) & head_valid & line_free;
  assign probe_take  = read_free & (replay_count == 2'd0) & !head_valid & probe_valid;
  assign walk_take   = read_free & (replay_count == 2'd0) & !head_valid & !probe_valid & walk_valid;

  assign head_read    = head_take & !(head_close & !head_store);
  assign lookup_issue = head_take & !head_close;

  // ===========================================================================
  // SRAM port
  // ===========================================================================

  // Enables are held low in reset so that the macros never see an unknown
  assign array_read = rst_n & (replay_take | head_read | probe_take | walk_take);

  assign array_write[0] = rst_n & ((write_valid & !write_way) | (fill_write_take & !fill_write_way));
  assign array_write[1] = rst_n & ((write_valid & write_way)  | (fill_write_take & fill_write_way));

  // The request port drives the address through the last mux only
  always_comb begin
    if (head_take) begin
      array_set = head_line[7:0];
    end else if (write_valid) begin
      array_set = write_set;
    end else if (fill_write_take) begin
      array_set = fill_write_set;
    end else if (replay_take) begin
      array_set = replay_line[0][7:0];
    end else if (probe_take) begin
      array_set = probe_line[7:0];
    end else begin
      array_set = walk_set;
    end
  end

  assign array_write_tag  = write_valid ? write_tag  : fill_write_tag;
  assign array_write_data = write_valid ? close_data : fill_write_data;

  // ===========================================================================
  // Compare stage register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= replay_take | head_take | probe_take | walk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      if (replay_store[0]) begin
        cmp_kind <= KIND_CLOSE_STORE;
      end else begin
        cmp_kind <= KIND_LOOKUP;
      end
      cmp_channel <= replay_channel[0];
      cmp_entry   <= replay_entry[0];
      cmp_line    <= replay_line[0];
    end else if (head_take) begin
      if (!head_close) begin
        cmp_kind <= KIND_LOOKUP;
      end else if (head_store) begin
        cmp_kind <= KIND_CLOSE_STORE;
      end else begin
        cmp_kind <= KIND_CLOSE_LOAD;
      end
      cmp_channel <= head_channel;
      cmp_entry   <= head_entry;
      cmp_line    <= head_line;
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
  // reserved way is never chosen.
  always_comb begin
    victim_found = 1'b1;
    if (!way_valid[0] & !query_reserved[0]) begin
      victim = 1'b0;
    end else if (!way_valid[1] & !query_reserved[1]) begin
      victim = 1'b1;
    end else if (!query_reserved[way_replace]) begin
      victim = way_replace;
    end else if (!query_reserved[!way_replace]) begin
      victim = !way_replace;
    end else begin
      victim       = 1'b0;
      victim_found = 1'b0;
    end
  end

  assign victim_dirty = way_valid[victim] & way_dirty[victim];
  assign victim_ok    = victim_found & !(victim_dirty & wb_busy);

  // ===========================================================================
  // Compare stage outcome
  // ===========================================================================

  assign query_line = cmp_line;

  assign is_lookup      = cmp_valid & (cmp_kind == KIND_LOOKUP);
  assign is_probe       = cmp_valid & (cmp_kind == KIND_PROBE);
  assign is_close_load  = cmp_valid & (cmp_kind == KIND_CLOSE_LOAD);
  assign is_close_store = cmp_valid & (cmp_kind == KIND_CLOSE_STORE);
  assign is_walk        = cmp_valid & (cmp_kind == KIND_WALK);

  // LOOKUP and probe
  assign need_fill  = (is_lookup | is_probe) & !hit & !query_match;
  assign fill_start = need_fill & victim_ok & fill_free;
  assign fill_way   = victim;

  assign join_valid   = is_lookup & !hit & (query_match | fill_start);
  assign join_index   = query_match ? query_index : fill_free_index;
  assign join_channel = cmp_channel;
  assign join_entry   = cmp_entry;

  assign hit_valid   = is_lookup & hit;
  assign hit_channel = cmp_channel;
  assign hit_entry   = cmp_entry;
  assign hit_data    = hit_way ? array_read_data[1] : array_read_data[0];
  assign line_slot   = is_lookup;

  // Store CLOSE
  assign store_ok  = is_close_store & (hit | victim_ok);
  assign store_way = hit ? hit_way : victim;
  assign evict     = fill_start | (is_close_store & !hit & victim_ok);

  // Flush walk
  assign walk_dirty   = is_walk & (cmp_way ? (way_valid[1] & way_dirty[1]) : (way_valid[0] & way_dirty[0]));
  assign walk_retry   = walk_dirty & wb_busy;
  assign walk_capture = walk_dirty & !wb_busy;
  assign walk_done    = is_walk & !walk_retry;

  // Write-back of a dirty victim or of a flushed line
  assign capture_way     = is_walk ? cmp_way : victim;
  assign wb_capture      = (evict & victim_dirty) | walk_capture;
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

  always_ff @(posedge clk) begin
    if (store_ok) begin
      write_way     <= store_way;
      write_set     <= cmp_set;
      write_tag     <= cmp_tag;
      write_channel <= cmp_channel;
      write_entry   <= cmp_entry;
    end
  end

  assign close_done = write_valid;

  // ===========================================================================
  // Replay buffer
  // ===========================================================================

  assign replay_push = (is_lookup & need_fill & !fill_start) | (is_close_store & !store_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else begin
      replay_count <= replay_count + 2'(replay_push) - 2'(replay_take);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      replay_store[0]   <= replay_store[1];
      replay_channel[0] <= replay_channel[1];
      replay_entry[0]   <= replay_entry[1];
      replay_line[0]    <= replay_line[1];
    end
    if (replay_push) begin
      if ((replay_count == 2'd0) | (replay_count == 2'd1) & replay_take) begin
        replay_store[0]   <= is_close_store;
        replay_channel[0] <= cmp_channel;
        replay_entry[0]   <= cmp_entry;
        replay_line[0]    <= cmp_line;
      end else begin
        replay_store[1]   <= is_close_store;
        replay_channel[1] <= cmp_channel;
        replay_entry[1]   <= cmp_entry;
        replay_line[1]    <= cmp_line;
      end
    end
  end

  // ===========================================================================
  // Line state
  // ===========================================================================

  // The compare stage and a fill write never meet, so one set is read and
  // written back per cycle. A set's flops are clocked whenever it is touched,
  // which keeps the SRAM compare out of the clock-gate enables.
  assign state_touch = cmp_valid | fill_write_take;
  assign state_set   = cmp_valid ? cmp_set : fill_write_set;
  assign state_now   = set_state[state_set];

  always_comb begin
    next_valid   = state_now.valid;
    next_dirty   = state_now.dirty;
    next_replace = state_now.replace;

    if (fill_write_take) begin
      next_valid[fill_write_way] = 1'b1;
      next_dirty[fill_write_way] = 1'b0;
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
    if (walk_done & cmp_invalidate) begin
      next_valid[cmp_way] = 1'b0;
    end
  end

  assign state_next = {next_replace, next_dirty, next_valid};

  for (genvar set = 0; set < SETS; set++) begin : g_set
    set_state_t state;

    zsa_clock_gate u_set_gate (
      .clk         (clk),
      .enable      (!rst_n | state_touch & (state_set == 8'(set))),
      .test_enable (scan_en),
      .gated_clk   (set_clk[set])
    );

    always_ff @(posedge set_clk[set]) begin
      if (!rst_n) begin
        state <= '0;
      end else begin
        state <= state_next;
      end
    end

    assign set_state[set] = state;
  end

  // Dirty and valid bits of the set the flush walk looks at
  assign walk_ways       = 4'(set_state[walk_set]);
  assign walk_line_valid = walk_ways[{1'b0, walk_way}];
  assign walk_line_dirty = walk_ways[{1'b1, walk_way}];

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(close_compare & array_read))
    else $error("header SRAM read while a store CLOSE decides");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_write_take & cmp_valid))
    else $error("fill written beside a busy compare stage");
  assert property (@(posedge clk) disable iff (!rst_n) !(is_close_store & query_match))
    else $error("store CLOSE meets a fill of its line");
  assert property (@(posedge clk) disable iff (!rst_n) !(replay_push & !replay_take & (replay_count == 2'd2)))
    else $error("replay buffer overrun");
  assert property (@(posedge clk) disable iff (!rst_n) !(is_close_load & write_valid))
    else $error("two tracker entries freed in one cycle");

endmodule
