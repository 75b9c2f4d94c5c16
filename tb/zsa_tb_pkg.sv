// -----------------------------------------------------------------------------
// zsa_tb_pkg.sv : testbench formats, reference packing and commands
// -----------------------------------------------------------------------------

package zsa_tb_pkg;

  // ===========================================================================
  // Types
  // ===========================================================================

  typedef logic [255:0]      beat_t;
  typedef logic [7:0][255:0] block_t;
  typedef logic [34:0]       word_address_t;

  typedef struct packed {
    logic [39:0] depth_base;
    logic [39:0] header_base;
    logic [8:0]  pitch;
    logic [31:0] clear;
  } descriptor_t;

  localparam int BLOCKS      = 16;
  localparam int ROWS        = 8;
  localparam int TILE_BEATS  = 128;
  localparam int HEADER_ID   = 4;
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam int RESET_GRACE = 3;
  localparam int RELEASE_LIMIT = 8;

  // ===========================================================================
  // Run state shared by every bench module
  // ===========================================================================

  longint cycle;
  longint last_progress;
  int     error_count;
  bit     reset_checks;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR %0d at cycle %0d: %s", error_count, cycle, message);
  endfunction

  function automatic void progress();
    last_progress = cycle;
  endfunction

  // ===========================================================================
  // Block headers
  // ===========================================================================

  function automatic logic [15:0] make_header(logic [1:0] form, logic wide, logic stencil_raw,
                                              logic [3:0] beats);
    make_header = {8'h00, beats, stencil_raw, wide, form};
  endfunction

  function automatic int compressed_length(logic wide, logic stencil_raw);
    compressed_length = 1 + (stencil_raw ? 2 : 0) + (wide ? 4 : 2);
  endfunction

  // Beats a load reads, from the form bits alone (a reserved form reads as raw)
  function automatic int load_length(logic [15:0] header);
    case (header[1:0])
      2'd0:    load_length = 0;
      2'd1:    load_length = compressed_length(header[2], header[3]);
      default: load_length = ROWS;
    endcase
  endfunction

  // ===========================================================================
  // Reference packing
  // ===========================================================================

  function automatic void pack_block(input block_t rows, input logic [31:0] clear,
                                     output logic [15:0] header, output block_t stored);
    // Kept out of line: inlined at every call, the unrolled loops slow the build
    /*verilator no_inline_task*/
    logic        all_clear;
    logic        stencil_same;
    logic [23:0] depth_min;
    logic [23:0] depth_max;
    logic [23:0] depth;
    logic [7:0]  stencil0;
    logic        wide;
    int          next;
    int          rows_per_beat;
    int          row_bits;
    int          delta_bits;

    all_clear    = 1'b1;
    stencil_same = 1'b1;
    depth_min    = 24'hFFFFFF;
    depth_max    = 24'h000000;
    stencil0     = rows[0][31:24];
    stored       = '0;

    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 8; column++) begin
        if (rows[row][32*column +: 32] != clear)
          all_clear = 1'b0;
        if (rows[row][32*column+24 +: 8] != stencil0)
          stencil_same = 1'b0;
        depth = rows[row][32*column +: 24];
        if (depth < depth_min)
          depth_min = depth;
        if (depth > depth_max)
          depth_max = depth;
      end
    end

    if (all_clear) begin
      header = make_header(2'd0, 1'b0, 1'b0, 4'd0);
      return;
    end

    if (depth_max - depth_min > 24'd65535) begin
      header = make_header(2'd2, 1'b0, 1'b0, 4'd8);
      stored = rows;
      return;
    end

    wide   = (depth_max - depth_min > 24'd255);
    header = make_header(2'd1, wide, !stencil_same, 4'(compressed_length(wide, !stencil_same)));

    // base beat
    stored[0][23:0]  = depth_min;
    stored[0][31:24] = stencil_same ? stencil0 : 8'h00;
    next = 1;

    // raw stencil beats
    if (!stencil_same) begin
      for (int pixel = 0; pixel < 64; pixel++)
        stored[1 + pixel / 32][8*(pixel % 32) +: 8] = rows[pixel / 8][32*(pixel % 8)+24 +: 8];
      next = 3;
    end

    // delta beats
    rows_per_beat = wide ? 2 : 4;
    row_bits      = 256 / rows_per_beat;
    delta_bits    = wide ? 16 : 8;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 8; column++) begin
        logic [23:0] delta;
        delta = rows[row][32*column +: 24] - depth_min;
        if (wide)
          stored[next + row / rows_per_beat][row_bits*(row % rows_per_beat) + delta_bits*column +: 16] = delta[15:0];
        else
          stored[next + row / rows_per_beat][row_bits*(row % rows_per_beat) + delta_bits*column +: 8] = delta[7:0];
      end
    end
  endfunction

  function automatic block_t unpack_block(input logic [15:0] header, input block_t stored,
                                          input logic [31:0] clear);
    /*verilator no_inline_task*/
    block_t      rows;
    logic [23:0] base;
    logic [7:0]  stencil;
    logic [15:0] delta;
    int          next;
    int          rows_per_beat;
    int          row_bits;
    int          delta_bits;

    if (header[1:0] == 2'd0) begin
      for (int row = 0; row < ROWS; row++)
        rows[row] = {8{clear}};
      return rows;
    end
    if (header[1:0] != 2'd1)
      return stored;

    base          = stored[0][23:0];
    next          = header[3] ? 3 : 1;
    rows_per_beat = header[2] ? 2 : 4;
    row_bits      = 256 / rows_per_beat;
    delta_bits    = header[2] ? 16 : 8;
    for (int row = 0; row < ROWS; row++) begin
      for (int column = 0; column < 8; column++) begin
        int pixel;
        pixel = 8 * row + column;
        stencil = header[3] ? stored[1 + pixel / 32][8*(pixel % 32) +: 8] : stored[0][31:24];
        delta = '0;
        if (header[2])
          delta = stored[next + row / rows_per_beat][row_bits*(row % rows_per_beat) + delta_bits*column +: 16];
        else
          delta[7:0] = stored[next + row / rows_per_beat][row_bits*(row % rows_per_beat) + delta_bits*column +: 8];
        rows[row][32*column +: 32] = {stencil, base + 24'(delta)};
      end
    end
    return rows;
  endfunction

  // ===========================================================================
  // Addresses
  // ===========================================================================

  function automatic logic [16:0] tile_index(descriptor_t descriptor, logic [7:0] tile_x, logic [7:0] tile_y);
    tile_index = 17'(tile_y) * 17'(descriptor.pitch) + 17'(tile_x);
  endfunction

  function automatic logic [39:0] block_address(descriptor_t descriptor, logic [7:0] tile_x,
                                                logic [7:0] tile_y, int block);
    block_address = descriptor.depth_base + {11'd0, tile_index(descriptor, tile_x, tile_y), 12'd0}
                    + 40'(block * 256);
  endfunction

  function automatic logic [39:0] line_address(descriptor_t descriptor, logic [7:0] tile_x, logic [7:0] tile_y);
    line_address = descriptor.header_base + {18'd0, tile_index(descriptor, tile_x, tile_y), 5'd0};
  endfunction

  // ===========================================================================
  // Block generators
  // ===========================================================================

  typedef enum int {
    KIND_CLEARED,
    KIND_C8_CONST,
    KIND_C8_RAW,
    KIND_C16_CONST,
    KIND_C16_RAW,
    KIND_RAW,
    KIND_RANGE_255,
    KIND_RANGE_256,
    KIND_RANGE_65535,
    KIND_RANGE_65536,
    KIND_ONE_STENCIL,
    KIND_NEAR_CLEAR,
    KIND_COUNT
  } block_kind_e;

  function automatic block_t make_block(block_kind_e kind, logic [31:0] clear);
    /*verilator no_inline_task*/
    block_t      rows;
    int          range_max;
    logic [23:0] low;
    logic [7:0]  stencil;
    logic        raw_stencil;

    stencil     = 8'($urandom);
    raw_stencil = (kind == KIND_C8_RAW || kind == KIND_C16_RAW || kind == KIND_RAW);
    case (kind)
      KIND_C8_CONST, KIND_C8_RAW, KIND_ONE_STENCIL: range_max = $urandom_range(255, 1);
      KIND_C16_CONST, KIND_C16_RAW:                 range_max = $urandom_range(65535, 256);
      KIND_RANGE_255:                               range_max = 255;
      KIND_RANGE_256:                               range_max = 256;
      KIND_RANGE_65535:                             range_max = 65535;
      KIND_RANGE_65536:                             range_max = 65536;
      default:                                      range_max = $urandom_range(24'hFFFFFF, 65536);
    endcase
    low = 24'($urandom_range(24'hFFFFFF - range_max, 0));

    for (int pixel = 0; pixel < 64; pixel++) begin
      logic [23:0] depth;
      depth = low + 24'($urandom_range(range_max, 0));
      if (pixel == 3)
        depth = low;
      if (pixel == 50)
        depth = low + 24'(range_max);
      rows[pixel / 8][32*(pixel % 8) +: 32] = {raw_stencil ? 8'($urandom) : stencil, depth};
    end
    if (raw_stencil)
      rows[2][32*5+24 +: 8] = ~rows[2][32*4+24 +: 8];

    if (kind == KIND_ONE_STENCIL)
      rows[6][32*1+24 +: 8] = stencil + 8'd1;

    if (kind == KIND_CLEARED || kind == KIND_NEAR_CLEAR) begin
      for (int row = 0; row < ROWS; row++)
        rows[row] = {8{clear}};
      if (kind == KIND_NEAR_CLEAR)
        rows[$urandom_range(7, 0)][32*$urandom_range(7, 0) +: 24] = clear[23:0] + 24'd1;
    end
    return rows;
  endfunction

  // ===========================================================================
  // Register accesses
  // ===========================================================================

  class reg_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] read_data;
    bit          aborted;
    bit          acknowledged;
    bit          done;
    longint      raised_cycle = -1;

    function new(bit write, logic [11:0] address, logic [31:0] data);
      this.write   = write;
      this.address = address;
      this.data    = data;
    endfunction
  endclass

  // ===========================================================================
  // Commands
  // ===========================================================================

  typedef enum int {
    STYLE_RAW,
    STYLE_MIXED,
    STYLE_SMALL,
    STYLE_COMPACT,
    STYLE_SPARSE,
    STYLE_CLEARED
  } tile_style_e;

  class zsa_command;
    static int   next_serial;
    int          serial;
    int          core;
    logic        store;
    logic [1:0]  surface;
    logic [7:0]  tile_x;
    logic [7:0]  tile_y;
    block_t      pixels [BLOCKS];

    longint      offer_cycle;
    longint      accept_cycle;
    descriptor_t descriptor;
    logic [39:0] line;
    logic [255:0] header_line;
    block_t      expected [BLOCKS];
    int          beats_done;
    bit          unchecked [BLOCKS];
    int          last_beat = TILE_BEATS - 1;
    bit          accepted;
    bit          done;
    longint      done_cycle;

    function new(int core, logic store, logic [1:0] surface, logic [7:0] tile_x, logic [7:0] tile_y);
      this.serial  = next_serial++;
      this.core    = core;
      this.store   = store;
      this.surface = surface;
      this.tile_x  = tile_x;
      this.tile_y  = tile_y;
    endfunction

    function void fill(tile_style_e style, logic [31:0] clear);
      for (int block = 0; block < BLOCKS; block++) begin
        block_kind_e kind;
        case (style)
          STYLE_RAW:     kind = KIND_RAW;
          STYLE_CLEARED: kind = KIND_CLEARED;
          STYLE_SMALL:   kind = block_kind_e'($urandom_range(KIND_C16_RAW, KIND_CLEARED));
          STYLE_COMPACT: kind = KIND_C8_CONST;
          STYLE_SPARSE:  kind = (block == 5) ? KIND_C8_RAW : KIND_CLEARED;
          default:       kind = block_kind_e'($urandom_range(KIND_COUNT - 1, 0));
        endcase
        pixels[block] = make_block(kind, clear);
      end
    endfunction

    function beat_t link_beat(int beat);
      return pixels[beat / ROWS][beat % ROWS];
    endfunction

    function string name();
      return $sformatf("#%0d core %0d %s s%0d (%0d,%0d)", serial, core, store ? "store" : "load",
                       surface, tile_x, tile_y);
    endfunction
  endclass

endpackage
