// -----------------------------------------------------------------------------
// zsa_top_round_robin.sv : round-robin grant among N requesters
// -----------------------------------------------------------------------------

module zsa_top_round_robin #(
  parameter int REQUESTERS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  accept,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] masked_request;

  // Lowest requester at or above the pointer, else the lowest of all
  assign masked_request = request & priority_mask;
  assign grant = (|masked_request) ? (masked_request & (~masked_request + 1'b1))
                                   : (request & (~request + 1'b1));

  // Pointer moves past the requester that was served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (accept && (|request)) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
