// -----------------------------------------------------------------------------
// zsa_decompressor.sv : block expansion onto the load link
// -----------------------------------------------------------------------------

module zsa_decompressor
  import zsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Load slots
  input  logic             older,
  input  logic [1:0]       unpack_want,
  input  logic [1:0]       line_ready,
  input  logic [2*128-1:0] slot_headers,
  input  logic [2*32-1:0]  slot_clear,
  output logic [1:0]       unpack_done,

  // Read progress
  input  logic [2*16-1:0]  block_received,
  input  logic             burst_active,
  input  logic             burst_slot,
  input  logic [3:0]       burst_block,
  input  logic [2:0]       burst_beat,

  // Staging read
  output logic             unpack_read,
  output logic [7:0]       unpack_addr,
  input  logic             unpack_grant,
  input  logic [255:0]     read_data,

  // Load link
  output logic             link_ld_valid,
  input  logic             link_ld_ready,
  output logic [255:0]     link_ld_data,
  output logic             link_ld_last
);

  localparam int ROW_DEPTH = 4;

  typedef enum logic [2:0] {
    PHASE_CLEAR       = 3'd0,
    PHASE_RAW         = 3'd1,
    PHASE_BASE        = 3'd2,
    PHASE_STENCIL_LOW = 3'd3,
    PHASE_STENCIL_HI  = 3'd4,
    PHASE_ROW         = 3'd5
  } phase_e;

  function automatic phase_e first_phase(input logic [1:0] form);
    if (form == FORM_CLEARED) begin
      first_phase = PHASE_CLEAR;
    end else if (form == FORM_COMPRESSED) begin
      first_phase = PHASE_BASE;
    end else begin
      first_phase = PHASE_RAW;
    end
  endfunction

  // ===========================================================================
  // Step sequencer
  // ===========================================================================

  logic          active;
  logic          draining;
  logic          slot;
  logic [3:0]    block;
  phase_e        phase;
  logic [2:0]    row;
  logic [2:0]    credits;
  logic          row_pop;

  logic          pick;
  logic          start;
  logic [1:0]    next_form;
  logic [1:0]    start_form;
  logic [3:0]    next_block;
  logic          wide;
  logic          stencil_raw;
  logic [2:0]    beat;
  logic          needs_read;
  logic          emit;
  logic          beat_ready;
  logic          go;
  logic          advance;
  logic          block_end;
  logic          slot_end;
  logic          done;

  // Loads leave in command order, so a younger load whose line came back
  // first still waits for the older one.
  assign pick         = unpack_want[older] ? older : !older;
  assign start        = !active && unpack_want[pick] && line_ready[pick];
  assign next_block   = block + 4'd1;
  assign next_form    = slot_headers[128*slot + 8*next_block +: 2];
  assign start_form   = slot_headers[128*pick +: 2];

  assign wide        = slot_headers[128*slot + 8*block + 2];
  assign stencil_raw = slot_headers[128*slot + 8*block + 3];

  always_comb begin
    case (phase)
      PHASE_RAW:         beat = row;
      PHASE_STENCIL_LOW: beat = 3'd1;
      PHASE_STENCIL_HI:  beat = 3'd2;
      PHASE_ROW:         beat = 3'd1 + {1'b0, stencil_raw, 1'b0}
                                + (wide ? {1'b0, row[2:1]} : {2'b0, row[2]});
      default:           beat = 3'd0;
    endcase
  end

  always_comb begin
    case (phase)
      PHASE_CLEAR: needs_read = 1'b0;
      PHASE_ROW:   needs_read = wide ? !row[0] : row[1:0] == 2'd0;
      default:     needs_read = 1'b1;
    endcase
  end

  assign emit = phase == PHASE_CLEAR || phase == PHASE_RAW || phase == PHASE_ROW;

  // A beat may be read once its R beat has been written to the staging slot
  assign beat_ready = block_received[16*slot + block]
                      || (burst_active && burst_slot == slot && burst_block == block && burst_beat > beat);

  assign go          = active && !draining && (!needs_read || beat_ready) && (!emit || credits != 3'd0);
  assign unpack_read = go && needs_read;
  assign unpack_addr = {slot, block, beat};
  assign advance     = go && (!needs_read || unpack_grant);
  assign block_end   = emit && row == 3'd7;
  assign slot_end    = block_end && block == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      draining <= 1'b0;
      slot     <= 1'b0;
      block    <= 4'd0;
      phase    <= PHASE_CLEAR;
      row      <= 3'd0;
    end else if (start) begin
      active   <= 1'b1;
      draining <= 1'b0;
      slot     <= pick;
      block    <= 4'd0;
      phase    <= first_phase(start_form);
      row      <= 3'd0;
    end else if (done) begin
      active   <= 1'b0;
      draining <= 1'b0;
    end else if (advance) begin
      if (slot_end) begin
        draining <= 1'b1;
      end
      if (block_end) begin
        block <= next_block;
        phase <= first_phase(next_form);
        row   <= 3'd0;
      end else begin
        case (phase)
          PHASE_BASE: begin
            if (stencil_raw) begin
              phase <= PHASE_STENCIL_LOW;
            end else begin
              phase <= PHASE_ROW;
            end
          end
          PHASE_STENCIL_LOW: begin
            phase <= PHASE_STENCIL_HI;
          end
          PHASE_STENCIL_HI: begin
            phase <= PHASE_ROW;
          end
          default: begin
            row <= row + 3'd1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(ROW_DEPTH);
    end else begin
      credits <= credits - 3'(advance && emit) + 3'(row_pop);
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  localparam int TAG_BITS = 3 + 3 + 1 + 1 + 1 + 1 + 1 + 1;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic                expand_valid;
  logic [TAG_BITS-1:0] expand_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      expand_valid <= 1'b0;
    end else begin
      read_valid   <= advance;
      expand_valid <= read_valid;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (TAG_BITS)
  ) u_read_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (advance),
    .d       ({phase, row, needs_read, emit, slot_end, slot, wide,
               stencil_raw}),
    .q       (read_tag)
  );

  zsa_channel_register_bank #(
    .WIDTH (TAG_BITS)
  ) u_expand_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       (read_tag),
    .q       (expand_tag)
  );

  phase_e     expand_phase;
  logic [2:0] expand_row;
  logic       expand_read;
  logic       expand_emit;
  logic       expand_last;
  logic       expand_slot;
  logic       expand_wide;
  logic       expand_stencil_raw;

  assign {expand_phase, expand_row, expand_read, expand_emit, expand_last, expand_slot,
          expand_wide, expand_stencil_raw} = expand_tag;

  assign done = expand_valid && expand_last;

  for (genvar s = 0; s < 2; s++) begin : g_done
    assign unpack_done[s] = done && expand_slot == 1'(s);
  end

  // ===========================================================================
  // Block registers
  // ===========================================================================

  logic [23:0]  base;
  logic [7:0]   stencil_const;
  logic [511:0] stencils;
  logic [255:0] deltas;

  zsa_channel_register_bank #(
    .WIDTH (32)
  ) u_base (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid && expand_phase == PHASE_BASE),
    .d       (read_data[31:0]),
    .q       ({stencil_const, base})
  );

  zsa_channel_register_bank #(
    .WIDTH (256)
  ) u_stencil_low (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid && expand_phase == PHASE_STENCIL_LOW),
    .d       (read_data),
    .q       (stencils[255:0])
  );

  zsa_channel_register_bank #(
    .WIDTH (256)
  ) u_stencil_high (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid && expand_phase == PHASE_STENCIL_HI),
    .d       (read_data),
    .q       (stencils[511:256])
  );

  zsa_channel_register_bank #(
    .WIDTH (256)
  ) u_deltas (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid && expand_phase == PHASE_ROW && expand_read),
    .d       (read_data),
    .q       (deltas)
  );

  // ===========================================================================
  // Row expansion
  // ===========================================================================

  logic [255:0] delta_source;
  logic [63:0]  row_stencils;
  logic [255:0] expanded;
  logic [255:0] row_data;
  logic [31:0]  clear_value;

  // The first row of a delta beat is taken from the read data itself
  assign delta_source = expand_read ? read_data : deltas;
  assign row_stencils = stencils[64*expand_row +: 64];
  assign clear_value  = slot_clear[32*expand_slot +: 32];

  for (genvar c = 0; c < 8; c++) begin : g_column
    logic [7:0]  narrow_delta;
    logic [15:0] wide_delta;
    logic [23:0] delta;

    assign narrow_delta = delta_source[64*expand_row[1:0] + 8*c +: 8];
    assign wide_delta   = delta_source[128*expand_row[0] + 16*c +: 16];
    assign delta        = expand_wide ? {8'd0, wide_delta} : {16'd0, narrow_delta};

    assign expanded[32*c +: 32] = {expand_stencil_raw ? row_stencils[8*c +: 8] : stencil_const,
                                   base + delta};
  end

  always_comb begin
    case (expand_phase)
      PHASE_CLEAR: row_data = {8{clear_value}};
      PHASE_RAW:   row_data = read_data;
      default:     row_data = expanded;
    endcase
  end

  // ===========================================================================
  // Row queue and load link port
  // ===========================================================================

  logic [ROW_DEPTH-1:0] row_valid;
  logic [256:0]         row_head;

  zsa_channel_fifo #(
    .WIDTH (257),
    .DEPTH (ROW_DEPTH)
  ) u_rows (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (expand_valid && expand_emit),
    .push_data ({expand_last, row_data}),
    .pop       (row_pop),
    .head      (row_head),
    .valid     (row_valid)
  );

  assign link_ld_valid = row_valid[0];
  assign row_pop       = link_ld_valid && link_ld_ready;
  assign {link_ld_last, link_ld_data} = row_head;

endmodule
