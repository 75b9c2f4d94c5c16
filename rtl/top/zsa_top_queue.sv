// -----------------------------------------------------------------------------
// zsa_top_queue.sv : valid/ready queue with a registered head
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

  // The head register holds the oldest entry and the ring holds the rest
  localparam int RING_DEPTH   = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(RING_DEPTH);

  logic [RING_DEPTH-1:0]   ring_valid;
  logic [RING_DEPTH-1:0]   ring_valid_next;
  logic [WIDTH-1:0]        ring_data [RING_DEPTH];
  logic [RING_DEPTH-1:0]   ring_clk;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    ring_empty;
  logic                    ring_push;
  logic                    ring_pop;
  logic                    push;
  logic                    head_free;
  logic                    head_load;
  logic                    out_valid_next;
  logic                    head_clk;
  logic                    head_open;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  // A new entry goes straight to the head register only when the ring is
  // empty, so the head's data select is a register and out_ready reaches
  // nothing but the load enables.
  assign push       = in_valid & in_ready;
  assign head_free  = ~out_valid | out_ready;
  assign ring_empty = ~|ring_valid;
  assign head_load  = head_free & (~ring_empty | push);
  assign ring_pop   = head_free & ~ring_empty;
  assign ring_push  = push & ~(head_free & ring_empty);

  always_comb begin
    ring_valid_next = ring_valid;
    if (ring_push) begin
      ring_valid_next[write_pointer] = 1'b1;
    end
    if (ring_pop) begin
      ring_valid_next[read_pointer] = 1'b0;
    end
  end

  assign out_valid_next = ~head_free | ~ring_empty | push;

  // in_ready and out_valid are registers, as in the skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid    <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      ring_valid <= ring_valid_next;
      if (ring_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(RING_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (ring_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(RING_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      in_ready  <= ~(out_valid_next & (&ring_valid_next));
      out_valid <= out_valid_next;
    end
  end

  // ===========================================================================
  // Ring entries
  // ===========================================================================

  // The gates open on registers alone: out_ready comes from the arbiters'
  // taken flops. The ring entry at the write pointer is free whenever
  // in_ready is high, and the head register whenever head_free is, so an
  // extra load leaves an entry that no valid marks.
  for (genvar i = 0; i < RING_DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    zsa_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (ring_clk[i])
    );

    always_ff @(posedge ring_clk[i]) begin
      data <= in_data;
    end

    assign ring_data[i] = data;
  end

  // ===========================================================================
  // Head register
  // ===========================================================================

  assign head_open = head_free & (~ring_empty | in_valid);

  zsa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_open),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= ring_empty ? in_data : ring_data[read_pointer];
  end

endmodule
