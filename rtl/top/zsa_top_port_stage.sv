// -----------------------------------------------------------------------------
// zsa_top_port_stage.sv : valid/ready stage with registered outputs
// -----------------------------------------------------------------------------

module zsa_top_port_stage #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,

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

  zsa_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  zsa_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
