// -----------------------------------------------------------------------------
// zsa_header_request.sv : header request register and close data
// -----------------------------------------------------------------------------

module zsa_header_request
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [1:0]            req_channel,
  input  logic                  req_close,
  input  logic                  req_store,
  input  logic [ENTRY_BITS-1:0] req_entry,
  input  logic [LINE_BITS-1:0]  req_line,
  input  logic [DATA_BITS-1:0]  req_data,

  input  logic                  port_open,
  input  logic                  close_write,
  input  logic                  store_open,
  output logic                  read_open,
  output logic                  read_take,
  output logic                  read_take_close_store,
  output logic                  request_valid,
  output logic [1:0]            request_channel,
  output logic                  request_close,
  output logic                  request_store,
  output logic [ENTRY_BITS-1:0] request_entry,
  output logic [LINE_BITS-1:0]  request_line,
  output logic [DATA_BITS-1:0]  close_data
);

  logic take;
  logic take_close_store;
  logic read_open_next;
  logic request_next;
  logic close_held;
  logic close_held_next;
  logic close_kept;
  (* keep *)
  logic ready_taken;
  (* keep *)
  logic ready_idle;
  logic ready_next;
  logic request_clk;
  logic data_clk;

  // A request is taken into the request register, which sits beside the port,
  // and is read by the SRAMs from there in a cycle with read_open high. The
  // SRAM address and the set decode therefore start at a register.
  assign take             = req_valid & req_ready;
  assign take_close_store = take & req_close & req_store;

  assign read_take             = request_valid & read_open;
  assign read_take_close_store = read_take & request_close & request_store;

  // ===========================================================================
  // Ready
  // ===========================================================================

  // read_open is the lookup's registered accept. A store CLOSE keeps it low in
  // the next cycle, its decide cycle.
  assign read_open_next = port_open & !read_take_close_store;
  assign request_next   = take | (request_valid & !read_open);

  // The close data register holds one store CLOSE from the port to its write,
  // so the port stays closed in between. A later store CLOSE would overwrite
  // the data, and ready cannot depend on the kind of request offered.
  assign close_kept      = close_held & !close_write;
  assign close_held_next = take_close_store | close_kept;

  // Synthesis treats the request pins as early inputs, so the next ready for
  // a cycle with and without a transfer is kept as a net, and the pins meet
  // them in the last gates before the flop
  assign ready_taken = read_open_next & !close_kept;
  assign ready_idle  = (!(request_valid & !read_open) | read_open_next) & !close_kept;
  assign ready_next  = take ? ready_taken & !(req_close & req_store) : ready_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_open     <= 1'b0;
      request_valid <= 1'b0;
      close_held    <= 1'b0;
      req_ready     <= 1'b0;
    end else begin
      read_open     <= read_open_next;
      request_valid <= request_next;
      close_held    <= close_held_next;
      req_ready     <= ready_next;
    end
  end

  // ===========================================================================
  // Request register
  // ===========================================================================

  // Loads in every cycle with req_ready high, so that req_valid stays off the
  // gate's enable. request_valid tells whether it holds a request.
  zsa_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_channel <= req_channel;
    request_close   <= req_close;
    request_store   <= req_store;
    request_entry   <= req_entry;
    request_line    <= req_line;
  end

  // ===========================================================================
  // Close data
  // ===========================================================================

  // Loads in every open cycle while a store entry is allocated, so that the
  // request pins stay off the gate's enable. The port stays closed from a
  // store CLOSE to its write, so the line taken with the CLOSE is written.
  zsa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (req_ready & store_open),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    close_data <= req_data;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(take & request_valid & !read_open))
    else $error("header request register overwritten before it was read");
  assert property (@(posedge clk) disable iff (!rst_n) !(take_close_store & close_held))
    else $error("store CLOSE taken while another holds the close data");
  assert property (@(posedge clk) disable iff (!rst_n) ready_next == ((!request_next | read_open_next) & !close_held_next))
    else $error("header request ready differs from its definition");
  assert property (@(posedge clk) disable iff (!rst_n) !(take_close_store & !store_open))
    else $error("store CLOSE taken while the close data gate is shut");

endmodule
