// -----------------------------------------------------------------------------
// zsa_top_request_arbiter.sv : channel LOOKUP and CLOSE onto the header
// -----------------------------------------------------------------------------

module zsa_top_request_arbiter
  import zsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Heads of the channels' uplinks
  input  logic [CHANNELS-1:0]                  request_valid,
  input  logic [CHANNELS-1:0][1:0]             request_kind,
  input  logic [CHANNELS-1:0][ADDR_BITS-1:5]   request_addr,
  input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  request_entry,
  input  logic [CHANNELS-1:0]                  request_store,
  input  logic [CHANNELS-1:0]                  data_valid,
  input  logic [CHANNELS-1:0][DATA_BITS-1:0]   data_data,
  input  logic [CHANNELS-1:0]                  write_pending,
  output logic [CHANNELS-1:0]                  request_pop,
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

  logic [CHANNELS-1:0] is_lookup;
  logic [CHANNELS-1:0] is_close;
  logic [CHANNELS-1:0] header_request;
  logic [CHANNELS-1:0][LINE_BITS-1:0] request_line;
  logic [CHANNELS-1:0] eligible;
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] taken;
  logic                stage_ready;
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

  // A store's CLOSE goes only with its header line. That line is at the head of
  // the channel's data stage once the W beats of the channel's earlier writes
  // have left, and no later write can pass the CLOSE on the request stream.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_eligible
    assign is_lookup[k]      = request_kind[k] == UP_LOOKUP;
    assign is_close[k]       = request_kind[k] == UP_CLOSE;
    assign header_request[k] = request_valid[k] & (is_lookup[k] | is_close[k]);
    assign request_line[k]   = request_addr[k];
    assign eligible[k]       = request_valid[k]
                             & (is_lookup[k]
                                | (is_close[k]
                                   & (~request_store[k] | (data_valid[k] & ~write_pending[k]))));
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

  assign taken       = grant & {CHANNELS{stage_ready}};
  assign request_pop = taken;
  assign data_pop    = taken & is_close & request_store;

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
      grant_close   = grant_close | (grant[k] & is_close[k]);
      grant_store   = grant_store | (grant[k] & is_close[k] & request_store[k]);
      grant_entry   = grant_entry | ({ENTRY_BITS{grant[k]}} & request_entry[k]);
      grant_line    = grant_line | ({LINE_BITS{grant[k]}} & request_line[k]);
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

  // The payload loads whenever a head holds a LOOKUP or CLOSE, eligible or
  // not, so that the eligibility logic stays off the gate's enable.
  zsa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (stage_ready & (|header_request)),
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

endmodule
