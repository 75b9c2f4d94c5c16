// -----------------------------------------------------------------------------
// zsa_uplink.sv : uplink request arbitration and request register
// -----------------------------------------------------------------------------

module zsa_uplink
  import zsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Slot requests, the older slot first
  input  logic                    slot_active,
  input  logic                    older,
  input  logic [1:0]              lookup_req,
  input  logic [1:0]              close_req,
  input  logic [1:0]              read_req,
  input  logic [1:0]              write_req,
  output logic [1:0]              lookup_ack,
  output logic [1:0]              close_ack,
  output logic [1:0]              block_ack,

  // Slot contents
  input  logic [1:0]              slot_store,
  input  logic [2*ENTRY_BITS-1:0] slot_entry,
  input  logic [2*35-1:0]         slot_line,
  input  logic [2*28-1:0]         slot_tile_base,
  input  logic [2*4-1:0]          slot_block,
  input  logic [2*3-1:0]          slot_block_len,
  input  logic [2*8-1:0]          slot_block_header,
  input  logic [2*24-1:0]         slot_block_base,
  input  logic [2*8-1:0]          slot_block_stencil,

  // Tracking and packer space
  input  logic                    read_space,
  input  logic                    write_space,
  input  logic                    job_space,

  // Issued requests
  output logic                    read_issue,
  output logic                    write_issue,
  output logic                    issue_slot,
  output logic [3:0]              issue_block,
  output logic [2:0]              issue_len,
  output logic                    job_push,
  output logic                    job_line,
  output logic [7:0]              job_header,
  output logic [23:0]             job_base,
  output logic [7:0]              job_stencil,

  // Uplink request port
  output logic                    up_req_valid,
  input  logic                    up_req_ready,
  output logic [1:0]              up_req_kind,
  output logic [39:0]             up_req_addr,
  output logic [2:0]              up_req_len,
  output logic [ENTRY_BITS-1:0]   up_req_entry,
  output logic                    up_req_store,

  // Transfers seen at the port, one cycle later
  output logic [1:0]              lookup_sent,
  output logic [1:0]              close_sent,
  output logic                    data_sent
);

  localparam int REQUEST_BITS = 2 + 40 + 3 + ENTRY_BITS + 1;
  localparam int TAG_BITS     = 4;

  logic       can_push;
  logic [7:0] candidate;
  logic [7:0] grant;
  logic       push;
  logic       first;
  logic       second;

  // ===========================================================================
  // Fixed priority, each kind by slot age
  // ===========================================================================

  assign first  = older;
  assign second = !older;

  assign candidate[0] = close_req[first]  && (!slot_store[first]  || job_space);
  assign candidate[1] = close_req[second] && (!slot_store[second] || job_space);
  assign candidate[2] = lookup_req[first];
  assign candidate[3] = lookup_req[second];
  assign candidate[4] = read_req[first]   && read_space;
  assign candidate[5] = read_req[second]  && read_space;
  assign candidate[6] = write_req[first]  && write_space && job_space;
  assign candidate[7] = write_req[second] && write_space && job_space;

  always_comb begin
    grant = 8'd0;
    for (int i = 7; i >= 0; i--) begin
      if (candidate[i]) begin
        grant = 8'd1 << i;
      end
    end
    if (!can_push) begin
      grant = 8'd0;
    end
  end

  assign push = grant != 8'd0;

  logic       chosen_slot;
  logic       chosen_close;
  logic       chosen_lookup;
  logic       chosen_read;
  logic       chosen_write;

  assign chosen_close  = grant[0] || grant[1];
  assign chosen_lookup = grant[2] || grant[3];
  assign chosen_read   = grant[4] || grant[5];
  assign chosen_write  = grant[6] || grant[7];
  assign chosen_slot   = (grant[0] || grant[2] || grant[4] || grant[6]) ? first : second;

  for (genvar s = 0; s < 2; s++) begin : g_ack
    assign close_ack[s]  = chosen_close  && chosen_slot == 1'(s);
    assign lookup_ack[s] = chosen_lookup && chosen_slot == 1'(s);
    assign block_ack[s]  = (chosen_read || chosen_write) && chosen_slot == 1'(s);
  end

  // ===========================================================================
  // Request fields
  // ===========================================================================

  logic [1:0]            kind;
  logic [39:0]           addr;
  logic [2:0]            len;
  logic                  close_store;
  logic                  owns_data;

  assign close_store = chosen_close && slot_store[chosen_slot];
  assign owns_data   = chosen_write || close_store;

  always_comb begin
    if (chosen_close) begin
      kind = UP_CLOSE;
    end else if (chosen_lookup) begin
      kind = UP_LOOKUP;
    end else if (chosen_read) begin
      kind = UP_READ;
    end else begin
      kind = UP_WRITE;
    end
  end

  assign addr = (chosen_close || chosen_lookup)
                ? {slot_line[35*chosen_slot +: 35], 5'd0}
                : {slot_tile_base[28*chosen_slot +: 28], slot_block[4*chosen_slot +: 4], 8'h00};
  assign len  = (chosen_read || chosen_write) ? slot_block_len[3*chosen_slot +: 3] : 3'd0;

  assign read_issue  = chosen_read;
  assign write_issue = chosen_write;
  assign issue_slot  = chosen_slot;
  assign issue_block = slot_block[4*chosen_slot +: 4];
  assign issue_len   = len;

  assign job_push    = owns_data;
  assign job_line    = chosen_close;
  assign job_header  = slot_block_header[8*chosen_slot +: 8];
  assign job_base    = slot_block_base[24*chosen_slot +: 24];
  assign job_stencil = slot_block_stencil[8*chosen_slot +: 8];

  // ===========================================================================
  // Request register
  // ===========================================================================

  logic [1:0]                          request_valid;
  logic [REQUEST_BITS+TAG_BITS-1:0]    request_head;
  logic                                head_lookup;
  logic                                head_close;
  logic                                head_data;
  logic                                head_slot;
  logic                                pop;

  zsa_channel_fifo #(
    .WIDTH (REQUEST_BITS + TAG_BITS),
    .DEPTH (2)
  ) u_request (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_allowed (slot_active),
    .push         (push),
    .push_data    ({kind, addr, len, slot_entry[ENTRY_BITS*chosen_slot +: ENTRY_BITS], close_store,
                    chosen_lookup, chosen_close, owns_data, chosen_slot}),
    .pop          (pop),
    .head         (request_head),
    .valid        (request_valid)
  );

  assign can_push     = !request_valid[1];
  assign up_req_valid = request_valid[0];
  assign pop          = up_req_valid && up_req_ready;

  assign {up_req_kind, up_req_addr, up_req_len, up_req_entry, up_req_store,
          head_lookup, head_close, head_data, head_slot} = request_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_sent <= 2'b00;
      close_sent  <= 2'b00;
      data_sent   <= 1'b0;
    end else begin
      lookup_sent <= {pop && head_lookup && head_slot, pop && head_lookup && !head_slot};
      close_sent  <= {pop && head_close && head_slot, pop && head_close && !head_slot};
      data_sent   <= pop && head_data;
    end
  end

endmodule
