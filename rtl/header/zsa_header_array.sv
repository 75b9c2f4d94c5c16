// -----------------------------------------------------------------------------
// zsa_header_array.sv : header cache tag and data SRAMs
// -----------------------------------------------------------------------------

// Kept as its own level through synthesis, so that the address gate and mux
// before the macro pins are not merged into the pipeline's logic
(* keep_hierarchy *)
module zsa_header_array
  import zsa_pkg::*;
(
  input  logic                      clk,

  input  logic                      request_valid,
  input  logic                      request_open,
  input  logic [7:0]                request_set,

  input  logic                      read,
  input  logic [1:0]                write,
  input  logic [7:0]                set,
  output logic [7:0]                address,
  input  logic [26:0]               write_tag,
  input  logic [DATA_BITS-1:0]      write_data,

  output logic [1:0][26:0]          read_tag,
  output logic [1:0][DATA_BITS-1:0] read_data
);

  localparam int HALF = DATA_BITS / 2;

  logic             request;
  logic [1:0]       enable;
  logic [1:0][31:0] tag_word;

  // ===========================================================================
  // Port
  // ===========================================================================

  // The request register's valid meets the registered accept in one gate
  // before the macro pins, and its set passes one mux. An empty request
  // register drives address zero rather than whatever its line holds. A read
  // enables every macro, a write only those of its way.
  assign request   = request_valid & request_open;
  assign enable[0] = request | read | write[0];
  assign enable[1] = request | read | write[1];
  assign address   = request_open ? (request_set & {8{request_valid}}) : set;

  // ===========================================================================
  // Data halves
  // ===========================================================================

  zsa_sram_256x128 u_way0_low (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write[0]),
    .addr  (address),
    .wdata (write_data[HALF-1:0]),
    .rdata (read_data[0][HALF-1:0])
  );

  zsa_sram_256x128 u_way1_low (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write[1]),
    .addr  (address),
    .wdata (write_data[HALF-1:0]),
    .rdata (read_data[1][HALF-1:0])
  );

  zsa_sram_256x128 u_way0_high (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write[0]),
    .addr  (address),
    .wdata (write_data[DATA_BITS-1:HALF]),
    .rdata (read_data[0][DATA_BITS-1:HALF])
  );

  zsa_sram_256x128 u_way1_high (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write[1]),
    .addr  (address),
    .wdata (write_data[DATA_BITS-1:HALF]),
    .rdata (read_data[1][DATA_BITS-1:HALF])
  );

  // ===========================================================================
  // Tags
  // ===========================================================================

  zsa_sram_256x32 u_tag_way0 (
    .clk   (clk),
    .ce    (enable[0]),
    .we    (write[0]),
    .addr  (address),
    .wdata ({5'd0, write_tag}),
    .rdata (tag_word[0])
  );

  zsa_sram_256x32 u_tag_way1 (
    .clk   (clk),
    .ce    (enable[1]),
    .we    (write[1]),
    .addr  (address),
    .wdata ({5'd0, write_tag}),
    .rdata (tag_word[1])
  );

  assign read_tag[0] = tag_word[0][26:0];
  assign read_tag[1] = tag_word[1][26:0];

endmodule
