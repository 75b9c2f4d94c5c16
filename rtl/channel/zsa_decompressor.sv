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
  logic          wide;
  logic          stencil_raw;
  phase_e        phase;
  logic [2:0]    row;
  logic          credit_ok;
  logic          row_pop;

  logic [ROW_DEPTH-1:0] credits;
  logic                 row_used;

  logic          pick;
  logic          start;
  logic [1:0]    next_form;
  logic [1:0]    start_form;
  logic [3:0]    next_block;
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

  assign go          = active && !draining && (!needs_read || beat_ready) && (!emit || credit_ok);
  assign unpack_read = go && needs_read;
  assign unpack_addr = {slot, block, beat};
  assign advance     = go && (!needs_read || unpack_grant);
  assign block_end   = emit && row == 3'd7;
  assign slot_end    = block_end && block == 4'd15;

  // The current block's header fields are registered when the block starts,
  // so that the read decision does not wait on a 32-way header select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      draining    <= 1'b0;
      slot        <= 1'b0;
      block       <= 4'd0;
      wide        <= 1'b0;
      stencil_raw <= 1'b0;
      phase       <= PHASE_CLEAR;
      row         <= 3'd0;
    end else if (start) begin
      active      <= 1'b1;
      draining    <= 1'b0;
      slot        <= pick;
      block       <= 4'd0;
      wide        <= slot_headers[128*pick + 2];
      stencil_raw <= slot_headers[128*pick + 3];
      phase       <= first_phase(start_form);
      row         <= 3'd0;
    end else if (done) begin
      active      <= 1'b0;
      draining    <= 1'b0;
    end else if (advance) begin
      if (slot_end) begin
        draining <= 1'b1;
      end
      if (block_end) begin
        block       <= next_block;
        wide        <= slot_headers[128*slot + 8*next_block + 2];
        stencil_raw <= slot_headers[128*slot + 8*next_block + 3];
        phase       <= first_phase(next_form);
        row         <= 3'd0;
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

  // Row credits are a thermometer code, bit k set while more than k rows are
  // free. A row is taken from it one cycle after it is used, and given back
  // in the cycle the port takes it, so that the port reaches each bit through
  // a small select and never through the step logic.
  assign credit_ok = row_used ? credits[1] : credits[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_used <= 1'b0;
      credits  <= '1;
    end else begin
      row_used <= advance && emit;
      if (row_used && !row_pop) begin
        credits <= {1'b0, credits[ROW_DEPTH-1:1]};
      end else if (row_pop && !row_used) begin
        credits <= {credits[ROW_DEPTH-2:0], 1'b1};
      end
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  localparam int TAG_BITS = 3 + 3 + 1 + 1 + 1 + 1 + 1 + 1;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic                expand_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      expand_valid <= 1'b0;
    end else begin
      read_valid   <= advance;
      expand_valid <= read_valid;
    end
  end

  // The tag is read only under read_valid, so it loads in every active cycle.
  // That keeps the read decision and the staging grant off its clock gate.
  zsa_channel_register_bank #(
    .WIDTH (TAG_BITS)
  ) u_read_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (active),
    .d       ({phase, row, needs_read, emit, slot_end, slot, wide,
               stencil_raw}),
    .q       (read_tag)
  );

  phase_e     tag_phase;
  logic [2:0] tag_row;
  logic       tag_read;
  logic       tag_emit;
  logic       tag_last;
  logic       tag_slot;
  logic       tag_wide;
  logic       tag_stencil_raw;

  assign {tag_phase, tag_row, tag_read, tag_emit, tag_last, tag_slot, tag_wide,
          tag_stencil_raw} = read_tag;

  phase_e     expand_phase;
  logic       expand_read;
  logic       expand_emit;
  logic       expand_last;
  logic       expand_slot;
  logic       expand_wide;

  zsa_channel_register_bank #(
    .WIDTH (3 + 1 + 1 + 1 + 1 + 1)
  ) u_expand_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       ({tag_phase, tag_read, tag_emit, tag_last, tag_slot, tag_wide}),
    .q       ({expand_phase, expand_read, expand_emit, expand_last, expand_slot, expand_wide})
  );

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
  logic [191:0] deltas;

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

  // A delta beat is used one row at a time from its low end. Its first row is
  // taken from the read data itself, and this register holds the rest,
  // shifted down by one row for each row used, so that no row select sits in
  // front of the adders. A 16-bit delta beat holds two rows, so only 8-bit
  // rows are ever shifted.
  logic [191:0] deltas_next;

  always_comb begin
    if (!expand_read) begin
      deltas_next = {64'd0, deltas[191:64]};
    end else if (expand_wide) begin
      deltas_next = {64'd0, read_data[255:128]};
    end else begin
      deltas_next = read_data[255:64];
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (192)
  ) u_deltas (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (expand_valid && expand_phase == PHASE_ROW),
    .d       (deltas_next),
    .q       (deltas)
  );

  // ===========================================================================
  // Row expansion
  // ===========================================================================

  // Each quarter of the row (two columns) takes its selects from its own copy
  // of the expand tag, so that no select drives more than a quarter of the
  // 256-bit expansion.
  localparam int SELECT_BITS = 3 + 3 + 1 + 1 + 1 + 1;

  logic [255:0] row_data;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    phase_e      select_phase;
    logic [2:0]  select_row;
    logic        select_read;
    logic        select_slot;
    logic        select_wide;
    logic        select_stencil_raw;
    logic [31:0] clear_value;

    zsa_channel_register_bank #(
      .WIDTH (SELECT_BITS)
    ) u_select (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_valid),
      .d       ({tag_phase, tag_row, tag_read, tag_slot, tag_wide, tag_stencil_raw}),
      .q       ({select_phase, select_row, select_read, select_slot, select_wide,
                 select_stencil_raw})
    );

    assign clear_value = slot_clear[32*select_slot +: 32];

    for (genvar k = 0; k < 2; k++) begin : g_column
      localparam int COLUMN = 2*q + k;

      logic [7:0]  narrow_delta;
      logic [15:0] wide_delta;
      logic [23:0] delta;
      logic [7:0]  stencil;

      assign narrow_delta = select_read ? read_data[8*COLUMN +: 8] : deltas[8*COLUMN +: 8];
      assign wide_delta   = select_read ? read_data[16*COLUMN +: 16] : deltas[16*COLUMN +: 16];
      assign delta        = select_wide ? {8'd0, wide_delta} : {16'd0, narrow_delta};
      assign stencil      = select_stencil_raw ? stencils[64*select_row + 8*COLUMN +: 8] : stencil_const;

      assign row_data[32*COLUMN +: 32] = (select_phase == PHASE_CLEAR) ? clear_value
                                       : (select_phase == PHASE_RAW)   ? read_data[32*COLUMN +: 32]
                                       :                                 {stencil, base + delta};
    end
  end

  // ===========================================================================
  // Row queue and load link port
  // ===========================================================================

  logic [ROW_DEPTH-1:0] row_valid;
  logic [256:0]         row_head;
  logic                 row_push;

  assign row_push = expand_valid && expand_emit;

  zsa_channel_fifo #(
    .WIDTH (257),
    .DEPTH (ROW_DEPTH)
  ) u_rows (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (row_push),
    .push         (row_push),
    .push_data    ({expand_last, row_data}),
    .pop          (row_pop),
    .head         (row_head),
    .valid        (row_valid)
  );

  assign link_ld_valid = row_valid[0];
  assign row_pop       = link_ld_valid && link_ld_ready;
  assign {link_ld_last, link_ld_data} = row_head;

endmodule
