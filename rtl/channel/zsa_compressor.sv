// -----------------------------------------------------------------------------
// zsa_compressor.sv : store link input and block classifier
// -----------------------------------------------------------------------------

module zsa_compressor
  import zsa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Store link
  input  logic              link_st_valid,
  output logic              link_st_ready,
  input  logic [255:0]      link_st_data,
  input  logic              link_st_last,

  // Store slots
  input  logic              claim_store,
  input  logic              older,
  input  logic [1:0]        st_want,
  input  logic [2*32-1:0]   slot_clear,
  output logic [1:0]        st_done,

  // Staging write
  output logic              st_write,
  output logic [7:0]        st_addr,
  output logic [255:0]      st_data,
  input  logic              st_grant,

  // Block classification
  output logic              classify_valid,
  output logic              classify_slot,
  output logic [3:0]        classify_block,
  output logic [7:0]        classify_header,
  output logic [23:0]       classify_base,
  output logic [7:0]        classify_stencil,

  output logic              framing_error
);

  // ===========================================================================
  // Link input buffer
  // ===========================================================================

  logic [1:0]   buffer_valid;
  logic [256:0] buffer_head;
  logic         take;
  logic         taken;
  logic         full_if_take;
  logic         full_if_idle;
  logic [8:0]   allowance;
  logic [8:0]   allowance_known;

  assign take = link_st_valid && link_st_ready;

  zsa_channel_fifo #(
    .WIDTH (257),
    .DEPTH (2)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (link_st_ready),
    .push         (take),
    .push_data    ({link_st_last, link_st_data}),
    .pop          (st_grant),
    .head         (buffer_head),
    .valid        (buffer_valid)
  );

  // Each claimed store allows 128 beats, so the link is held off until a slot
  // is ready for the store's data. The allowance follows the registered
  // transfer, one cycle late. Ready is decided without the port: a cycle with
  // ready high counts as a transfer, which at most idles ready for one cycle
  // when the core pauses with the buffer full or the allowance spent.
  assign full_if_take    = buffer_valid[1] || (buffer_valid[0] && !st_grant);
  assign full_if_idle    = buffer_valid[1] && !st_grant;
  assign allowance_known = allowance - 9'(taken) + (claim_store ? 9'd128 : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken         <= 1'b0;
      allowance     <= 9'd0;
      link_st_ready <= 1'b0;
    end else begin
      taken         <= take;
      allowance     <= allowance_known;
      link_st_ready <= link_st_ready ? (!full_if_take && allowance_known > 9'd1)
                                     : (!full_if_idle && allowance_known != 9'd0);
    end
  end

  // ===========================================================================
  // Staging write
  // ===========================================================================

  logic       target;
  logic       target_next;
  logic [6:0] beat;
  logic       beat_last;

  // The slot that takes the beats is registered, so that the row tests select
  // the clear value from a flop. A beat is written only while the register
  // agrees with the slot state, which costs one cycle when the store changes.
  assign target_next = st_want[older] ? older : !older;
  assign st_write    = buffer_valid[0] && (st_want != 2'b00) && target == target_next;
  assign st_addr     = {target, beat};
  assign st_data     = buffer_head[255:0];
  assign beat_last   = beat == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target        <= 1'b0;
      beat          <= 7'd0;
      framing_error <= 1'b0;
    end else begin
      target        <= target_next;
      if (st_grant) begin
        beat <= beat + 7'd1;
      end
      framing_error <= st_grant && (buffer_head[256] != beat_last);
    end
  end

  assign st_done[0] = st_grant && beat_last && !target;
  assign st_done[1] = st_grant && beat_last && target;

  // ===========================================================================
  // Row tests
  // ===========================================================================

  logic [31:0]    clear_value;
  logic [7:0]     pixel_clear;
  logic [7:0]     pixel_stencil_match;
  logic [4*24-1:0] pair_min;
  logic [4*24-1:0] pair_max;

  assign clear_value = slot_clear[32*target +: 32];

  for (genvar c = 0; c < 8; c++) begin : g_pixel
    assign pixel_clear[c]         = buffer_head[32*c +: 32] == clear_value;
    assign pixel_stencil_match[c] = buffer_head[32*c+24 +: 8] == buffer_head[31:24];
  end

  for (genvar j = 0; j < 4; j++) begin : g_pair
    logic [23:0] left;
    logic [23:0] right;

    assign left  = buffer_head[64*j +: 24];
    assign right = buffer_head[64*j+32 +: 24];
    assign pair_min[24*j +: 24] = (left < right) ? left : right;
    assign pair_max[24*j +: 24] = (left < right) ? right : left;
  end

  logic            row_valid;
  logic            row_slot;
  logic [6:0]      row_beat;
  logic [4*24-1:0] row_pair_min;
  logic [4*24-1:0] row_pair_max;
  logic            row_clear;
  logic            row_stencil_const;
  logic [7:0]      row_stencil;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= st_grant;
    end
  end

  // The row register is read only under row_valid, so it loads whenever the
  // buffer head is valid. That keeps the staging grant off its clock gate.
  zsa_channel_register_bank #(
    .WIDTH (1 + 7 + 4*24 + 4*24 + 1 + 1 + 8)
  ) u_row (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (buffer_valid[0]),
    .d       ({target, beat, pair_min, pair_max, &pixel_clear, &pixel_stencil_match,
               buffer_head[31:24]}),
    .q       ({row_slot, row_beat, row_pair_min, row_pair_max, row_clear, row_stencil_const,
               row_stencil})
  );

  // ===========================================================================
  // Row minimum and maximum
  // ===========================================================================

  function automatic logic [23:0] min24(input logic [23:0] a, input logic [23:0] b);
    min24 = (a < b) ? a : b;
  endfunction

  function automatic logic [23:0] max24(input logic [23:0] a, input logic [23:0] b);
    max24 = (a < b) ? b : a;
  endfunction

  // Every value is compared with every other in a single level and the result
  // is taken by a one-hot select, in place of two compare levels in series.
  // Ties go to one fixed index, so exactly one value is picked.
  function automatic logic [23:0] min_of_four(input logic [4*24-1:0] value);
    logic [3:0] pick;
    min_of_four = '0;
    for (int i = 0; i < 4; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          pick[i] = pick[i] && !(value[24*j +: 24] < value[24*i +: 24]);
        end else if (j > i) begin
          pick[i] = pick[i] && (value[24*i +: 24] < value[24*j +: 24]);
        end
      end
      min_of_four = min_of_four | ({24{pick[i]}} & value[24*i +: 24]);
    end
  endfunction

  function automatic logic [23:0] max_of_four(input logic [4*24-1:0] value);
    logic [3:0] pick;
    max_of_four = '0;
    for (int i = 0; i < 4; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          pick[i] = pick[i] && (value[24*j +: 24] < value[24*i +: 24]);
        end else if (j > i) begin
          pick[i] = pick[i] && !(value[24*i +: 24] < value[24*j +: 24]);
        end
      end
      max_of_four = max_of_four | ({24{pick[i]}} & value[24*i +: 24]);
    end
  endfunction

  logic        reduce_valid;
  logic        reduce_slot;
  logic [6:0]  reduce_beat;
  logic [23:0] reduce_min;
  logic [23:0] reduce_max;
  logic        reduce_clear;
  logic        reduce_stencil_const;
  logic [7:0]  reduce_stencil;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce_valid <= 1'b0;
    end else begin
      reduce_valid <= row_valid;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (1 + 7 + 24 + 24 + 1 + 1 + 8)
  ) u_reduce (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (row_valid),
    .d       ({row_slot, row_beat, min_of_four(row_pair_min), max_of_four(row_pair_max),
               row_clear, row_stencil_const, row_stencil}),
    .q       ({reduce_slot, reduce_beat, reduce_min, reduce_max, reduce_clear,
               reduce_stencil_const, reduce_stencil})
  );

  // ===========================================================================
  // Block accumulation
  // ===========================================================================

  logic        block_valid;
  logic        block_slot;
  logic [3:0]  block_index;
  logic [23:0] block_min;
  logic [23:0] block_max;
  logic        block_clear;
  logic        block_stencil_const;
  logic [7:0]  block_stencil;
  logic        first_row;

  assign first_row = reduce_beat[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= reduce_valid && reduce_beat[2:0] == 3'd7;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (1 + 4 + 24 + 24 + 1 + 1 + 8)
  ) u_block (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (reduce_valid),
    .d       ({reduce_slot, reduce_beat[6:3],
               first_row ? reduce_min : min24(block_min, reduce_min),
               first_row ? reduce_max : max24(block_max, reduce_max),
               reduce_clear && (first_row || block_clear),
               reduce_stencil_const && (first_row || (block_stencil_const
                                                      && reduce_stencil == block_stencil)),
               first_row ? reduce_stencil : block_stencil}),
    .q       ({block_slot, block_index, block_min, block_max, block_clear,
               block_stencil_const, block_stencil})
  );

  // ===========================================================================
  // Block form
  // ===========================================================================

  logic [23:0] depth_range;
  logic [1:0]  form;
  logic        delta_wide;
  logic        stencil_raw;
  logic [3:0]  beats;

  assign depth_range = block_max - block_min;
  assign delta_wide  = depth_range > 24'd255;
  assign stencil_raw = !block_stencil_const;

  always_comb begin
    if (block_clear) begin
      form  = FORM_CLEARED;
      beats = 4'd0;
    end else if (depth_range > 24'd65535) begin
      form  = FORM_RAW;
      beats = 4'd8;
    end else begin
      form  = FORM_COMPRESSED;
      beats = 4'd3 + {1'b0, delta_wide, 1'b0} + {1'b0, stencil_raw, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= block_valid;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (1 + 4 + 8 + 24 + 8)
  ) u_result (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (block_valid),
    .d       ({block_slot, block_index, beats,
               (form == FORM_COMPRESSED) && stencil_raw, (form == FORM_COMPRESSED) && delta_wide, form,
               block_min, block_stencil}),
    .q       ({classify_slot, classify_block, classify_header, classify_base, classify_stencil})
  );

endmodule
