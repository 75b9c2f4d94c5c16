// -----------------------------------------------------------------------------
// zsa_tracker.sv : ordering tracker with dependency matrix and GO wake-up
// -----------------------------------------------------------------------------

module zsa_tracker
  import zsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [CHANNELS-1:0]                  open_valid,
  input  logic [CHANNELS-1:0]                  open_store,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  open_entry,
  input  logic [CHANNELS-1:0][LINE_BITS-1:0]   open_line,

  input  logic                                 free_valid,
  input  logic [1:0]                           free_channel,
  input  logic [ENTRY_BITS-1:0]                free_entry,

  input  logic                                 lookup_issue,
  input  logic [1:0]                           lookup_channel,
  input  logic [ENTRY_BITS-1:0]                lookup_entry,

  output logic                                 probe_valid,
  output logic [1:0]                           probe_channel,
  output logic [ENTRY_BITS-1:0]                probe_entry,
  output logic [LINE_BITS-1:0]                 probe_line,
  input  logic                                 probe_take,

  output logic                                 message_valid,
  output logic [1:0]                           message_kind,
  output logic [1:0]                           message_channel,
  output logic [ENTRY_BITS-1:0]                message_entry,
  input  logic                                 message_ready,

  input  logic                                 flush_mark,
  output logic                                 flush_wait,

  output logic                                 store_open
);

  localparam int N = TRACKER_ENTRIES;
  localparam int S = SLICE_ENTRIES;

  // OPEN lane registers
  logic [CHANNELS-1:0]                 lane_valid;
  logic [CHANNELS-1:0]                 lane_store;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [CHANNELS-1:0][LINE_BITS-1:0]  lane_line;

  // Entry state
  logic [N-1:0]                        allocated;
  logic [N-1:0]                        store;
  logic [LINE_BITS-1:0]                line [N];
  logic [N-1:0]                        go_sent;
  logic [N-1:0]                        free_pending;
  logic [N-1:0]                        probe;
  logic [N-1:0]                        mark;
  logic [N-1:0]                        depend [N];

  // Events of this cycle
  logic [N-1:0]                        alloc;
  logic [N-1:0]                        free_now;
  logic [N-1:0]                        lookup_now;
  logic [N-1:0]                        entry_clk;
  logic [N-1:0]                        older_row [CHANNELS];
  logic [N-1:0]                        go_ready;
  logic [N-1:0]                        probe_pick;
  logic [N-1:0]                        probe_keep;
  logic [N-1:0]                        probe_next;
  logic [N-1:0]                        probe_hold;
  logic [N-1:0]                        probe_select;
  logic [1:0]                          pick_channel;
  logic [ENTRY_BITS-1:0]               pick_entry;
  logic [LINE_BITS-1:0]                pick_line;
  logic [N-1:0]                        go_pick;
  logic [N-1:0]                        free_pick;
  logic [N-1:0]                        go_done;
  logic [N-1:0]                        free_done;
  logic                                free_any;
  logic [N-1:0]                        message_pick;
  logic                                message_load;
  logic [1:0]                          pick_message_channel;
  logic [ENTRY_BITS-1:0]               pick_message_entry;

  // Lowest set bit, as a one-hot vector. The OR of the bits below each one
  // is a parallel prefix, so the depth grows with the log of the width.
  function automatic logic [N-1:0] first_one(input logic [N-1:0] bits);
    logic [N-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < N; step = step * 2) begin
      for (int e = N - 1; e >= step; e--) begin
        prefix[e] = prefix[e] | prefix[e - step];
      end
    end
    first_one = bits & ~(prefix << 1);
  endfunction

  // ===========================================================================
  // OPEN lanes
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= open_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++) begin
      if (open_valid[k]) begin
        lane_store[k] <= open_store[k];
        lane_entry[k] <= open_entry[k];
        lane_line[k]  <= open_line[k];
      end
    end
  end

  // ===========================================================================
  // Entry events
  // ===========================================================================

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < S; i++) begin
        alloc[k*S+i]      = lane_valid[k] & (lane_entry[k] == ENTRY_BITS'(i));
        free_now[k*S+i]   = free_valid & (free_channel == 2'(k)) & (free_entry == ENTRY_BITS'(i));
        lookup_now[k*S+i] = lookup_issue & (lookup_channel == 2'(k)) & (lookup_entry == ENTRY_BITS'(i));
      end
    end
  end

  // ===========================================================================
  // Dependency rows of this cycle's OPENs
  // ===========================================================================

  // An OPEN depends on every allocated entry with its line when either is a
  // store, and on the OPENs of lower channels in the same cycle.
  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      for (int j = 0; j < N; j++) begin
        older_row[k][j] = allocated[j] & !free_now[j] & (line[j] == lane_line[k])
                        & (store[j] | lane_store[k]);
      end
      for (int m = 0; m < CHANNELS; m++) begin
        for (int i = 0; i < S; i++) begin
          if ((m < k) & alloc[m*S+i] & (lane_line[m] == lane_line[k]) & (lane_store[m] | lane_store[k])) begin
            older_row[k][m*S+i] = 1'b1;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Entry registers
  // ===========================================================================

  for (genvar e = 0; e < N; e++) begin : g_entry
    localparam int K = e / S;

    zsa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (alloc[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic                 entry_store;
    logic [LINE_BITS-1:0] entry_line;

    always_ff @(posedge entry_clk[e]) begin
      entry_store <= lane_store[K];
      entry_line  <= lane_line[K];
    end

    assign store[e] = entry_store;
    assign line[e]  = entry_line;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        allocated[e]    <= 1'b0;
        go_sent[e]      <= 1'b0;
        free_pending[e] <= 1'b0;
        probe[e]        <= 1'b0;
        mark[e]         <= 1'b0;
      end else begin
        allocated[e]    <= alloc[e] | (allocated[e] & !free_now[e]);
        go_sent[e]      <= !alloc[e] & (go_sent[e] | go_done[e]);
        free_pending[e] <= free_now[e] | (free_pending[e] & !free_done[e]);

        probe[e] <= probe_next[e];

        // Entries a flush waits for
        if (flush_mark) begin
          mark[e] <= (allocated[e] | alloc[e]) & !free_now[e];
        end else if (free_now[e]) begin
          mark[e] <= 1'b0;
        end

      end
    end

    // Rows of free entries are never read, so they need no reset
    always_ff @(posedge clk) begin
      if (alloc[e]) begin
        depend[e] <= older_row[K];
      end else begin
        depend[e] <= depend[e] & ~free_now;
      end
    end

    assign go_ready[e] = allocated[e] & !go_sent[e] & (depend[e] == '0);

    // OPEN fill of a load with no older store to its line. Its LOOKUP
    // cancels it, so that no fill of the line starts once the load may
    // have closed and let a younger store in.
    assign probe_keep[e] = probe[e] & !(free_now[e] | lookup_now[e] | probe_select[e] & probe_take);
    assign probe_next[e] = alloc[e] ? !lane_store[K] & (older_row[K] == '0) : probe_keep[e];
  end

  assign flush_wait = |mark;

  // A store entry allocated in the last cycle, for the close data gate. A
  // store's CLOSE comes many cycles after its OPEN and before its entry is
  // freed, so the registered flag is always set when the CLOSE is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_open <= 1'b0;
    end else begin
      store_open <= |(allocated & store);
    end
  end

  // ===========================================================================
  // OPEN fill requests
  // ===========================================================================

  // The request is picked from one cycle's probe bits, registered, and
  // offered in the cycle after, only if its entry still holds the probe bit
  // then. A probe may wait or be dropped at any time, so the added cycle is
  // safe.
  assign probe_pick = first_one(probe);

  always_ff @(posedge clk) begin
    probe_hold <= probe_pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= |(probe_hold & probe_keep & ~alloc);
    end
  end

  always_comb begin
    pick_channel = '0;
    pick_entry   = '0;
    pick_line    = '0;
    for (int e = 0; e < N; e++) begin
      if (probe_hold[e]) begin
        pick_channel = pick_channel | 2'(e / S);
        pick_entry   = pick_entry | ENTRY_BITS'(e % S);
        pick_line    = pick_line | line[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    probe_select  <= probe_hold;
    probe_channel <= pick_channel;
    probe_entry   <= pick_entry;
    probe_line    <= pick_line;
  end

  // ===========================================================================
  // GO and FREE messages
  // ===========================================================================

  // FREE goes first, so that credits return ahead of further GOs. The
  // message is registered here, and its GO or FREE counts as sent when it is
  // loaded.
  assign free_any     = |free_pending;
  assign free_pick    = first_one(free_pending);
  assign go_pick      = free_any ? '0 : first_one(go_ready);
  assign message_pick = free_pick | go_pick;
  assign message_load = !message_valid | message_ready;

  always_comb begin
    pick_message_channel = '0;
    pick_message_entry   = '0;
    for (int e = 0; e < N; e++) begin
      if (message_pick[e]) begin
        pick_message_channel = pick_message_channel | 2'(e / S);
        pick_message_entry   = pick_message_entry | ENTRY_BITS'(e % S);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_valid <= 1'b0;
    end else if (message_load) begin
      message_valid <= free_any | (|go_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (message_load) begin
      message_kind    <= free_any ? MSG_FREE : MSG_GO;
      message_channel <= pick_message_channel;
      message_entry   <= pick_message_entry;
    end
  end

  assign go_done   = go_pick & {N{message_load}};
  assign free_done = free_pick & {N{message_load}};

  // ===========================================================================
  // Checks
  // ===========================================================================

  for (genvar e = 0; e < N; e++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(alloc[e] & allocated[e] & !free_now[e]))
      else $error("OPEN for tracker entry %0d, which is still allocated", e);
    assert property (@(posedge clk) disable iff (!rst_n) !(free_now[e] & !allocated[e]))
      else $error("CLOSE for tracker entry %0d, which is not allocated", e);
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(probe_valid & !(|(probe_select & probe))))
    else $error("OPEN fill request offered for an entry without its probe bit");

  for (genvar k = 0; k < CHANNELS; k++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n) !(lane_valid[k] & ({1'b0, lane_entry[k]} >= (ENTRY_BITS+1)'(S))))
      else $error("OPEN on lane %0d with an entry index outside the slice", k);
  end

endmodule
