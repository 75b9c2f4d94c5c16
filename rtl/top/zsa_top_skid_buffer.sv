// -----------------------------------------------------------------------------
// zsa_top_skid_buffer.sv : two-entry valid/ready register stage
// -----------------------------------------------------------------------------

module zsa_top_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [WIDTH-1:0] entry0_data;
  logic [WIDTH-1:0] entry1_data;
  logic [1:0]       entry_clk;
  logic             write_pointer;
  logic             read_pointer;
  logic             push;
  logic             pop;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  always_comb begin
    entry_valid_next = entry_valid;
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
  end

  // in_ready is a register, so out_ready never reaches the producer and the
  // data banks are enabled from the input side alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= ~&entry_valid_next;
    end
  end

  // ===========================================================================
  // Data entries
  // ===========================================================================

  zsa_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  zsa_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= in_data;
  end

  assign out_valid = entry_valid[read_pointer];
  assign out_data  = read_pointer ? entry1_data : entry0_data;

endmodule
