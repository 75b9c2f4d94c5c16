// -----------------------------------------------------------------------------
// zsa_top_response_router.sv : R, B and header responses to their owners
// -----------------------------------------------------------------------------

module zsa_top_response_router
  import zsa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          port_alive,

  // AXI responses, RREADY and BREADY straight from registers
  input  logic                          r_valid,
  output logic                          r_ready,
  input  logic [AXI_ID_BITS-1:0]        r_id,
  input  logic [DATA_BITS-1:0]          r_data,
  input  logic [1:0]                    r_resp,
  input  logic                          r_last,
  input  logic                          b_valid,
  output logic                          b_ready,
  input  logic [AXI_ID_BITS-1:0]        b_id,
  input  logic [1:0]                    b_resp,

  // Header response port
  input  logic                          rsp_valid,
  output logic                          rsp_ready,
  input  logic [1:0]                    rsp_channel,
  input  logic [1:0]                    rsp_kind,
  input  logic [ENTRY_BITS-1:0]         rsp_entry,
  input  logic [DATA_BITS-1:0]          rsp_data,

  // Header L2 responses
  output logic                          mem_r_valid,
  output logic [DATA_BITS-1:0]          mem_r_data,
  output logic [1:0]                    mem_r_resp,
  output logic                          mem_b_valid,
  output logic [1:0]                    mem_b_resp,

  // Channel downlinks, one registered data bus each
  output logic [CHANNELS-1:0]                  downlink_valid,
  output logic [CHANNELS-1:0]                  downlink_line,
  output logic [CHANNELS-1:0][ENTRY_BITS-1:0]  downlink_entry,
  output logic [CHANNELS-1:0][DATA_BITS-1:0]   downlink_data,
  output logic [CHANNELS-1:0][1:0]             downlink_resp,
  output logic [CHANNELS-1:0]                  downlink_last,

  // Channel message sources
  output logic [CHANNELS-1:0]           channel_message_valid,
  output logic [1:0]                    channel_message_kind,
  output logic [ENTRY_BITS-1:0]         channel_message_entry,
  output logic [CHANNELS-1:0]           channel_b_valid,
  output logic [1:0]                    channel_b_resp
);

  // Channels 2 and 3 share the east bank
  localparam int BANKS     = 3;
  localparam int EAST_BANK = 2;

  logic                   capture_valid;
  logic [AXI_ID_BITS-1:0] capture_id;
  logic [DATA_BITS-1:0]   capture_data;
  logic [1:0]             capture_resp;
  logic                   capture_last;
  logic [CHANNELS-1:0]    beat_to_channel;
  logic                   beat_to_header;
  logic [DATA_BITS-1:0]   beat_data;
  logic [1:0]             beat_resp;
  logic                   beat_last;

  logic                   rsp_fire;
  logic                   line_arrives;
  logic                   message_arrives;
  logic                   hold_valid;
  logic [1:0]             hold_channel;
  logic [ENTRY_BITS-1:0]  hold_entry;
  logic [DATA_BITS-1:0]   hold_data;
  logic                   hold_clk;
  logic                   line_pending;
  logic [1:0]             line_channel;
  logic                   line_blocked;
  logic                   hold_valid_next;
  logic [CHANNELS-1:0]    line_valid;
  logic [ENTRY_BITS-1:0]  line_entry;
  logic [DATA_BITS-1:0]   line_data;

  logic                              response_present;
  logic [BANKS-1:0]                  bank_beat;
  logic [BANKS-1:0]                  bank_line;
  logic [BANKS-1:0][ENTRY_BITS-1:0]  bank_entry;
  logic [BANKS-1:0][DATA_BITS-1:0]   bank_data;
  logic [BANKS-1:0][1:0]             bank_resp;
  logic [BANKS-1:0]                  bank_last;

  logic                   b_beat_valid;
  logic [AXI_ID_BITS-1:0] b_beat_id;
  logic [1:0]             b_beat_resp;
  logic                   b_stage_ready;
  logic [1:0]             b_held;
  logic                   write_valid;
  logic [AXI_ID_BITS-1:0] write_id;
  logic [1:0]             write_resp;
  logic                   write_pop;
  logic [CHANNELS-1:0]    write_to_channel;

  // ===========================================================================
  // R capture
  // ===========================================================================

  // Every destination takes R without back pressure (channels reserve staging
  // space before a read, the header reserves the way), so RREADY is high
  // whenever the port is out of reset. The beat is captured as it arrives
  // and its ID decoded into a second register, so that the port reaches
  // nothing but flops and each destination's valid leaves a register of its
  // own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready         <= 1'b0;
      capture_valid   <= 1'b0;
      beat_to_channel <= '0;
      beat_to_header  <= 1'b0;
    end else begin
      r_ready       <= port_alive;
      capture_valid <= r_valid & r_ready;
      for (int k = 0; k < CHANNELS; k++) begin
        beat_to_channel[k] <= capture_valid & (capture_id == AXI_ID_BITS'(k));
      end
      beat_to_header <= capture_valid & (capture_id == AXI_ID_BITS'(AXI_HEADER_ID));
    end
  end

  always_ff @(posedge clk) begin
    capture_id   <= r_id;
    capture_data <= r_data;
    capture_resp <= r_resp;
    capture_last <= r_last;
    beat_data    <= capture_data;
    beat_resp    <= capture_resp;
    beat_last    <= capture_last;
  end

  assign mem_r_valid = beat_to_header;
  assign mem_r_data  = beat_data;
  assign mem_r_resp  = beat_resp;

  // ===========================================================================
  // Header responses
  // ===========================================================================

  assign rsp_fire        = rsp_valid & rsp_ready;
  assign line_arrives    = rsp_fire & (rsp_kind == MSG_LINE);
  assign message_arrives = rsp_fire & ((rsp_kind == MSG_GO) | (rsp_kind == MSG_FREE));

  // A LINE that meets an R beat for its downlink bank waits in the hold
  // register, and the response port stops until it has gone.
  assign line_pending    = hold_valid | line_arrives;
  assign line_channel    = hold_valid ? hold_channel : rsp_channel;
  assign line_blocked    = line_channel[1] ? bank_beat[EAST_BANK] : bank_beat[line_channel[0]];
  assign hold_valid_next = line_pending & line_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      rsp_ready  <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      rsp_ready  <= ~hold_valid_next;
    end
  end

  // The hold register loads any response while it is free, and hold_valid
  // alone marks a held LINE, so the enable is the AND of two registers.
  zsa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (rsp_valid & ~hold_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_channel <= rsp_channel;
    hold_entry   <= rsp_entry;
    hold_data    <= rsp_data;
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_line_route
    assign line_valid[k] = line_pending & ~line_blocked & (line_channel == 2'(k));
  end

  assign line_entry = hold_valid ? hold_entry : rsp_entry;
  assign line_data  = hold_valid ? hold_data : rsp_data;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_message_route
    assign channel_message_valid[k] = message_arrives & (rsp_channel == 2'(k));
  end

  assign channel_message_kind  = rsp_kind;
  assign channel_message_entry = rsp_entry;

  // ===========================================================================
  // Downlink registers
  // ===========================================================================

  // One bank per downlink bus takes the R beat or the LINE, and only wire
  // follows it to the dn_data pins. Channels 2 and 3 stand above the header
  // and share the east bank, so that one bus crosses its shadow. A LINE for
  // either of them therefore waits behind an R beat for either.
  assign response_present = rsp_valid | hold_valid;
  assign bank_beat        = {beat_to_channel[2] | beat_to_channel[3], beat_to_channel[1:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      downlink_valid <= '0;
    end else begin
      downlink_valid <= beat_to_channel | line_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  bank_clk;
    logic                  line;
    logic [ENTRY_BITS-1:0] entry;
    logic [DATA_BITS-1:0]  data;
    logic [1:0]            resp;
    logic                  last;

    // The bank also loads while any header response is at the router,
    // whatever its channel, so that the enable is an OR of registers and
    // leaves the header's pins with no decode. downlink_valid alone marks
    // a beat.
    zsa_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_beat[b] | response_present),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    // An R beat wins over LINE
    always_ff @(posedge bank_clk) begin
      line  <= ~bank_beat[b];
      entry <= line_entry;
      data  <= bank_beat[b] ? beat_data : line_data;
      resp  <= bank_beat[b] ? beat_resp : RESP_OKAY;
      last  <= bank_beat[b] ? beat_last : 1'b1;
    end

    assign bank_line[b]  = line;
    assign bank_entry[b] = entry;
    assign bank_data[b]  = data;
    assign bank_resp[b]  = resp;
    assign bank_last[b]  = last;
  end

  for (genvar k = 0; k < CHANNELS; k++) begin : g_downlink
    localparam int BANK = (k < EAST_BANK) ? k : EAST_BANK;

    assign downlink_line[k]  = bank_line[BANK];
    assign downlink_entry[k] = bank_entry[BANK];
    assign downlink_data[k]  = bank_data[BANK];
    assign downlink_resp[k]  = bank_resp[BANK];
    assign downlink_last[k]  = bank_last[BANK];
  end

  // ===========================================================================
  // B
  // ===========================================================================

  // The response is captured as it arrives and enters the stage a cycle
  // later, so BREADY is raised only when the stage can take every response
  // that may be on its way. held counts the stage's entries, and a response
  // in the capture register or accepted in this cycle will need one more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_ready      <= 1'b0;
      b_beat_valid <= 1'b0;
    end else begin
      b_ready      <= port_alive & ((3'(b_held) + 3'(b_beat_valid) + 3'(b_ready)) <= 3'd1);
      b_beat_valid <= b_valid & b_ready;
    end
  end

  always_ff @(posedge clk) begin
    b_beat_id   <= b_id;
    b_beat_resp <= b_resp;
  end

  assign b_held = {1'b0, write_valid} + {1'b0, ~b_stage_ready};

  zsa_top_skid_buffer #(
    .WIDTH (AXI_ID_BITS + 2)
  ) u_write_response_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_enable  (1'b1),
    .in_present (b_beat_valid),
    .in_valid   (b_beat_valid),
    .in_ready   (b_stage_ready),
    .in_data    ({b_beat_id, b_beat_resp}),
    .out_valid  (write_valid),
    .out_ready  (write_pop),
    .out_data   ({write_id, write_resp})
  );

  // GO and FREE take the channel's message register first, so a B waits
  for (genvar k = 0; k < CHANNELS; k++) begin : g_write_route
    assign write_to_channel[k] = write_valid & (write_id == AXI_ID_BITS'(k))
                               & ~channel_message_valid[k];
  end

  assign channel_b_valid = write_to_channel;
  assign channel_b_resp  = write_resp;

  // The header's B is registered here, so that only wire remains on the path
  // to the header's pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_b_valid <= 1'b0;
    end else begin
      mem_b_valid <= write_valid & (write_id == AXI_ID_BITS'(AXI_HEADER_ID));
    end
  end

  always_ff @(posedge clk) begin
    mem_b_resp <= write_resp;
  end

  assign write_pop = write_valid
                   & ~((write_id < AXI_ID_BITS'(CHANNELS))
                       & channel_message_valid[write_id[1:0]]);

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !capture_valid || (capture_id <= AXI_ID_BITS'(AXI_HEADER_ID)))
    else $error("R beat with an ID that was never issued");

  assert property (@(posedge clk) disable iff (!rst_n) !b_beat_valid || b_stage_ready)
    else $error("B response captured while its stage was full");

  assert property (@(posedge clk) disable iff (!rst_n) !write_valid || (write_id <= AXI_ID_BITS'(AXI_HEADER_ID)))
    else $error("B response with an ID that was never issued");

  assert property (@(posedge clk) disable iff (!rst_n) (beat_to_channel & line_valid) == '0)
    else $error("R beat and LINE routed to one channel in one cycle");

  assert property (@(posedge clk) disable iff (!rst_n) !(downlink_valid[2] && downlink_valid[3]))
    else $error("channels 2 and 3 given a beat in one cycle on the east bank");

endmodule
