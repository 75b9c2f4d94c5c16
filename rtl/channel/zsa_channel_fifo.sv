// -----------------------------------------------------------------------------
// zsa_channel_fifo.sv : FIFO with its head in a register
// -----------------------------------------------------------------------------

module zsa_channel_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_allowed,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] valid
);

  localparam int BODY         = DEPTH - 1;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;

  // ===========================================================================
  // Occupancy
  // ===========================================================================

  // valid is a thermometer code of the entries held, the head included
  for (genvar i = 0; i < DEPTH; i++) begin : g_valid
    logic above;
    logic below;
    logic load_here;

    if (i + 1 < DEPTH) begin : g_inner
      assign above = valid[i+1];
    end else begin : g_last
      assign above = 1'b0;
    end

    if (i == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_rest
      assign below = valid[i-1];
    end

    assign load_here = push && (pop ? (valid[i] && !above) : (below && !valid[i]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
      end else if (pop) begin
        valid[i] <= above || load_here;
      end else begin
        valid[i] <= valid[i] || load_here;
      end
    end
  end

  // ===========================================================================
  // Body
  // ===========================================================================

  // Entries behind the head sit in a ring that never shifts, so that a pop
  // moves only the head and the read pointer. Every push while the head is
  // valid is written at the write pointer. A push that a pop takes straight
  // into the head is written too, and the read pointer skips it.
  logic [WIDTH-1:0]        body [BODY];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    body_write;
  logic                    body_read;

  assign body_write = push && valid[0];
  assign body_read  = pop && valid[0] && (valid[1] || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (body_write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(BODY - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (body_read) begin
        read_pointer <= (read_pointer == POINTER_BITS'(BODY - 1)) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // The entry at the write pointer is free unless the FIFO is full, so it is
  // clocked in every cycle that may push and takes push_data without a hold
  // select. Only the pointer follows the push itself.
  for (genvar k = 0; k < BODY; k++) begin : g_body
    zsa_channel_register_bank #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push_allowed && valid[0] && !valid[DEPTH-1] && write_pointer == POINTER_BITS'(k)),
      .d       (push_data),
      .q       (body[k])
    );
  end

  // ===========================================================================
  // Head
  // ===========================================================================

  // Push and pop come from handshake ports and arbiters, which are too late
  // for a gate enable clocked ahead of its flops. The head's gate opens from
  // registers alone, and pop is the last select in front of its flops.
  logic [WIDTH-1:0] on_pop;
  logic [WIDTH-1:0] on_stay;

  assign on_pop  = valid[1] ? body[read_pointer] : push_data;
  assign on_stay = (push && !valid[0]) ? push_data : head;

  zsa_channel_register_bank #(
    .WIDTH (WIDTH)
  ) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (valid[0] || push_allowed),
    .d       (pop ? on_pop : on_stay),
    .q       (head)
  );

  // A push outside push_allowed would be lost behind a closed gate, and one
  // into a full FIFO would overwrite the oldest entry of the body
  assert property (@(posedge clk) disable iff (!rst_n) !push || push_allowed)
    else $error("zsa_channel_fifo: push without push_allowed");
  assert property (@(posedge clk) disable iff (!rst_n) !pop || valid[0])
    else $error("zsa_channel_fifo: pop of an empty FIFO");
  assert property (@(posedge clk) disable iff (!rst_n) !(push && valid[DEPTH-1]))
    else $error("zsa_channel_fifo: push into a full FIFO");

endmodule
