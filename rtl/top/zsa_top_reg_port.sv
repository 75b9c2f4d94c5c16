// -----------------------------------------------------------------------------
// zsa_top_reg_port.sv : four-phase register port on reg_clk
// -----------------------------------------------------------------------------

module zsa_top_reg_port
  import zsa_pkg::*;
(
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // Register port
  input  logic                     reg_req,
  output logic                     reg_ack,
  input  logic                     reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic [31:0]              reg_rdata,

  // Toward the core domain
  output logic                     request_level,
  output logic                     held_write,
  output logic [REG_ADDR_BITS-1:0] held_addr,
  output logic [31:0]              held_wdata,

  // From the core domain
  input  logic                     acknowledge_level,
  input  logic [31:0]              read_data,
  input  logic                     core_ready
);

  logic        port_reset_n;
  logic        core_reset_n;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic        core_up;
  logic        start;
  logic        complete;
  logic        orphan;
  logic        answer;
  logic        ack_register;
  logic        ack_next;
  logic        held_clk;
  logic        read_clk;

  // ===========================================================================
  // Resets and synchronizers
  // ===========================================================================

  zsa_reset_sync u_port_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst_n       (port_reset_n)
  );

  // The core reset is seen here at once through its own synchronizer, and its
  // end only after the core domain reports that it runs again.
  zsa_reset_sync u_core_reset_sync (
    .clk         (reg_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_reset_n)
  );

  zsa_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (reg_clk),
    .d   ({acknowledge_level, core_ready}),
    .q   ({acknowledge_sync, core_ready_sync})
  );

  assign core_up = core_reset_n & core_ready_sync;

  // ===========================================================================
  // Handshake
  // ===========================================================================

  // The internal request and acknowledge levels form their own four-phase
  // handshake, so a new request waits until the core side has dropped the
  // acknowledge of the previous one. An answer counts only while the core
  // domain is up: a request that meets a core reset stays standing and is
  // performed again after it. When core_reset_n rises, the synchronizer
  // holds no acknowledge from before the reset, because the core side drops
  // it by the third clk edge of a reset that lasts at least three cycles.
  assign start    = port_reset_n & reg_req & ~request_level & ~ack_register & ~acknowledge_sync;
  assign complete = request_level & acknowledge_sync & core_up;
  assign answer   = complete & ~orphan & port_reset_n;

  // Only when both domains are in reset is the request withdrawn, which also
  // gives the level its power-up value.
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      request_level <= 1'b0;
    end else if (!port_reset_n && !core_up) begin
      request_level <= 1'b0;
    end else if (start) begin
      request_level <= 1'b1;
    end
  end

  // A port reset leaves an open request standing until the core side answers
  // it, and that answer raises no reg_ack, since it belongs to the request
  // that the reset withdrew.
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      orphan <= 1'b0;
    end else if (!port_reset_n) begin
      orphan <= request_level & core_up;
    end
  end

  always_comb begin
    ack_next = ack_register;
    if (answer) begin
      ack_next = 1'b1;
    end else if (!reg_req) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!port_reset_n) begin
      ack_register <= 1'b0;
    end else begin
      ack_register <= ack_next;
    end
  end

  // reg_ack is its own register, gated by both resets at its input, so it
  // falls at the first reg_clk edge of either reset and rises again with
  // the core domain if the answer is still standing.
  always_ff @(posedge reg_clk) begin
    reg_ack <= ack_next & port_reset_n & core_up;
  end

  // ===========================================================================
  // Held request and read data
  // ===========================================================================

  zsa_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // read_data is stable from before the acknowledge level rose
  zsa_clock_gate u_read_gate (
    .clk         (reg_clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_data;
  end

endmodule
