// -----------------------------------------------------------------------------
// zsa_slot_sequencer.sv : command sequencer of one staging slot
// -----------------------------------------------------------------------------

module zsa_slot_sequencer
  import zsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Claim of the slot by the queue head
  input  logic                     claim,
  input  logic                     claim_store,
  input  logic [ENTRY_BITS-1:0]    claim_entry,
  input  logic [34:0]              claim_line,
  input  logic [27:0]              claim_tile_base,
  input  logic [31:0]              claim_clear,

  // Command held by the slot
  output logic                     busy,
  output logic                     store,
  output logic [ENTRY_BITS-1:0]    entry,
  output logic [34:0]              line,
  output logic [27:0]              tile_base,
  output logic [31:0]              clear,
  output logic [16*8-1:0]          headers,

  // Header messages
  input  logic [SLICE_ENTRIES-1:0] go_bits,
  input  logic                     line_valid,
  input  logic [ENTRY_BITS-1:0]    line_entry,
  input  logic [255:0]             line_data,

  // Store link and compressor
  output logic                     st_want,
  input  logic                     st_done,
  input  logic                     classify_valid,
  input  logic [3:0]               classify_block,
  input  logic [7:0]               classify_header,
  input  logic [23:0]              classify_base,
  input  logic [7:0]               classify_stencil,

  // Uplink requests
  output logic                     lookup_req,
  input  logic                     lookup_ack,
  input  logic                     lookup_sent,
  output logic                     close_req,
  input  logic                     close_ack,
  input  logic                     close_sent,
  output logic                     read_req,
  output logic                     write_req,
  output logic [3:0]               block,
  output logic [2:0]               block_len,
  output logic [7:0]               block_header,
  output logic [23:0]              block_base,
  output logic [7:0]               block_stencil,
  input  logic                     block_ack,

  // Responses
  input  logic                     read_done,
  input  logic                     write_done,

  // Load link and packer
  output logic                     unpack_want,
  output logic                     line_ready,
  input  logic                     unpack_done,
  input  logic                     pack_line_done,

  // Header round trip
  output logic                     hit_valid,
  output logic [15:0]              hit_cycles
);

  logic [15:0]   classified;
  logic          received;
  logic          blocks_done;
  logic [4:0]    outstanding;
  logic          lookup_issued;
  logic          close_issued;
  logic          closed;
  logic          unpacked;
  logic          go;
  logic          timing;
  logic [15:0]   timer;

  logic [7:0]    header     [16];
  logic [31:0]   base_state [16];

  logic          line_capture;
  logic          view_fresh;
  logic          view_ready;
  logic [7:0]    view_header;
  logic          walking;
  logic          block_ready;
  logic          block_cleared;
  logic          skip;
  logic          release_slot;

  // ===========================================================================
  // Command record
  // ===========================================================================

  zsa_channel_register_bank #(
    .WIDTH (1 + ENTRY_BITS + 35 + 28 + 32)
  ) u_record (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (claim),
    .d       ({claim_store, claim_entry, claim_line, claim_tile_base, claim_clear}),
    .q       ({store, entry, line, tile_base, clear})
  );

  // GO of the held entry, registered to keep the entry select off the request
  // path. It is cleared at a claim, so a new command never sees the old GO.
  always_ff @(posedge clk) begin
    if (!rst_n || claim) begin
      go <= 1'b0;
    end else begin
      go <= go_bits[entry];
    end
  end

  // ===========================================================================
  // Block state
  // ===========================================================================

  // A store fills the block headers from the compressor, a load from LINE
  assign line_capture = line_valid && line_entry == entry && busy && !store
                        && lookup_issued && !line_ready;

  for (genvar b = 0; b < 16; b++) begin : g_block
    logic classify_here;

    assign classify_here = classify_valid && classify_block == 4'(b);

    zsa_channel_register_bank #(
      .WIDTH (8)
    ) u_header (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (classify_here || line_capture),
      .d       (line_capture ? line_data[16*b +: 8] : classify_header),
      .q       (header[b])
    );

    zsa_channel_register_bank #(
      .WIDTH (32)
    ) u_base (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (classify_here),
      .d       ({classify_stencil, classify_base}),
      .q       (base_state[b])
    );

    assign headers[8*b +: 8] = header[b];
  end

  // ===========================================================================
  // Block view
  // ===========================================================================

  // The walk decides on the current block's header and classified flag from
  // registers loaded in the cycle before, which keeps the 16-way selects off
  // the request path. The view is stale for one cycle after the block moves,
  // the slot is claimed or LINE is captured, and the walk waits for it. The
  // base and stencil are data only and are still selected directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      view_fresh <= 1'b0;
    end else begin
      view_fresh <= !(claim || skip || block_ack || line_capture);
    end
  end

  always_ff @(posedge clk) begin
    view_ready  <= store ? classified[block] : 1'b1;
    view_header <= header[block];
  end

  // ===========================================================================
  // Block walk
  // ===========================================================================

  assign walking       = busy && !blocks_done && (store ? go : line_ready) && view_fresh;
  assign block_ready   = view_ready;
  assign block_header  = view_header;
  assign block_cleared = block_header[1:0] == FORM_CLEARED;
  assign {block_stencil, block_base} = base_state[block];

  // Reserved forms read as raw
  assign block_len = (block_header[1:0] == FORM_COMPRESSED)
                     ? 3'd2 + {1'b0, block_header[2], 1'b0} + {1'b0, block_header[3], 1'b0}
                     : 3'd7;

  assign skip      = walking && block_ready && block_cleared;
  assign read_req  = walking && block_ready && !block_cleared && !store;
  assign write_req = walking && block_ready && !block_cleared && store;

  // ===========================================================================
  // Header requests
  // ===========================================================================

  assign lookup_req = busy && !store && go && !lookup_issued;
  assign close_req  = busy && blocks_done && outstanding == 5'd0 && !close_issued;

  // ===========================================================================
  // Slot state
  // ===========================================================================

  assign st_want     = busy && store && !received;
  assign unpack_want = busy && !store && !unpacked;

  assign release_slot = store ? pack_line_done
                              : (closed || close_sent) && (unpacked || unpack_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      classified    <= '0;
      received      <= 1'b0;
      block         <= 4'd0;
      blocks_done   <= 1'b0;
      outstanding   <= 5'd0;
      lookup_issued <= 1'b0;
      line_ready    <= 1'b0;
      close_issued  <= 1'b0;
      closed        <= 1'b0;
      unpacked      <= 1'b0;
    end else if (claim) begin
      busy          <= 1'b1;
      classified    <= '0;
      received      <= 1'b0;
      block         <= 4'd0;
      blocks_done   <= 1'b0;
      outstanding   <= 5'd0;
      lookup_issued <= 1'b0;
      line_ready    <= 1'b0;
      close_issued  <= 1'b0;
      closed        <= 1'b0;
      unpacked      <= 1'b0;
    end else begin
      if (release_slot) begin
        busy <= 1'b0;
      end
      if (classify_valid) begin
        classified[classify_block] <= 1'b1;
      end
      if (st_done) begin
        received <= 1'b1;
      end
      if (skip || block_ack) begin
        block <= block + 4'd1;
        if (block == 4'd15) begin
          blocks_done <= 1'b1;
        end
      end
      outstanding <= outstanding + 5'(block_ack) - 5'(read_done) - 5'(write_done);
      if (lookup_ack) begin
        lookup_issued <= 1'b1;
      end
      if (line_capture) begin
        line_ready <= 1'b1;
      end
      if (close_ack) begin
        close_issued <= 1'b1;
      end
      if (close_sent) begin
        closed <= 1'b1;
      end
      if (unpack_done) begin
        unpacked <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Header round trip counter
  // ===========================================================================

  // The counter is loaded with 1 one cycle after the LOOKUP transfer and is
  // sampled one cycle after the LINE beat, so it holds the port-to-port cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing <= 1'b0;
      timer  <= 16'd0;
    end else if (lookup_sent) begin
      timing <= 1'b1;
      timer  <= 16'd1;
    end else if (line_capture) begin
      timing <= 1'b0;
    end else if (timing && timer != 16'hFFFF) begin
      timer <= timer + 16'd1;
    end
  end

  assign hit_valid  = line_capture;
  assign hit_cycles = timer;

endmodule
