// -----------------------------------------------------------------------------
// zsa_top_queue.sv : valid/ready queue with registered handshake
// -----------------------------------------------------------------------------

module zsa_top_queue #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 4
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

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]        entry_valid;
  logic [DEPTH-1:0]        entry_valid_next;
  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    push;
  logic                    pop;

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

  // in_ready and out_valid are registers, as in the skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      entry_valid   <= entry_valid_next;
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      in_ready      <= ~&entry_valid_next;
      out_valid     <= |entry_valid_next;
    end
  end

  // ===========================================================================
  // Data entries
  // ===========================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    zsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end

    assign entry_data[i] = data;
  end

  assign out_data = entry_data[read_pointer];

endmodule
