// -----------------------------------------------------------------------------
// zsa_link_if.sv : downlink registers and response tracking
// -----------------------------------------------------------------------------

module zsa_link_if
  import zsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Downlink
  input  logic                     dn_data_valid,
  input  logic                     dn_data_line,
  input  logic [ENTRY_BITS-1:0]    dn_data_entry,
  input  logic [255:0]             dn_data_data,
  input  logic [1:0]               dn_data_resp,
  input  logic                     dn_data_last,
  input  logic                     dn_msg_valid,
  input  logic [1:0]               dn_msg_kind,
  input  logic [ENTRY_BITS-1:0]    dn_msg_entry,
  input  logic [1:0]               dn_msg_resp,

  // Slots
  input  logic                     load_active,
  input  logic                     store_active,
  input  logic [1:0]               slot_claim,
  input  logic [2*28-1:0]          slot_tile_base,

  // Issued block requests
  input  logic                     read_issue,
  input  logic                     read_slot,
  input  logic [3:0]               read_block,
  input  logic [2:0]               read_len,
  output logic                     read_space,
  input  logic                     write_issue,
  input  logic                     write_slot,
  input  logic [3:0]               write_block,
  output logic                     write_space,

  // R beats into the staging buffer
  output logic                     stage_write,
  output logic [7:0]               stage_addr,
  output logic [255:0]             stage_data,

  // Read progress
  output logic [1:0]               read_done,
  output logic [2*16-1:0]          block_received,
  output logic                     burst_active,
  output logic                     burst_slot,
  output logic [3:0]               burst_block,
  output logic [2:0]               burst_beat,

  // Write responses
  output logic [1:0]               write_done,

  // Header line
  output logic                     line_valid,
  output logic [ENTRY_BITS-1:0]    line_entry,
  output logic [255:0]             line_data,

  // Header messages
  output logic [SLICE_ENTRIES-1:0] go_bits,
  output logic                     free_valid,
  output logic [ENTRY_BITS-1:0]    free_entry,

  // Errors
  output logic                     read_error,
  output logic                     write_error,
  output logic [39:0]              error_addr
);

  localparam int READ_DEPTH  = 8;
  localparam int WRITE_DEPTH = 8;

  logic                  data_valid;
  logic                  data_line;
  logic [ENTRY_BITS-1:0] data_entry;
  logic [255:0]          data_beat;
  logic [1:0]            data_resp;

  logic                  msg_valid;
  logic [1:0]            msg_kind;
  logic [ENTRY_BITS-1:0] msg_entry;
  logic [1:0]            msg_resp;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  // FREE is decoded at the port, so that the command port's ready register
  // sees it straight from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      msg_valid  <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      data_valid <= dn_data_valid;
      msg_valid  <= dn_msg_valid;
      free_valid <= dn_msg_valid && dn_msg_kind == MSG_FREE;
    end
  end

  // The top tracks bursts by count, so the R last flag is not used here.
  //
  // R beats and LINE answer a load's requests, so the beat register is
  // clocked in every cycle with a load in a slot and is read only under
  // data_valid. That keeps dn_data_valid off its clock gate.
  zsa_channel_register_bank #(
    .WIDTH (1 + ENTRY_BITS + 256 + 2)
  ) u_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (load_active),
    .d       ({dn_data_line, dn_data_entry, dn_data_data, dn_data_resp}),
    .q       ({data_line, data_entry, data_beat, data_resp})
  );

  // A downlink beat without a load in a slot would be lost behind the gate
  assert property (@(posedge clk) disable iff (!rst_n) !dn_data_valid || load_active)
    else $error("zsa_link_if: downlink beat with no load in a slot");

  always_ff @(posedge clk) begin
    if (dn_msg_valid) begin
      msg_kind  <= dn_msg_kind;
      msg_entry <= dn_msg_entry;
      msg_resp  <= dn_msg_resp;
    end
  end

  // ===========================================================================
  // Read bursts in flight
  // ===========================================================================

  logic [READ_DEPTH-1:0] read_fifo_valid;
  logic [7:0]            read_head;
  logic                  head_slot;
  logic [3:0]            head_block;
  logic [2:0]            head_len;
  logic                  r_beat;
  logic                  burst_end;
  logic [2:0]            beat_count;

  zsa_channel_fifo #(
    .WIDTH (8),
    .DEPTH (READ_DEPTH)
  ) u_read_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (load_active),
    .push         (read_issue),
    .push_data    ({read_slot, read_block, read_len}),
    .pop          (burst_end),
    .head         (read_head),
    .valid        (read_fifo_valid)
  );

  assign {head_slot, head_block, head_len} = read_head;
  assign read_space = !read_fifo_valid[READ_DEPTH-1];

  assign r_beat    = data_valid && !data_line && read_fifo_valid[0];
  assign burst_end = r_beat && beat_count == head_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 3'd0;
    end else if (burst_end) begin
      beat_count <= 3'd0;
    end else if (r_beat) begin
      beat_count <= beat_count + 3'd1;
    end
  end

  assign stage_write = r_beat;
  assign stage_addr  = {head_slot, head_block, beat_count};
  assign stage_data  = data_beat;

  assign burst_active = read_fifo_valid[0];
  assign burst_slot   = head_slot;
  assign burst_block  = head_block;
  assign burst_beat   = beat_count;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic [15:0] received;

    assign read_done[s] = burst_end && head_slot == 1'(s);

    always_ff @(posedge clk) begin
      if (!rst_n || slot_claim[s]) begin
        received <= '0;
      end else if (read_done[s]) begin
        received[head_block] <= 1'b1;
      end
    end

    assign block_received[16*s +: 16] = received;
  end

  // ===========================================================================
  // Write bursts awaiting B
  // ===========================================================================

  logic [WRITE_DEPTH-1:0] write_fifo_valid;
  logic [4:0]             write_head;
  logic                   b_response;

  assign b_response = msg_valid && msg_kind == MSG_B && write_fifo_valid[0];

  zsa_channel_fifo #(
    .WIDTH (5),
    .DEPTH (WRITE_DEPTH)
  ) u_write_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (store_active),
    .push         (write_issue),
    .push_data    ({write_slot, write_block}),
    .pop          (b_response),
    .head         (write_head),
    .valid        (write_fifo_valid)
  );

  assign write_space = !write_fifo_valid[WRITE_DEPTH-1];

  for (genvar s = 0; s < 2; s++) begin : g_write_done
    assign write_done[s] = b_response && write_head[4] == 1'(s);
  end

  // ===========================================================================
  // Header line, GO and FREE
  // ===========================================================================

  assign line_valid = data_valid && data_line;
  assign line_entry = data_entry;
  assign line_data  = data_beat;

  assign free_entry = msg_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_bits <= '0;
    end else if (msg_valid && msg_kind == MSG_GO) begin
      go_bits[msg_entry] <= 1'b1;
    end else if (free_valid) begin
      go_bits[msg_entry] <= 1'b0;
    end
  end

  // ===========================================================================
  // Error responses
  // ===========================================================================

  logic read_failed;
  logic write_failed;

  assign read_failed  = r_beat && data_resp != RESP_OKAY;
  assign write_failed = b_response && msg_resp != RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_error  <= read_failed;
      write_error <= write_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (read_failed) begin
      error_addr <= {slot_tile_base[28*head_slot +: 28], head_block, 8'h00};
    end else if (write_failed) begin
      error_addr <= {slot_tile_base[28*write_head[4] +: 28], write_head[3:0], 8'h00};
    end
  end

endmodule
