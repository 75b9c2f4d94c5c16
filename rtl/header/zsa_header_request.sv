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
  input  logic                  req_close,
  input  logic                  req_store,
  input  logic [DATA_BITS-1:0]  req_data,

  input  logic                  port_open,
  output logic                  take,
  output logic                  take_close_store,
  output logic [DATA_BITS-1:0]  close_data
);

  logic data_clk;

  // req_ready is the registered accept: a request offered while it is high is
  // read by the SRAMs in that cycle, so the lookup decides it a cycle ahead
  assign take             = req_valid & req_ready;
  assign take_close_store = take & req_close & req_store;

  // ===========================================================================
  // Ready
  // ===========================================================================

  // A store CLOSE keeps the port closed in the next cycle, its decide cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= port_open & !take_close_store;
    end
  end

  // ===========================================================================
  // Close data
  // ===========================================================================

  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take_close_store),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    close_data <= req_data;
  end

endmodule
