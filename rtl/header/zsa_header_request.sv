// -----------------------------------------------------------------------------
// zsa_header_request.sv : header request port and close data register
// -----------------------------------------------------------------------------

module zsa_header_request
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_channel,
  input  logic                  req_close,
  input  logic                  req_store,
  input  logic [ENTRY_BITS-1:0] req_entry,
  input  logic [LINE_BITS-1:0]  req_line,
  input  logic [DATA_BITS-1:0]  req_data,

  output logic                  head_valid,
  output logic [1:0]            head_channel,
  output logic                  head_close,
  output logic                  head_store,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [LINE_BITS-1:0]  head_line,
  input  logic                  head_take,

  output logic [DATA_BITS-1:0]  close_data,
  input  logic                  close_done
);

  logic                  take;
  logic                  take_close_store;

  logic                  pend_valid;
  logic [1:0]            pend_channel;
  logic                  pend_close;
  logic                  pend_store;
  logic [ENTRY_BITS-1:0] pend_entry;
  logic [LINE_BITS-1:0]  pend_line;
  logic                  pend_valid_next;

  logic                  data_busy;
  logic                  data_busy_next;
  logic                  data_clk;

  assign take             = req_valid & req_ready;
  assign take_close_store = take & req_close & req_store;

  // ===========================================================================
  // Head of the request stream
  // ===========================================================================

  // The port feeds the lookup directly when nothing waits, so a request that
  // meets an idle pipeline reaches the SRAM address pins in the cycle it arrives
  assign head_valid   = pend_valid | take;
  assign head_channel = pend_valid ? pend_channel : req_channel;
  assign head_close   = pend_valid ? pend_close   : req_close;
  assign head_store   = pend_valid ? pend_store   : req_store;
  assign head_entry   = pend_valid ? pend_entry   : req_entry;
  assign head_line    = pend_valid ? pend_line    : req_line;

  // ===========================================================================
  // Pending request
  // ===========================================================================

  assign pend_valid_next = pend_valid ? !head_take : (take & !head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= pend_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!pend_valid & take) begin
      pend_channel <= req_channel;
      pend_close   <= req_close;
      pend_store   <= req_store;
      pend_entry   <= req_entry;
      pend_line    <= req_line;
    end
  end

  // ===========================================================================
  // Close data
  // ===========================================================================

  // One line register serves every store CLOSE, so the port stays closed from
  // taking a store CLOSE until its line is written
  assign data_busy_next = take_close_store | (data_busy & !close_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_busy <= 1'b0;
    end else begin
      data_busy <= data_busy_next;
    end
  end

  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take_close_store),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    close_data <= req_data;
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= !pend_valid_next & !data_busy_next;
    end
  end

endmodule
