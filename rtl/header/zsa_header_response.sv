// -----------------------------------------------------------------------------
// zsa_header_response.sv : header response arbiter and skid output register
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
  output logic                  send_ok,

  input  logic                  fill_valid,
  input  logic                  fill_offer,
  output logic                  fill_ready,
  input  logic [1:0]            fill_channel,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic [DATA_BITS-1:0]  fill_data,

  input  logic                  message_valid,
  output logic                  message_ready,
  input  logic [1:0]            message_kind,
  input  logic [1:0]            message_channel,
  input  logic [ENTRY_BITS-1:0] message_entry,

  output logic                  rsp_valid,
  input  logic                  rsp_ready,
  output logic [1:0]            rsp_channel,
  output logic [1:0]            rsp_kind,
  output logic [ENTRY_BITS-1:0] rsp_entry,
  output logic [DATA_BITS-1:0]  rsp_data
);

  logic                  push;
  logic                  out_load;
  logic                  out_pending;
  (* keep *)
  logic                  take_ready;
  (* keep *)
  logic                  take_stall;
  logic                  out_take;
  logic [1:0]            next_channel;
  logic [1:0]            next_kind;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [DATA_BITS-1:0]  next_data;

  logic                  skid_valid;
  logic [1:0]            skid_channel;
  logic [1:0]            skid_kind;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [DATA_BITS-1:0]  skid_data;

  logic                  skid_clk;
  logic                  data_clk;

  // ===========================================================================
  // Source selection
  // ===========================================================================

  // The sources see only the skid register's state, never rsp_ready. A
  // LOOKUP in the compare stage keeps the slot, because whether it hits is
  // known too late for the other sources to wait on it.
  assign send_ok       = !skid_valid;
  assign fill_ready    = send_ok & !line_slot;
  assign message_ready = send_ok & !line_slot & !fill_valid;
  assign push          = hit_valid | (fill_ready & fill_valid) | (message_ready & message_valid);

  always_comb begin
    if (line_slot) begin
      next_channel = hit_channel;
      next_kind    = MSG_LINE;
      next_entry   = hit_entry;
      next_data    = hit_data;
    end else if (fill_valid) begin
      next_channel = fill_channel;
      next_kind    = MSG_LINE;
      next_entry   = fill_entry;
      next_data    = fill_data;
    end else begin
      next_channel = message_channel;
      next_kind    = message_kind;
      next_entry   = message_entry;
      next_data    = fill_data;
    end
  end

  // ===========================================================================
  // Skid register
  // ===========================================================================

  // Takes what is sent while the output register is stalled
  assign out_load = !rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !out_load & (skid_valid | push);
    end
  end

  // The enables take the fill's registered offer in place of fill_valid,
  // which is decoded from the waiting entries too late for a clock gate. The
  // skid register may then load in a cycle that pushes nothing, and is read
  // only after a push.
  zsa_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (send_ok & (line_slot | fill_offer | message_valid)),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_channel <= next_channel;
    skid_kind    <= next_kind;
    skid_entry   <= next_entry;
    skid_data    <= next_data;
  end

  // ===========================================================================
  // Output register
  // ===========================================================================

  // rsp_ready reaches the valid flop and the output register's load select only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else if (out_load) begin
      rsp_valid <= skid_valid | push;
    end
  end

  // The gate opens on anything to send, from registers, and the output
  // register loads only with out_load, so it holds through a stall.
  // Synthesis treats rsp_ready as an early input, so the load conditions for
  // either value of it are kept as nets, and rsp_ready picks one of them in
  // the last gate before the select tree.
  assign out_pending = skid_valid | line_slot | fill_valid | message_valid;
  assign take_ready  = !rst_n | out_pending;
  assign take_stall  = !rst_n | !rsp_valid & out_pending;
  assign out_take    = rsp_ready ? take_ready : take_stall;

  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (!rst_n | skid_valid | line_slot | fill_offer | message_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      rsp_channel <= '0;
      rsp_kind    <= '0;
      rsp_entry   <= '0;
    end else if (out_take) begin
      if (skid_valid) begin
        rsp_channel <= skid_channel;
        rsp_kind    <= skid_kind;
        rsp_entry   <= skid_entry;
      end else begin
        rsp_channel <= next_channel;
        rsp_kind    <= next_kind;
        rsp_entry   <= next_entry;
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (out_take) begin
      if (skid_valid) begin
        rsp_data <= skid_data;
      end else begin
        rsp_data <= next_data;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(push & skid_valid))
    else $error("header response sent while the skid register is full");
  assert property (@(posedge clk) disable iff (!rst_n) !(fill_valid & !fill_offer))
    else $error("fill LINE offered without the fill's registered offer");

endmodule
