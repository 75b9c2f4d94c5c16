// -----------------------------------------------------------------------------
// zsa_top_port_stage.sv : valid/ready stage with registered outputs
// -----------------------------------------------------------------------------

module zsa_top_port_stage #(
  parameter int WIDTH       = 1,
  parameter bit READY_FLOPS = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,

  input  logic             in_present,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             out_free;
  logic             out_load;
  logic             spare_load;
  logic             out_valid_next;
  logic             spare_valid_next;
  logic             out_open;
  logic             spare_open;
  logic             out_clk;
  logic             spare_clk;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  // The output register always holds the oldest beat. A beat that arrives
  // while the port stalls waits in the spare register, so in_ready is a
  // register and the stage passes one beat per cycle.
  assign push       = in_valid & in_ready;
  assign out_free   = ~out_valid | out_ready;
  assign out_load   = out_free & (spare_valid | push);
  assign spare_load = push & ~out_free;

  always_comb begin
    if (out_free) begin
      out_valid_next   = spare_valid | push;
      spare_valid_next = 1'b0;
    end else begin
      out_valid_next   = 1'b1;
      spare_valid_next = spare_valid | push;
    end
  end

  // The port gate sits on the register input, so the port drops at the
  // first clock edge of a reset and never reaches the port combinationally.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      out_valid   <= port_enable & out_valid_next;
      spare_valid <= spare_valid_next;
      in_ready    <= ~spare_valid_next;
    end
  end

  // ===========================================================================
  // Data registers
  // ===========================================================================

  // A gate is clocked well ahead of its flops, so both gates open on
  // registers alone. in_present is a register that is high whenever in_valid
  // may be. The spare register is free whenever in_ready is high, and an
  // extra load of either register leaves a beat that no valid marks.
  assign spare_open = in_present & in_ready & out_valid;

  zsa_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_open),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // With out_ready from flops (READY_FLOPS) the gate also waits for a free
  // output register. Otherwise out_ready may come from a port or through
  // other logic, and the exact load selects the data input instead.
  if (READY_FLOPS) begin : g_ready_flops
    assign out_open = out_free & (spare_valid | in_present);

    always_ff @(posedge out_clk) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end else begin : g_ready_logic
    assign out_open = spare_valid | in_present;

    always_ff @(posedge out_clk) begin
      if (out_load) begin
        out_data <= spare_valid ? spare_data : in_data;
      end
    end
  end

  zsa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_open),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || in_present)
    else $error("in_valid without in_present");

endmodule
