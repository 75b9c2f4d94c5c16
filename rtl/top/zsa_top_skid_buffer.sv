// -----------------------------------------------------------------------------
// zsa_top_skid_buffer.sv : two-entry valid/ready register stage
// -----------------------------------------------------------------------------

module zsa_top_skid_buffer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_enable,

  input  logic             in_present,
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

  // in_ready and out_valid are registers, so out_ready never reaches the
  // producer, in_valid never reaches the consumer, and the data banks are
  // enabled from the input side alone. The head entry is valid whenever
  // either entry is. in_enable gates in_ready at its register input, for a
  // stage that drives a top port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
      in_ready      <= in_enable & ~&entry_valid_next;
      out_valid     <= |entry_valid_next;
    end
  end

  // ===========================================================================
  // Data entries
  // ===========================================================================

  // Each gate opens on registers alone, since in_present is high whenever
  // in_valid may be. The entry at the write pointer is free whenever in_ready
  // is high, so an extra load leaves a beat that no valid marks.
  zsa_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (in_present & in_ready & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  zsa_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_present & in_ready & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0_data <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1_data <= in_data;
  end

  assign out_data = read_pointer ? entry1_data : entry0_data;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !in_valid || in_present)
    else $error("in_valid without in_present");

endmodule
