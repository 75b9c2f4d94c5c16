// -----------------------------------------------------------------------------
// zsa_header_cfg.sv : header control, status and error registers
// -----------------------------------------------------------------------------

module zsa_header_cfg
  import zsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]              cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              cfg_rdata,

  output logic                     flush_start,
  output logic                     flush_invalidate,
  input  logic                     flush_busy,
  input  logic                     flush_done,

  input  logic                     error_event,
  input  logic [ADDR_BITS-1:0]     error_address
);

  localparam logic [CFG_ADDR_BITS-1:0] ADDR_CONTROL     = 8'h00;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_STATUS      = 8'h01;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERR_ADDR_LO = 8'h02;
  localparam logic [CFG_ADDR_BITS-1:0] ADDR_ERR_ADDR_HI = 8'h03;

  logic                     request_valid;
  logic                     request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [2:0]               request_wdata;

  logic                     write_control;
  logic                     write_status;
  logic                     read_request;
  logic                     error_clear;

  logic                     done;
  logic                     error;
  logic [ADDR_BITS-1:0]     error_address_q;
  logic [31:0]              read_value;

  // ===========================================================================
  // Request register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata[2:0];
    end
  end

  assign write_control = request_valid & request_write & (request_addr == ADDR_CONTROL);
  assign write_status  = request_valid & request_write & (request_addr == ADDR_STATUS);
  assign read_request  = request_valid & !request_write;

  // ===========================================================================
  // Flush and invalidate requests
  // ===========================================================================

  // A flush or invalidate written while one is running is dropped
  assign flush_start      = write_control & (request_wdata[0] | request_wdata[1]) & !flush_busy;
  assign flush_invalidate = request_wdata[1];

  // ===========================================================================
  // Status
  // ===========================================================================

  assign error_clear = write_status & request_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      if (flush_start) begin
        done <= 1'b0;
      end else if (flush_done) begin
        done <= 1'b1;
      end
      error <= error_event | (error & !error_clear);
    end
  end

  // First error since the error bit was last clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_address_q <= '0;
    end else if (error_event & (!error | error_clear)) begin
      error_address_q <= error_address;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    case (request_addr)
      ADDR_STATUS:      read_value = {29'd0, error, flush_busy, done};
      ADDR_ERR_ADDR_LO: read_value = error_address_q[31:0];
      ADDR_ERR_ADDR_HI: read_value = {24'd0, error_address_q[ADDR_BITS-1:32]};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_request) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
