// -----------------------------------------------------------------------------
// zsa_addr_gen.sv : tile index, tile base and header line address
// -----------------------------------------------------------------------------

module zsa_addr_gen
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Accepted command, one cycle after acceptance
  input  logic                  in_valid,
  input  logic                  in_store,
  input  logic [ENTRY_BITS-1:0] in_entry,
  input  logic [1:0]            in_surface,
  input  logic [7:0]            in_tile_x,
  input  logic [7:0]            in_tile_y,

  // Active descriptors
  input  logic [4*28-1:0]       desc_depth,
  input  logic [4*35-1:0]       desc_header,
  input  logic [4*9-1:0]        desc_pitch,
  input  logic [4*32-1:0]       desc_clear,

  // Command with its addresses, three cycles after acceptance
  output logic                  out_valid,
  output logic                  out_store,
  output logic [ENTRY_BITS-1:0] out_entry,
  output logic [34:0]           out_line,
  output logic [27:0]           out_tile_base,
  output logic [31:0]           out_clear
);

  logic                  index_valid;
  logic                  index_store;
  logic [ENTRY_BITS-1:0] index_entry;
  logic [16:0]           tile_index;
  logic [27:0]           depth_base;
  logic [34:0]           header_base;
  logic [31:0]           clear_value;

  logic [8:0]            pitch;
  logic [16:0]           tile_index_next;

  // ===========================================================================
  // Tile index and descriptor snapshot
  // ===========================================================================

  assign pitch           = desc_pitch[9*in_surface +: 9];
  assign tile_index_next = 17'(in_tile_y) * 17'(pitch) + 17'(in_tile_x);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= in_valid;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (1 + ENTRY_BITS + 17 + 28 + 35 + 32)
  ) u_index (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (in_valid),
    .d       ({in_store, in_entry, tile_index_next,
               desc_depth[28*in_surface +: 28], desc_header[35*in_surface +: 35],
               desc_clear[32*in_surface +: 32]}),
    .q       ({index_store, index_entry, tile_index, depth_base, header_base, clear_value})
  );

  // ===========================================================================
  // Base additions
  // ===========================================================================

  // The depth base is 4 KB aligned and a block offset stays below 4 KB, so the
  // tile base is bits 39:12 of every block address of the tile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= index_valid;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (1 + ENTRY_BITS + 35 + 28 + 32)
  ) u_address (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (index_valid),
    .d       ({index_store, index_entry, header_base + 35'(tile_index),
               depth_base + 28'(tile_index), clear_value}),
    .q       ({out_store, out_entry, out_line, out_tile_base, out_clear})
  );

endmodule
