// -----------------------------------------------------------------------------
// zsa_pkg.sv : Chert-ZSA sizes, encodings and types
// -----------------------------------------------------------------------------

package zsa_pkg;

  // ===========================================================================
  // Sizes
  // ===========================================================================

  localparam int TRACKER_ENTRIES = 16;
  localparam int CHANNELS        = 4;
  localparam int SLICE_ENTRIES   = TRACKER_ENTRIES / CHANNELS;
  localparam int ENTRY_BITS      = $clog2(SLICE_ENTRIES);
  localparam int TAG_ENTRY_BITS  = ENTRY_BITS + 2;

  localparam int ADDR_BITS       = 40;
  localparam int LINE_BITS       = ADDR_BITS - 5;
  localparam int DATA_BITS       = 256;
  localparam int SURFACES        = 4;
  localparam int COORD_BITS      = 8;
  localparam int PITCH_BITS      = 9;
  localparam int TILE_INDEX_BITS = 17;

  localparam int BLOCKS          = 16;
  localparam int ROWS            = 8;
  localparam int TILE_BEATS      = BLOCKS * ROWS;
  localparam int HEADER_BITS     = 16;

  localparam int CFG_ADDR_BITS   = 8;
  localparam int REG_ADDR_BITS   = 12;

  // ===========================================================================
  // Command opcodes
  // ===========================================================================

  localparam logic OP_LOAD  = 1'b0;
  localparam logic OP_STORE = 1'b1;

  // ===========================================================================
  // Uplink request kinds
  // ===========================================================================

  typedef enum logic [1:0] {
    UP_READ   = 2'd0,
    UP_WRITE  = 2'd1,
    UP_LOOKUP = 2'd2,
    UP_CLOSE  = 2'd3
  } up_kind_e;

  // ===========================================================================
  // Downlink and header response message kinds
  // ===========================================================================

  typedef enum logic [1:0] {
    MSG_B    = 2'd0,
    MSG_GO   = 2'd1,
    MSG_FREE = 2'd2,
    MSG_LINE = 2'd3
  } msg_kind_e;

  // ===========================================================================
  // Block header fields
  // ===========================================================================

  typedef enum logic [1:0] {
    FORM_CLEARED    = 2'd0,
    FORM_COMPRESSED = 2'd1,
    FORM_RAW        = 2'd2
  } block_form_e;

  typedef struct packed {
    logic [7:0]  reserved;
    logic [3:0]  beats;
    logic        stencil_raw;
    logic        delta_wide;
    block_form_e form;
  } block_header_t;

  // ===========================================================================
  // AXI
  // ===========================================================================

  localparam int AXI_ID_BITS   = 4;
  localparam int AXI_HEADER_ID = 4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ===========================================================================
  // Morton block index within a tile
  // ===========================================================================

  function automatic logic [3:0] morton(input logic [1:0] block_x, input logic [1:0] block_y);
    morton = {block_y[1], block_x[1], block_y[0], block_x[0]};
  endfunction

endpackage
