// -----------------------------------------------------------------------------
// zsa_channel.sv : channel partition, one per shader core
// -----------------------------------------------------------------------------

module zsa_channel
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  // Tile-buffer links
  input  logic                  link_cmd_valid,
  output logic                  link_cmd_ready,
  input  logic                  link_cmd_op,
  input  logic [1:0]            link_cmd_surface,
  input  logic [7:0]            link_cmd_tile_x,
  input  logic [7:0]            link_cmd_tile_y,
  input  logic                  link_st_valid,
  output logic                  link_st_ready,
  input  logic [255:0]          link_st_data,
  input  logic                  link_st_last,
  output logic                  link_ld_valid,
  input  logic                  link_ld_ready,
  output logic [255:0]          link_ld_data,
  output logic                  link_ld_last,

  // OPEN lane
  output logic                  open_valid,
  output logic                  open_store,
  output logic [ENTRY_BITS-1:0] open_entry,
  output logic [34:0]           open_line,

  // Uplink
  output logic                  up_req_valid,
  input  logic                  up_req_ready,
  output logic [1:0]            up_req_kind,
  output logic [39:0]           up_req_addr,
  output logic [2:0]            up_req_len,
  output logic [ENTRY_BITS-1:0] up_req_entry,
  output logic                  up_req_store,
  output logic                  up_data_valid,
  input  logic                  up_data_ready,
  output logic [255:0]          up_data_data,
  output logic                  up_data_last,

  // Downlink
  input  logic                  dn_data_valid,
  input  logic                  dn_data_line,
  input  logic [ENTRY_BITS-1:0] dn_data_entry,
  input  logic [255:0]          dn_data_data,
  input  logic [1:0]            dn_data_resp,
  input  logic                  dn_data_last,
  input  logic                  dn_msg_valid,
  input  logic [1:0]            dn_msg_kind,
  input  logic [ENTRY_BITS-1:0] dn_msg_entry,
  input  logic [1:0]            dn_msg_resp,

  // Register bus
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata
);

  // ===========================================================================
  // Reset register
  // ===========================================================================

  // rst_n is re-timed once here so that its fan-out tree starts inside the
  // partition. The top delays its own logic by the same stage.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

  // ===========================================================================
  // Registers and descriptors
  // ===========================================================================

  logic [4*28-1:0] desc_depth;
  logic [4*35-1:0] desc_header;
  logic [4*9-1:0]  desc_pitch;
  logic [4*32-1:0] desc_clear;

  logic            read_error;
  logic            write_error;
  logic [39:0]     error_addr;
  logic            framing_error;
  logic [1:0]      hit_valid;
  logic [2*16-1:0] hit_cycles;
  logic            command_accepted;
  logic [1:0]      close_sent;
  logic [3:0]      free_entries;

  zsa_cfg_regs u_cfg_regs (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .desc_depth       (desc_depth),
    .desc_header      (desc_header),
    .desc_pitch       (desc_pitch),
    .desc_clear       (desc_clear),
    .read_error       (read_error),
    .write_error      (write_error),
    .error_addr       (error_addr),
    .framing_error    (framing_error),
    .hit_valid        (hit_valid != 2'b00),
    .hit_cycles       (hit_valid[1] ? hit_cycles[16 +: 16] : hit_cycles[0 +: 16]),
    .command_accepted (command_accepted),
    .command_closed   (close_sent != 2'b00),
    .free_entries     (free_entries)
  );

  // ===========================================================================
  // Command queue
  // ===========================================================================

  logic                  free_valid;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  head_valid;
  logic                  head_store;
  logic [ENTRY_BITS-1:0] head_entry;
  logic [34:0]           head_line;
  logic [27:0]           head_tile_base;
  logic [31:0]           head_clear;
  logic                  head_pop;

  zsa_cmd_queue u_cmd_queue (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_cmd_valid   (link_cmd_valid),
    .link_cmd_ready   (link_cmd_ready),
    .link_cmd_op      (link_cmd_op),
    .link_cmd_surface (link_cmd_surface),
    .link_cmd_tile_x  (link_cmd_tile_x),
    .link_cmd_tile_y  (link_cmd_tile_y),
    .desc_depth       (desc_depth),
    .desc_header      (desc_header),
    .desc_pitch       (desc_pitch),
    .desc_clear       (desc_clear),
    .free_valid       (free_valid),
    .free_entry       (free_entry),
    .open_valid       (open_valid),
    .open_store       (open_store),
    .open_entry       (open_entry),
    .open_line        (open_line),
    .head_valid       (head_valid),
    .head_store       (head_store),
    .head_entry       (head_entry),
    .head_line        (head_line),
    .head_tile_base   (head_tile_base),
    .head_clear       (head_clear),
    .head_pop         (head_pop),
    .command_accepted (command_accepted),
    .free_entries     (free_entries)
  );

  // ===========================================================================
  // Slot claim
  // ===========================================================================

  // Slots are claimed strictly in command order, one per cycle. The slot
  // claimed last is the younger one.
  logic [1:0] slot_busy;
  logic [1:0] claim;
  logic       older;

  assign head_pop = head_valid && slot_busy != 2'b11;
  assign claim[0] = head_pop && !slot_busy[0];
  assign claim[1] = head_pop && slot_busy[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older <= 1'b0;
    end else if (head_pop) begin
      older <= !claim[1];
    end
  end

  // ===========================================================================
  // Slot sequencers
  // ===========================================================================

  logic [1:0]              slot_store;
  logic [2*ENTRY_BITS-1:0] slot_entry;
  logic [2*35-1:0]         slot_line;
  logic [2*28-1:0]         slot_tile_base;
  logic [2*32-1:0]         slot_clear;
  logic [2*128-1:0]        slot_headers;
  logic [SLICE_ENTRIES-1:0] go_bits;
  logic                    line_valid;
  logic [ENTRY_BITS-1:0]   line_entry;
  logic [255:0]            line_data;

  logic [1:0]              st_want;
  logic [1:0]              st_done;
  logic                    classify_valid;
  logic                    classify_slot;
  logic [3:0]              classify_block;
  logic [7:0]              classify_header;
  logic [23:0]             classify_base;
  logic [7:0]              classify_stencil;

  logic [1:0]              lookup_req;
  logic [1:0]              lookup_ack;
  logic [1:0]              lookup_sent;
  logic [1:0]              close_req;
  logic [1:0]              close_ack;
  logic [1:0]              read_req;
  logic [1:0]              write_req;
  logic [1:0]              block_ack;
  logic [2*4-1:0]          slot_block;
  logic [2*3-1:0]          slot_block_len;
  logic [2*8-1:0]          slot_block_header;
  logic [2*24-1:0]         slot_block_base;
  logic [2*8-1:0]          slot_block_stencil;

  logic                    slot_active;
  logic                    load_active;
  logic                    store_active;

  logic [1:0]              read_done;
  logic [1:0]              write_done;
  logic [1:0]              unpack_want;
  logic [1:0]              line_ready;
  logic [1:0]              unpack_done;
  logic [1:0]              line_done;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    zsa_slot_sequencer u_sequencer (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .claim            (claim[s]),
      .claim_store      (head_store),
      .claim_entry      (head_entry),
      .claim_line       (head_line),
      .claim_tile_base  (head_tile_base),
      .claim_clear      (head_clear),
      .busy             (slot_busy[s]),
      .store            (slot_store[s]),
      .entry            (slot_entry[ENTRY_BITS*s +: ENTRY_BITS]),
      .line             (slot_line[35*s +: 35]),
      .tile_base        (slot_tile_base[28*s +: 28]),
      .clear            (slot_clear[32*s +: 32]),
      .headers          (slot_headers[128*s +: 128]),
      .go_bits          (go_bits),
      .line_valid       (line_valid),
      .line_entry       (line_entry),
      .line_data        (line_data),
      .st_want          (st_want[s]),
      .st_done          (st_done[s]),
      .classify_valid   (classify_valid && classify_slot == 1'(s)),
      .classify_block   (classify_block),
      .classify_header  (classify_header),
      .classify_base    (classify_base),
      .classify_stencil (classify_stencil),
      .lookup_req       (lookup_req[s]),
      .lookup_ack       (lookup_ack[s]),
      .lookup_sent      (lookup_sent[s]),
      .close_req        (close_req[s]),
      .close_ack        (close_ack[s]),
      .close_sent       (close_sent[s]),
      .read_req         (read_req[s]),
      .write_req        (write_req[s]),
      .block            (slot_block[4*s +: 4]),
      .block_len        (slot_block_len[3*s +: 3]),
      .block_header     (slot_block_header[8*s +: 8]),
      .block_base       (slot_block_base[24*s +: 24]),
      .block_stencil    (slot_block_stencil[8*s +: 8]),
      .block_ack        (block_ack[s]),
      .read_done        (read_done[s]),
      .write_done       (write_done[s]),
      .unpack_want      (unpack_want[s]),
      .line_ready       (line_ready[s]),
      .unpack_done      (unpack_done[s]),
      .pack_line_done   (line_done[s]),
      .hit_valid        (hit_valid[s]),
      .hit_cycles       (hit_cycles[16*s +: 16])
    );
  end

  // Registered supersets of every uplink request, R beat and packer job,
  // which open the clock gates of the queues that they fill
  assign slot_active  = slot_busy != 2'b00;
  assign load_active  = (slot_busy[0] && !slot_store[0]) || (slot_busy[1] && !slot_store[1]);
  assign store_active = (slot_busy[0] && slot_store[0]) || (slot_busy[1] && slot_store[1]);

  // ===========================================================================
  // Compressor
  // ===========================================================================

  logic         st_write;
  logic [7:0]   st_addr;
  logic [255:0] st_data;
  logic         st_grant;

  zsa_compressor u_compressor (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .link_st_valid    (link_st_valid),
    .link_st_ready    (link_st_ready),
    .link_st_data     (link_st_data),
    .link_st_last     (link_st_last),
    .claim_store      (head_pop && head_store),
    .older            (older),
    .st_want          (st_want),
    .slot_clear       (slot_clear),
    .st_done          (st_done),
    .st_write         (st_write),
    .st_addr          (st_addr),
    .st_data          (st_data),
    .st_grant         (st_grant),
    .classify_valid   (classify_valid),
    .classify_slot    (classify_slot),
    .classify_block   (classify_block),
    .classify_header  (classify_header),
    .classify_base    (classify_base),
    .classify_stencil (classify_stencil),
    .framing_error    (framing_error)
  );

  // ===========================================================================
  // Uplink requests
  // ===========================================================================

  logic        read_space;
  logic        write_space;
  logic        job_space;
  logic        read_issue;
  logic        write_issue;
  logic        issue_slot;
  logic [3:0]  issue_block;
  logic [2:0]  issue_len;
  logic        job_push;
  logic        job_line;
  logic [7:0]  job_header;
  logic [23:0] job_base;
  logic [7:0]  job_stencil;
  logic        data_sent;

  zsa_uplink u_uplink (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .slot_active        (slot_active),
    .older              (older),
    .lookup_req         (lookup_req),
    .close_req          (close_req),
    .read_req           (read_req),
    .write_req          (write_req),
    .lookup_ack         (lookup_ack),
    .close_ack          (close_ack),
    .block_ack          (block_ack),
    .slot_store         (slot_store),
    .slot_entry         (slot_entry),
    .slot_line          (slot_line),
    .slot_tile_base     (slot_tile_base),
    .slot_block         (slot_block),
    .slot_block_len     (slot_block_len),
    .slot_block_header  (slot_block_header),
    .slot_block_base    (slot_block_base),
    .slot_block_stencil (slot_block_stencil),
    .read_space         (read_space),
    .write_space        (write_space),
    .job_space          (job_space),
    .read_issue         (read_issue),
    .write_issue        (write_issue),
    .issue_slot         (issue_slot),
    .issue_block        (issue_block),
    .issue_len          (issue_len),
    .job_push           (job_push),
    .job_line           (job_line),
    .job_header         (job_header),
    .job_base           (job_base),
    .job_stencil        (job_stencil),
    .up_req_valid       (up_req_valid),
    .up_req_ready       (up_req_ready),
    .up_req_kind        (up_req_kind),
    .up_req_addr        (up_req_addr),
    .up_req_len         (up_req_len),
    .up_req_entry       (up_req_entry),
    .up_req_store       (up_req_store),
    .lookup_sent        (lookup_sent),
    .close_sent         (close_sent),
    .data_sent          (data_sent)
  );

  // ===========================================================================
  // Downlink and response tracking
  // ===========================================================================

  logic         dn_write;
  logic [7:0]   dn_addr;
  logic [255:0] dn_write_data;
  logic [2*16-1:0] block_received;
  logic         burst_active;
  logic         burst_slot;
  logic [3:0]   burst_block;
  logic [2:0]   burst_beat;

  zsa_link_if u_link_if (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .dn_data_valid  (dn_data_valid),
    .dn_data_line   (dn_data_line),
    .dn_data_entry  (dn_data_entry),
    .dn_data_data   (dn_data_data),
    .dn_data_resp   (dn_data_resp),
    .dn_data_last   (dn_data_last),
    .dn_msg_valid   (dn_msg_valid),
    .dn_msg_kind    (dn_msg_kind),
    .dn_msg_entry   (dn_msg_entry),
    .dn_msg_resp    (dn_msg_resp),
    .load_active    (load_active),
    .store_active   (store_active),
    .slot_claim     (claim),
    .slot_tile_base (slot_tile_base),
    .read_issue     (read_issue),
    .read_slot      (issue_slot),
    .read_block     (issue_block),
    .read_len       (issue_len),
    .read_space     (read_space),
    .write_issue    (write_issue),
    .write_slot     (issue_slot),
    .write_block    (issue_block),
    .write_space    (write_space),
    .stage_write    (dn_write),
    .stage_addr     (dn_addr),
    .stage_data     (dn_write_data),
    .read_done      (read_done),
    .block_received (block_received),
    .burst_active   (burst_active),
    .burst_slot     (burst_slot),
    .burst_block    (burst_block),
    .burst_beat     (burst_beat),
    .write_done     (write_done),
    .line_valid     (line_valid),
    .line_entry     (line_entry),
    .line_data      (line_data),
    .go_bits        (go_bits),
    .free_valid     (free_valid),
    .free_entry     (free_entry),
    .read_error     (read_error),
    .write_error    (write_error),
    .error_addr     (error_addr)
  );

  // ===========================================================================
  // Staging buffer
  // ===========================================================================

  logic         pack_read;
  logic [7:0]   pack_addr;
  logic         pack_grant;
  logic         unpack_read;
  logic [7:0]   unpack_addr;
  logic         unpack_grant;
  logic [255:0] read_data;

  zsa_staging u_staging (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .dn_write     (dn_write),
    .dn_addr      (dn_addr),
    .dn_data      (dn_write_data),
    .pack_read    (pack_read),
    .pack_addr    (pack_addr),
    .pack_grant   (pack_grant),
    .unpack_read  (unpack_read),
    .unpack_addr  (unpack_addr),
    .unpack_grant (unpack_grant),
    .st_write     (st_write),
    .st_addr      (st_addr),
    .st_data      (st_data),
    .st_grant     (st_grant),
    .read_data    (read_data)
  );

  // ===========================================================================
  // Packer and decompressor
  // ===========================================================================

  zsa_packer u_packer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .store_active  (store_active),
    .job_push      (job_push),
    .job_line      (job_line),
    .job_slot      (issue_slot),
    .job_block     (issue_block),
    .job_header    (job_header),
    .job_base      (job_base),
    .job_stencil   (job_stencil),
    .job_space     (job_space),
    .data_sent     (data_sent),
    .slot_headers  (slot_headers),
    .line_done     (line_done),
    .pack_read     (pack_read),
    .pack_addr     (pack_addr),
    .pack_grant    (pack_grant),
    .read_data     (read_data),
    .up_data_valid (up_data_valid),
    .up_data_ready (up_data_ready),
    .up_data_data  (up_data_data),
    .up_data_last  (up_data_last)
  );

  zsa_decompressor u_decompressor (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .older          (older),
    .unpack_want    (unpack_want),
    .line_ready     (line_ready),
    .slot_headers   (slot_headers),
    .slot_clear     (slot_clear),
    .unpack_done    (unpack_done),
    .block_received (block_received),
    .burst_active   (burst_active),
    .burst_slot     (burst_slot),
    .burst_block    (burst_block),
    .burst_beat     (burst_beat),
    .unpack_read    (unpack_read),
    .unpack_addr    (unpack_addr),
    .unpack_grant   (unpack_grant),
    .read_data      (read_data),
    .link_ld_valid  (link_ld_valid),
    .link_ld_ready  (link_ld_ready),
    .link_ld_data   (link_ld_data),
    .link_ld_last   (link_ld_last)
  );

endmodule
