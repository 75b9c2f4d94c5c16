// -----------------------------------------------------------------------------
// zsa_top_link_pipe.sv : register stages on one channel's south links
// -----------------------------------------------------------------------------

module zsa_top_link_pipe
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // OPEN lane
  input  logic                  open_in_valid,
  input  logic                  open_in_store,
  input  logic [ENTRY_BITS-1:0] open_in_entry,
  input  logic [LINE_BITS-1:0]  open_in_line,
  output logic                  open_out_valid,
  output logic                  open_out_store,
  output logic [ENTRY_BITS-1:0] open_out_entry,
  output logic [LINE_BITS-1:0]  open_out_line,

  // Uplink from the channel
  input  logic                  up_req_valid,
  output logic                  up_req_ready,
  input  logic [1:0]            up_req_kind,
  input  logic [ADDR_BITS-1:5]  up_req_addr,
  input  logic [2:0]            up_req_len,
  input  logic [ENTRY_BITS-1:0] up_req_entry,
  input  logic                  up_req_store,
  input  logic                  up_data_valid,
  output logic                  up_data_ready,
  input  logic [DATA_BITS-1:0]  up_data_data,
  input  logic                  up_data_last,

  // Uplink toward the queues in the south band, requests split by kind
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [1:0]            read_kind,
  output logic [ADDR_BITS-1:5]  read_addr,
  output logic [2:0]            read_len,
  output logic [ENTRY_BITS-1:0] read_entry,
  output logic                  write_valid,
  input  logic                  write_ready,
  output logic                  write_close,
  output logic [ADDR_BITS-1:5]  write_addr,
  output logic [2:0]            write_len,
  output logic [ENTRY_BITS-1:0] write_entry,
  output logic                  data_valid,
  input  logic                  data_ready,
  output logic [DATA_BITS-1:0]  data_data,
  output logic                  data_last,

  // Downlink message sources, already routed to this channel
  input  logic                  message_valid,
  input  logic [1:0]            message_kind,
  input  logic [ENTRY_BITS-1:0] message_entry,
  input  logic                  b_valid,
  input  logic [1:0]            b_resp,

  // Downlink messages to the channel
  output logic                  dn_msg_valid,
  output logic [1:0]            dn_msg_kind,
  output logic [ENTRY_BITS-1:0] dn_msg_entry,
  output logic [1:0]            dn_msg_resp
);

  localparam int READ_BITS  = 2 + (ADDR_BITS - 5) + 3 + ENTRY_BITS;
  localparam int WRITE_BITS = 1 + (ADDR_BITS - 5) + 3 + ENTRY_BITS;

  logic                 up_req_write;
  logic                 read_in_ready;
  logic                 write_in_ready;

  // ===========================================================================
  // OPEN lane
  // ===========================================================================

  // Exactly one plain stage, so every channel's OPEN reaches the tracker with
  // the same fixed latency.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_out_valid <= 1'b0;
    end else begin
      open_out_valid <= open_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    open_out_store <= open_in_store;
    open_out_entry <= open_in_entry;
    open_out_line  <= open_in_line;
  end

  // ===========================================================================
  // Uplink stages
  // ===========================================================================

  // Requests that own up_data (WRITE and a store's CLOSE) take the write
  // stage and the rest the read stage. Each stage then has one consumer, so
  // the handshake across the die runs between registers at both ends. A
  // request is taken only while both stages have room, so up_req_ready does
  // not depend on the request's kind.
  assign up_req_write = (up_req_kind == UP_WRITE) | ((up_req_kind == UP_CLOSE) & up_req_store);
  assign up_req_ready = read_in_ready & write_in_ready;

  zsa_top_skid_buffer #(
    .WIDTH (READ_BITS)
  ) u_read_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_enable  (1'b1),
    .in_present (up_req_valid),
    .in_valid   (up_req_valid & ~up_req_write & write_in_ready),
    .in_ready   (read_in_ready),
    .in_data    ({up_req_kind, up_req_addr, up_req_len, up_req_entry}),
    .out_valid  (read_valid),
    .out_ready  (read_ready),
    .out_data   ({read_kind, read_addr, read_len, read_entry})
  );

  // Only WRITE and CLOSE take this stage, so kind bit 1 marks the CLOSE
  zsa_top_skid_buffer #(
    .WIDTH (WRITE_BITS)
  ) u_write_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_enable  (1'b1),
    .in_present (up_req_valid),
    .in_valid   (up_req_valid & up_req_write & read_in_ready),
    .in_ready   (write_in_ready),
    .in_data    ({up_req_kind[1], up_req_addr, up_req_len, up_req_entry}),
    .out_valid  (write_valid),
    .out_ready  (write_ready),
    .out_data   ({write_close, write_addr, write_len, write_entry})
  );

  zsa_top_skid_buffer #(
    .WIDTH (DATA_BITS + 1)
  ) u_data_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_enable  (1'b1),
    .in_present (up_data_valid),
    .in_valid   (up_data_valid),
    .in_ready   (up_data_ready),
    .in_data    ({up_data_data, up_data_last}),
    .out_valid  (data_valid),
    .out_ready  (data_ready),
    .out_data   ({data_data, data_last})
  );

  // ===========================================================================
  // Downlink messages
  // ===========================================================================

  // GO and FREE win over B; the router holds B back when they meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_msg_valid <= 1'b0;
    end else begin
      dn_msg_valid <= message_valid | b_valid;
    end
  end

  always_ff @(posedge clk) begin
    dn_msg_kind  <= message_valid ? message_kind : MSG_B;
    dn_msg_entry <= message_entry;
    dn_msg_resp  <= message_valid ? RESP_OKAY : b_resp;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(message_valid && b_valid))
    else $error("GO or FREE and B routed to one channel in one cycle");

endmodule
