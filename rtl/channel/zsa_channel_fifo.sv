// -----------------------------------------------------------------------------
// zsa_channel_fifo.sv : shift FIFO with its head in a register
// -----------------------------------------------------------------------------

module zsa_channel_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [DEPTH-1:0] valid
);

  logic [WIDTH-1:0] entry [DEPTH];

  // Entries fill from index 0, so valid is a thermometer code. A push lands
  // in the lowest free entry after this cycle's pop. The data select of an
  // entry is the registered valid bit above it, and a pop opens every valid
  // entry, so that a handshake port reaches only the valid bits and, through
  // one gate, the clock-gate enables. An entry that empties may load a stale
  // value, which its valid bit hides.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             above;
    logic             below;
    logic             load_here;
    logic [WIDTH-1:0] next_data;

    if (i + 1 < DEPTH) begin : g_inner
      assign above     = valid[i+1];
      assign next_data = entry[i+1];
    end else begin : g_last
      assign above     = 1'b0;
      assign next_data = push_data;
    end

    if (i == 0) begin : g_first
      assign below = 1'b1;
    end else begin : g_rest
      assign below = valid[i-1];
    end

    assign load_here = push && (pop ? (valid[i] && !above) : (below && !valid[i]));

    zsa_channel_register_bank #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  ((pop && valid[i]) || (push && below && !valid[i])),
      .d       (above ? next_data : push_data),
      .q       (entry[i])
    );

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

  assign head = entry[0];

endmodule
