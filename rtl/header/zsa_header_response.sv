// -----------------------------------------------------------------------------
// zsa_header_response.sv : header response arbiter and output register
// -----------------------------------------------------------------------------

module zsa_header_response
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hit_valid,
  input  logic [1:0]            hit_channel,
  input  logic [ENTRY_BITS-1:0] hit_entry,
  input  logic [DATA_BITS-1:0]  hit_data,
  input  logic                  line_slot,

  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [1:0]            fill_channel,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [DATA_BITS-1:0]  fill_data,

  input  logic                  message_valid,
  output logic                  message_ready,
  input  logic [1:0]            message_kind,
  input  logic [1:0]            message_channel,
  input  logic [ENTRY_BITS-1:0] message_entry,

  output logic                  hold_valid,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [1:0]            rsp_channel,
  output logic [1:0]            rsp_kind,
  output logic [ENTRY_BITS-1:0] rsp_entry,
  output logic [DATA_BITS-1:0]  rsp_data
);

  logic                  rsp_free;
  logic                  send_hold;
  logic                  send_hit;
  logic                  keep_hit;
  logic                  send_other;
  logic                  load_data;

  logic [1:0]            hold_channel;
  logic [ENTRY_BITS-1:0] hold_entry;
  logic [DATA_BITS-1:0]  hold_data;

  logic                  hold_clk;
  logic                  data_clk;

  // ===========================================================================
  // Source selection
  // ===========================================================================

  // A LINE from the lookup cannot wait, because the SRAM output lasts one
  // cycle. It takes the output register or the hold register, and the lookup
  // issues no further LOOKUP while the hold register is full.
  assign rsp_free      = !rsp_valid | rsp_ready;
  assign send_hold     = hold_valid & rsp_free;
  assign send_hit      = hit_valid & !hold_valid & rsp_free;
  assign keep_hit      = hit_valid & !send_hit;
  assign send_other    = rsp_free & !hold_valid & !line_slot;
  assign fill_ready    = send_other;
  assign message_ready = send_other & !fill_valid;
  assign load_data     = send_hold | send_hit | (send_other & fill_valid);

  // ===========================================================================
  // Hold register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= keep_hit | (hold_valid & !send_hold);
    end
  end

  zsa_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (keep_hit),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_channel <= hit_channel;
    hold_entry   <= hit_entry;
    hold_data    <= hit_data;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid   <= 1'b0;
      rsp_channel <= '0;
      rsp_kind    <= '0;
      rsp_entry   <= '0;
    end else if (send_hold) begin
      rsp_valid   <= 1'b1;
      rsp_channel <= hold_channel;
      rsp_kind    <= MSG_LINE;
      rsp_entry   <= hold_entry;
    end else if (send_hit) begin
      rsp_valid   <= 1'b1;
      rsp_channel <= hit_channel;
      rsp_kind    <= MSG_LINE;
      rsp_entry   <= hit_entry;
    end else if (send_other & fill_valid) begin
      rsp_valid   <= 1'b1;
      rsp_channel <= fill_channel;
      rsp_kind    <= MSG_LINE;
      rsp_entry   <= fill_entry;
    end else if (send_other & message_valid) begin
      rsp_valid   <= 1'b1;
      rsp_channel <= message_channel;
      rsp_kind    <= message_kind;
      rsp_entry   <= message_entry;
    end else if (rsp_free) begin
      rsp_valid   <= 1'b0;
    end
  end

  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (send_hold) begin
      rsp_data <= hold_data;
    end else if (send_hit) begin
      rsp_data <= hit_data;
    end else begin
      rsp_data <= fill_data;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(hit_valid & hold_valid & !rsp_free))
    else $error("header LINE lost: output and hold registers both full");

endmodule
