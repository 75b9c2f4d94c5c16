// -----------------------------------------------------------------------------
// zsa_top_request_arbiter.sv : channel LOOKUP and CLOSE onto the header
// -----------------------------------------------------------------------------

module zsa_top_request_arbiter
  import zsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Heads of the channels' read and write request queues
  input  logic [CHANNELS-1:0]                  read_head_valid,
  input  logic [CHANNELS-1:0][1:0]             read_head_kind,
  input  logic [CHANNELS-1:0][ADDR_BITS-1:5]   read_head_addr,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  read_head_entry,
  output logic [CHANNELS-1:0]                  read_head_pop,
  input  logic [CHANNELS-1:0]                  write_head_valid,
  input  logic [CHANNELS-1:0]                  write_head_close,
  input  logic [CHANNELS-1:0][ADDR_BITS-1:5]   write_head_addr,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  write_head_entry,
  output logic [CHANNELS-1:0]                  write_head_pop,
  input  logic [CHANNELS-1:0]                  data_valid,
  input  logic [CHANNELS-1:0][DATA_BITS-1:0]   data_data,
  input  logic [CHANNELS-1:0]                  data_last,
  input  logic [CHANNELS-1:0]                  write_pending,
  output logic [CHANNELS-1:0]                  data_pop,

  // Header request port
  output logic                                 req_valid,
  input  logic                                 req_ready,
  output logic [1:0]                           req_channel,
  output logic                                 req_close,
  output logic                                 req_store,
  output logic [ENTRY_BITS-1:0]                req_entry,
  output logic [LINE_BITS-1:0]                 req_line,
  output logic [DATA_BITS-1:0]                 req_data
);

  logic [CHANNELS-1:0] read_lookup;
  logic [CHANNELS-1:0] read_close;
  logic [CHANNELS-1:0] read_eligible;
  logic [CHANNELS-1:0] store_close;
  logic [CHANNELS-1:0] store_eligible;
  logic [CHANNELS-1:0] header_request;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0][LINE_BITS-1:0]  channel_line;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0] channel_entry;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] taken;
  logic [CHANNELS-1:0] read_taken;
  logic [CHANNELS-1:0] store_taken;
  logic                stage_ready;
  logic                request_open;
  logic                request_clk;
  logic [1:0]          grant_channel;
  logic                grant_close;
  logic                grant_store;
  logic [ENTRY_BITS-1:0] grant_entry;
  logic [LINE_BITS-1:0]  grant_line;
  logic [DATA_BITS-1:0]  grant_data;

  // ===========================================================================
  // Eligibility
  // ===========================================================================

  // A store's CLOSE goes only with its header line. It waits in the write
  // queue behind the channel's earlier WRITEs, and once those have been
  // granted and their W beats have left, the line is at the head of the data
  // stage. LOOKUP and a load's CLOSE come from the read queue. When both heads
  // of one channel are eligible the store's CLOSE goes first. Neither can
  // starve the other, because every store's CLOSE needs a line of its own.
  // A head taken in the previous cycle is popped only now, so it is not
  // eligible again until the next cycle.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_eligible
    assign read_lookup[k]    = read_head_kind[k] == UP_LOOKUP;
    assign read_close[k]     = read_head_kind[k] == UP_CLOSE;
    assign read_eligible[k]  = read_head_valid[k] & (read_lookup[k] | read_close[k]) & ~read_taken[k];
    assign store_close[k]    = write_head_valid[k] & write_head_close[k] & ~store_taken[k];
    assign store_eligible[k] = store_close[k] & data_valid[k] & ~write_pending[k];
    assign header_request[k] = read_eligible[k] | store_close[k];
    assign eligible[k]       = read_eligible[k] | store_eligible[k];
    assign channel_line[k]   = store_eligible[k] ? write_head_addr[k] : read_head_addr[k];
    assign channel_entry[k]  = store_eligible[k] ? write_head_entry[k] : read_head_entry[k];
  end

  // ===========================================================================
  // Round robin
  // ===========================================================================

  zsa_top_round_robin #(
    .REQUESTERS (CHANNELS)
  ) u_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .accept  (stage_ready),
    .grant   (grant)
  );

  assign taken = grant & {CHANNELS{stage_ready}};

  // The heads are popped from registers in the cycle after the grant, because
  // the heads lie across the south band from the arbiter. No other unit pops
  // a taken head meanwhile: the AXI arbiter takes only READ and WRITE heads,
  // and it has no W burst of that channel left once a store's CLOSE is
  // eligible.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken  <= '0;
      store_taken <= '0;
    end else begin
      read_taken  <= taken & ~store_eligible;
      store_taken <= taken & store_eligible;
    end
  end

  assign read_head_pop  = read_taken;
  assign write_head_pop = store_taken;
  assign data_pop       = store_taken;

  // ===========================================================================
  // Payload select
  // ===========================================================================

  always_comb begin
    grant_channel = '0;
    grant_close   = 1'b0;
    grant_store   = 1'b0;
    grant_entry   = '0;
    grant_line    = '0;
    grant_data    = '0;
    for (int k = 0; k < CHANNELS; k++) begin
      grant_channel = grant_channel | ({2{grant[k]}} & 2'(k));
      grant_close   = grant_close | (grant[k] & (store_eligible[k] | read_close[k]));
      grant_store   = grant_store | (grant[k] & store_eligible[k]);
      grant_entry   = grant_entry | ({ENTRY_BITS{grant[k]}} & channel_entry[k]);
      grant_line    = grant_line | ({LINE_BITS{grant[k]}} & channel_line[k]);
      grant_data    = grant_data | ({DATA_BITS{grant[k]}} & data_data[k]);
    end
  end

  // ===========================================================================
  // Request register
  // ===========================================================================

  // One register, refilled in the cycle the header takes it. req_ready comes
  // from a header register, so the refill path is short.
  assign stage_ready = ~req_valid | req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (stage_ready) begin
      req_valid <= |eligible;
    end
  end

  // The payload loads whenever the register is free and any head is valid,
  // so that the gate opens on registers alone and the eligibility logic
  // stays off it. req_valid alone marks a request.
  assign request_open = stage_ready & ((|read_head_valid) | (|write_head_valid));

  zsa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_open),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_channel <= grant_channel;
    req_close   <= grant_close;
    req_store   <= grant_store;
    req_entry   <= grant_entry;
    req_line    <= grant_line;
    req_data    <= grant_data;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  for (genvar k = 0; k < CHANNELS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !data_pop[k] || (data_valid[k] && data_last[k]))
      else $error("channel %0d store CLOSE took a beat that is not a header line", k);

    assert property (@(posedge clk) disable iff (!rst_n) !write_head_pop[k] || (write_head_valid[k] && write_head_close[k]))
      else $error("channel %0d store CLOSE left the write queue before its pop", k);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !read_head_pop[k] || (read_head_valid[k] && (read_lookup[k] || read_close[k])))
      else $error("channel %0d LOOKUP or CLOSE left the read queue before its pop", k);

    assert property (@(posedge clk) disable iff (!rst_n) !(read_head_pop[k] && write_head_pop[k]))
      else $error("channel %0d read and write heads both taken by the header", k);
  end

endmodule
