// -----------------------------------------------------------------------------
// zsa_writeback.sv : header write-back buffer and its L2 writes
// -----------------------------------------------------------------------------

module zsa_writeback
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  capture,
  input  logic                  capture_offer,
  input  logic [LINE_BITS-1:0]  capture_line,
  input  logic [DATA_BITS-1:0]  capture_data,

  output logic                  busy,
  output logic [LINE_BITS-1:0]  line,

  output logic                  mem_aw_valid,
  input  logic                  mem_aw_ready,
  output logic [ADDR_BITS-1:0]  mem_aw_addr,
  output logic                  mem_w_valid,
  input  logic                  mem_w_ready,
  output logic [DATA_BITS-1:0]  mem_w_data,
  input  logic                  mem_b_valid,
  input  logic [1:0]            mem_b_resp,

  output logic                  error_event,
  output logic [ADDR_BITS-1:0]  error_address
);

  logic       gated_clk;
  logic       response_valid;
  logic [1:0] response;

  // ===========================================================================
  // Buffer state
  // ===========================================================================

  // The buffer stays busy until B, so a fill of the same line can wait on it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      mem_aw_valid <= 1'b0;
      mem_w_valid  <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end else if (response_valid) begin
        busy <= 1'b0;
      end

      if (capture) begin
        mem_aw_valid <= 1'b1;
      end else if (mem_aw_ready) begin
        mem_aw_valid <= 1'b0;
      end

      if (capture) begin
        mem_w_valid <= 1'b1;
      end else if (mem_w_ready) begin
        mem_w_valid <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Line address and data
  // ===========================================================================

  // The free buffer takes the data of every compare stage that could write
  // back, so that the enable does not wait for the victim choice
  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (capture_offer & !busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    line       <= capture_line;
    mem_w_data <= capture_data;
  end

  assign mem_aw_addr = {line, 5'd0};

  // ===========================================================================
  // Write response
  // ===========================================================================

  // B is registered at the port and acted on a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mem_b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_b_valid) begin
      response <= mem_b_resp;
    end
  end

  assign error_event   = busy & response_valid & (response != RESP_OKAY);

  assert property (@(posedge clk) disable iff (!rst_n) !(capture & (busy | !capture_offer)))
    else $error("write-back captured outside an offered cycle or into a busy buffer");
  assign error_address = mem_aw_addr;

endmodule
