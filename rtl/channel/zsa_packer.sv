// -----------------------------------------------------------------------------
// zsa_packer.sv : block packing and write data toward L2
// -----------------------------------------------------------------------------

module zsa_packer
  import zsa_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Jobs, in the order of their uplink requests
  input  logic             store_active,
  input  logic             job_push,
  input  logic             job_line,
  input  logic             job_slot,
  input  logic [3:0]       job_block,
  input  logic [7:0]       job_header,
  input  logic [23:0]      job_base,
  input  logic [7:0]       job_stencil,
  output logic             job_space,
  input  logic             data_sent,

  // Block headers of both slots, for a store's header line
  input  logic [2*128-1:0] slot_headers,
  output logic [1:0]       line_done,

  // Staging read
  output logic             pack_read,
  output logic [7:0]       pack_addr,
  input  logic             pack_grant,
  input  logic [255:0]     read_data,

  // Uplink data
  output logic             up_data_valid,
  input  logic             up_data_ready,
  output logic [255:0]     up_data_data,
  output logic             up_data_last
);

  localparam int JOB_DEPTH  = 4;
  localparam int DATA_DEPTH = 4;
  localparam int JOB_BITS   = 1 + 1 + 4 + 4 + 24 + 8;

  typedef enum logic [2:0] {
    PHASE_LINE    = 3'd0,
    PHASE_RAW     = 3'd1,
    PHASE_BASE    = 3'd2,
    PHASE_STENCIL = 3'd3,
    PHASE_DELTA   = 3'd4
  } phase_e;

  // ===========================================================================
  // Job queue
  // ===========================================================================

  // A job may start only once its request has left on the uplink, because no
  // data beat may be sent ahead of the request that owns it.
  logic [JOB_DEPTH-1:0] job_valid;
  logic [JOB_BITS-1:0]  job_head;
  logic [2:0]           armed;
  logic                 start;

  zsa_channel_fifo #(
    .WIDTH (JOB_BITS),
    .DEPTH (JOB_DEPTH)
  ) u_jobs (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (store_active),
    .push         (job_push),
    .push_data    ({job_line, job_slot, job_block, job_header[3:0], job_base, job_stencil}),
    .pop          (start),
    .head         (job_head),
    .valid        (job_valid)
  );

  assign job_space = !job_valid[JOB_DEPTH-1];

  logic       head_line;
  logic [1:0] head_form;

  assign head_line = job_head[JOB_BITS-1];
  assign head_form = job_head[33:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 3'd0;
    end else begin
      armed <= armed + 3'(data_sent) - 3'(start);
    end
  end

  // ===========================================================================
  // Step sequencer
  // ===========================================================================

  logic          current_valid;
  logic          current_slot;
  logic [3:0]    current_block;
  logic          current_wide;
  logic          current_stencil_raw;
  logic [23:0]   current_base;
  logic [7:0]    current_stencil;
  phase_e        phase;
  logic [2:0]    row;

  logic          needs_read;
  logic          emit;
  logic          step_last;
  logic          credit_ok;
  logic          advance;
  logic          data_pop;

  logic [DATA_DEPTH-1:0] credits;
  logic                  beat_used;

  assign start = !current_valid && job_valid[0] && armed != 3'd0;

  zsa_channel_register_bank #(
    .WIDTH (1 + 4 + 2 + 24 + 8)
  ) u_current (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       ({job_head[40:36], job_head[35:34], job_head[31:0]}),
    .q       ({current_slot, current_block, current_stencil_raw, current_wide, current_base,
               current_stencil})
  );

  assign needs_read = phase == PHASE_RAW || phase == PHASE_STENCIL || phase == PHASE_DELTA;

  always_comb begin
    case (phase)
      PHASE_STENCIL: emit = row[1:0] == 2'd3;
      PHASE_DELTA:   emit = current_wide ? row[0] : row[1:0] == 2'd3;
      default:       emit = 1'b1;
    endcase
  end

  assign step_last = phase == PHASE_LINE || (row == 3'd7 && (phase == PHASE_RAW || phase == PHASE_DELTA));
  assign credit_ok = !emit || (beat_used ? credits[1] : credits[0]);
  assign pack_read = current_valid && needs_read && credit_ok;
  assign pack_addr = {current_slot, current_block, row};
  assign advance   = current_valid && credit_ok && (!needs_read || pack_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      phase         <= PHASE_LINE;
      row           <= 3'd0;
    end else if (start) begin
      current_valid <= 1'b1;
      row           <= 3'd0;
      if (head_line) begin
        phase <= PHASE_LINE;
      end else if (head_form == FORM_COMPRESSED) begin
        phase <= PHASE_BASE;
      end else begin
        phase <= PHASE_RAW;
      end
    end else if (advance) begin
      if (step_last) begin
        current_valid <= 1'b0;
      end
      case (phase)
        PHASE_BASE: begin
          if (current_stencil_raw) begin
            phase <= PHASE_STENCIL;
          end else begin
            phase <= PHASE_DELTA;
          end
          row <= 3'd0;
        end
        PHASE_STENCIL: begin
          if (row == 3'd7) begin
            phase <= PHASE_DELTA;
          end
          row <= row + 3'd1;
        end
        default: begin
          row <= row + 3'd1;
        end
      endcase
    end
  end

  // Beats are counted against the data queue when their last row is read.
  // The credits are a thermometer code, bit k set while more than k beats are
  // free. A beat is taken from it one cycle after it is used and given back in
  // the cycle the port takes it, so that the port never reaches the step logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_used <= 1'b0;
      credits   <= '1;
    end else begin
      beat_used <= advance && emit;
      if (beat_used && !data_pop) begin
        credits <= {1'b0, credits[DATA_DEPTH-1:1]};
      end else if (data_pop && !beat_used) begin
        credits <= {credits[DATA_DEPTH-2:0], 1'b1};
      end
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  localparam int TAG_BITS = 3 + 3 + 1 + 1 + 1 + 1 + 24 + 8;

  logic                read_valid;
  logic [TAG_BITS-1:0] read_tag;
  logic                pack_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      read_valid <= advance;
      pack_valid <= read_valid;
    end
  end

  // The tag is read only under read_valid, so it loads in every cycle of a
  // job. That keeps the staging grant off its clock gate.
  zsa_channel_register_bank #(
    .WIDTH (TAG_BITS)
  ) u_read_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (current_valid),
    .d       ({phase, row, emit, step_last, current_slot, current_wide,
               current_base, current_stencil_raw ? 8'd0 : current_stencil}),
    .q       (read_tag)
  );

  phase_e      tag_phase;
  logic [2:0]  tag_row;
  logic        tag_emit;
  logic        tag_last;
  logic        tag_slot;
  logic        tag_wide;
  logic [23:0] tag_base;
  logic [7:0]  tag_stencil;

  assign {tag_phase, tag_row, tag_emit, tag_last, tag_slot, tag_wide, tag_base,
          tag_stencil} = read_tag;

  phase_e      pack_phase;
  logic        pack_emit;
  logic        pack_last;
  logic        pack_slot;
  logic [23:0] pack_base;
  logic [7:0]  pack_stencil;

  zsa_channel_register_bank #(
    .WIDTH (3 + 1 + 1 + 1 + 24 + 8)
  ) u_pack_tag (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_valid),
    .d       ({tag_phase, tag_emit, tag_last, tag_slot, tag_base, tag_stencil}),
    .q       ({pack_phase, pack_emit, pack_last, pack_slot, pack_base, pack_stencil})
  );

  // ===========================================================================
  // Packing
  // ===========================================================================

  logic [63:0]  narrow_lane;
  logic [127:0] wide_lane;
  logic [255:0] merged;
  logic [255:0] accumulator;

  for (genvar c = 0; c < 8; c++) begin : g_column
    logic [15:0] delta;

    assign delta = read_data[32*c +: 16] - pack_base[15:0];
    assign wide_lane[16*c +: 16]  = delta;
    assign narrow_lane[8*c +: 8]  = (pack_phase == PHASE_STENCIL) ? read_data[32*c+24 +: 8]
                                                                   : delta[7:0];
  end

  // Each 64-bit segment takes its selects from its own copy of the pack tag,
  // so that no select drives more than a quarter of the beat
  for (genvar k = 0; k < 4; k++) begin : g_segment
    phase_e      select_phase;
    logic [1:0]  select_row;
    logic        select_slot;
    logic        select_wide;
    logic        whole;
    logic        wide;
    logic        narrow;
    logic        write_here;
    logic [63:0] whole_beat;
    logic [63:0] value;

    zsa_channel_register_bank #(
      .WIDTH (3 + 2 + 1 + 1)
    ) u_select (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (read_valid),
      .d       ({tag_phase, tag_row[1:0], tag_slot, tag_wide}),
      .q       ({select_phase, select_row, select_slot, select_wide})
    );

    always_comb begin
      case (select_phase)
        PHASE_LINE: begin
          for (int b = 0; b < 4; b++) begin
            whole_beat[16*b +: 16] = {8'd0, slot_headers[128*select_slot + 8*(4*k + b) +: 8]};
          end
        end
        PHASE_RAW: begin
          whole_beat = read_data[64*k +: 64];
        end
        default: begin
          whole_beat = (k == 0) ? {32'd0, pack_stencil, pack_base} : 64'd0;
        end
      endcase
    end

    assign whole      = select_phase == PHASE_LINE || select_phase == PHASE_RAW
                        || select_phase == PHASE_BASE;
    assign wide       = select_phase == PHASE_DELTA && select_wide;
    assign narrow     = !whole && !wide;
    assign write_here = whole || (narrow && select_row == 2'(k)) || (wide && select_row[0] == 1'(k / 2));
    assign value      = whole ? whole_beat
                      : wide  ? wide_lane[64*(k % 2) +: 64]
                      :         narrow_lane;

    assign merged[64*k +: 64] = write_here ? value : accumulator[64*k +: 64];
  end

  zsa_channel_register_bank #(
    .WIDTH (256)
  ) u_accumulator (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (pack_valid && !pack_emit),
    .d       (merged),
    .q       (accumulator)
  );

  for (genvar s = 0; s < 2; s++) begin : g_line_done
    assign line_done[s] = pack_valid && pack_phase == PHASE_LINE && pack_slot == 1'(s);
  end

  // ===========================================================================
  // Data queue and uplink data port
  // ===========================================================================

  logic [DATA_DEPTH-1:0] data_valid;
  logic [256:0]          data_head;
  logic                  data_push;

  assign data_push = pack_valid && pack_emit;

  zsa_channel_fifo #(
    .WIDTH (257),
    .DEPTH (DATA_DEPTH)
  ) u_data (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (data_push),
    .push         (data_push),
    .push_data    ({pack_last, merged}),
    .pop          (data_pop),
    .head         (data_head),
    .valid        (data_valid)
  );

  assign up_data_valid = data_valid[0];
  assign data_pop      = up_data_valid && up_data_ready;
  assign {up_data_last, up_data_data} = data_head;

endmodule
