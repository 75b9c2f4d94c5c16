// -----------------------------------------------------------------------------
// zsa_header.sv : header partition, header cache and ordering tracker
// -----------------------------------------------------------------------------

module zsa_header
  import zsa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]               scan_out,

  input  logic                     open0_valid,
  input  logic                     open0_store,
  input  logic [ENTRY_BITS-1:0]    open0_entry,
  input  logic [LINE_BITS-1:0]     open0_line,
  input  logic                     open1_valid,
  input  logic                     open1_store,
  input  logic [ENTRY_BITS-1:0]    open1_entry,
  input  logic [LINE_BITS-1:0]     open1_line,
  input  logic                     open2_valid,
  input  logic                     open2_store,
  input  logic [ENTRY_BITS-1:0]    open2_entry,
  input  logic [LINE_BITS-1:0]     open2_line,
  input  logic                     open3_valid,
  input  logic                     open3_store,
  input  logic [ENTRY_BITS-1:0]    open3_entry,
  input  logic [LINE_BITS-1:0]     open3_line,

  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [1:0]               req_channel,
  input  logic                     req_close,
  input  logic                     req_store,
  input  logic [ENTRY_BITS-1:0]    req_entry,
  input  logic [LINE_BITS-1:0]     req_line,
  input  logic [DATA_BITS-1:0]     req_data,

  output logic                     rsp_valid,
  input  logic                     rsp_ready,
  output logic [1:0]               rsp_channel,
  output logic [1:0]               rsp_kind,
  output logic [ENTRY_BITS-1:0]    rsp_entry,
  output logic [DATA_BITS-1:0]     rsp_data,

  output logic                     mem_ar_valid,
  input  logic                     mem_ar_ready,
  output logic [ADDR_BITS-1:0]     mem_ar_addr,
  input  logic                     mem_r_valid,
  input  logic [DATA_BITS-1:0]     mem_r_data,
  input  logic [1:0]               mem_r_resp,
  output logic                     mem_aw_valid,
  input  logic                     mem_aw_ready,
  output logic [ADDR_BITS-1:0]     mem_aw_addr,
  output logic                     mem_w_valid,
  input  logic                     mem_w_ready,
  output logic [DATA_BITS-1:0]     mem_w_data,
  input  logic                     mem_b_valid,
  input  logic [1:0]               mem_b_resp,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic [31:0]              cfg_rdata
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

  // Request register
  logic                      port_open;
  logic                      close_write;
  logic                      read_open;
  logic                      read_take;
  logic                      read_take_close_store;
  logic                      request_valid;
  logic [1:0]                request_channel;
  logic                      request_close;
  logic                      request_store;
  logic [ENTRY_BITS-1:0]     request_entry;
  logic [LINE_BITS-1:0]      request_line;
  logic [DATA_BITS-1:0]      close_data;

  // Tracker
  logic                      probe_valid;
  logic [1:0]                probe_channel;
  logic [ENTRY_BITS-1:0]     probe_entry;
  logic [LINE_BITS-1:0]      probe_line;
  logic                      probe_take;
  logic                      lookup_issue;
  logic [1:0]                lookup_channel;
  logic [ENTRY_BITS-1:0]     lookup_entry;
  logic                      free_valid;
  logic [1:0]                free_channel;
  logic [ENTRY_BITS-1:0]     free_entry;
  logic                      message_valid;
  logic                      message_ready;
  logic [1:0]                message_kind;
  logic [1:0]                message_channel;
  logic [ENTRY_BITS-1:0]     message_entry;
  logic                      store_open;

  // Flush
  logic                      flush_start;
  logic                      flush_invalidate;
  logic                      flush_busy;
  logic                      flush_done;
  logic                      flush_mark;
  logic                      flush_wait;
  logic                      walk_valid;
  logic [7:0]                walk_set;
  logic                      walk_way;
  logic                      walk_invalidate;
  logic                      walk_take;
  logic                      walk_done;
  logic                      walk_retry;

  // Fill
  logic                      query_valid;
  logic                      query_lookup;
  logic [LINE_BITS-1:0]      query_line;
  logic                      query_match;
  logic [1:0]                query_index;
  logic [1:0]                query_reserved;
  logic                      fill_free;
  logic [1:0]                fill_free_index;
  logic                      fill_start;
  logic                      fill_way;
  logic                      join_valid;
  logic [1:0]                join_index;
  logic [1:0]                join_channel;
  logic [ENTRY_BITS-1:0]     join_entry;
  logic                      fill_write_valid;
  logic [7:0]                fill_write_set;
  logic                      fill_write_way;
  logic [26:0]               fill_write_tag;
  logic [DATA_BITS-1:0]      fill_write_data;
  logic                      fill_write_take;
  logic                      fill_wait_next;
  logic                      fill_line_valid;
  logic                      fill_line_offer;
  logic                      fill_line_ready;
  logic [1:0]                fill_line_channel;
  logic [ENTRY_BITS-1:0]     fill_line_entry;
  logic [DATA_BITS-1:0]      fill_line_data;
  logic                      fill_error;
  logic [ADDR_BITS-1:0]      fill_error_address;

  // Write-back
  logic                      wb_busy;
  logic [LINE_BITS-1:0]      wb_line;
  logic                      wb_capture;
  logic                      wb_capture_offer;
  logic [LINE_BITS-1:0]      wb_capture_line;
  logic [DATA_BITS-1:0]      wb_capture_data;
  logic                      wb_error;
  logic [ADDR_BITS-1:0]      wb_error_address;

  // Response
  logic                      hit_valid;
  logic [1:0]                hit_channel;
  logic [ENTRY_BITS-1:0]     hit_entry;
  logic [DATA_BITS-1:0]      hit_data;
  logic                      line_slot;
  logic                      send_ok;

  // SRAM port
  logic                      array_read;
  logic [1:0]                array_write;
  logic [7:0]                array_set;
  logic [7:0]                array_address;
  logic [26:0]               array_write_tag;
  logic [DATA_BITS-1:0]      array_write_data;
  logic [1:0][26:0]          array_read_tag;
  logic [1:0][DATA_BITS-1:0] array_read_data;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ===========================================================================
  // Request register
  // ===========================================================================

  zsa_header_request u_request (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .req_valid             (req_valid),
    .req_ready             (req_ready),
    .req_channel           (req_channel),
    .req_close             (req_close),
    .req_store             (req_store),
    .req_entry             (req_entry),
    .req_line              (req_line),
    .req_data              (req_data),
    .port_open             (port_open),
    .close_write           (close_write),
    .store_open            (store_open),
    .read_open             (read_open),
    .read_take             (read_take),
    .read_take_close_store (read_take_close_store),
    .request_valid         (request_valid),
    .request_channel       (request_channel),
    .request_close         (request_close),
    .request_store         (request_store),
    .request_entry         (request_entry),
    .request_line          (request_line),
    .close_data            (close_data)
  );

  // ===========================================================================
  // Ordering tracker
  // ===========================================================================

  zsa_tracker u_tracker (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .open_valid      ({open3_valid, open2_valid, open1_valid, open0_valid}),
    .open_store      ({open3_store, open2_store, open1_store, open0_store}),
    .open_entry      ({open3_entry, open2_entry, open1_entry, open0_entry}),
    .open_line       ({open3_line, open2_line, open1_line, open0_line}),
    .free_valid      (free_valid),
    .free_channel    (free_channel),
    .free_entry      (free_entry),
    .lookup_issue    (lookup_issue),
    .lookup_channel  (lookup_channel),
    .lookup_entry    (lookup_entry),
    .probe_valid     (probe_valid),
    .probe_channel   (probe_channel),
    .probe_entry     (probe_entry),
    .probe_line      (probe_line),
    .probe_take      (probe_take),
    .message_valid   (message_valid),
    .message_kind    (message_kind),
    .message_channel (message_channel),
    .message_entry   (message_entry),
    .message_ready   (message_ready),
    .flush_mark      (flush_mark),
    .flush_wait      (flush_wait),
    .store_open      (store_open)
  );

  // ===========================================================================
  // Lookup pipeline and SRAMs
  // ===========================================================================

  zsa_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .read_open             (read_open),
    .read_take             (read_take),
    .read_take_close_store (read_take_close_store),
    .request_channel       (request_channel),
    .request_close         (request_close),
    .request_store         (request_store),
    .request_entry         (request_entry),
    .request_line          (request_line),
    .port_open             (port_open),
    .close_write           (close_write),
    .close_data            (close_data),
    .probe_valid           (probe_valid),
    .probe_channel         (probe_channel),
    .probe_entry           (probe_entry),
    .probe_line            (probe_line),
    .probe_take            (probe_take),
    .lookup_issue          (lookup_issue),
    .lookup_channel        (lookup_channel),
    .lookup_entry          (lookup_entry),
    .free_valid            (free_valid),
    .free_channel          (free_channel),
    .free_entry            (free_entry),
    .walk_valid            (walk_valid),
    .walk_set              (walk_set),
    .walk_way              (walk_way),
    .walk_invalidate       (walk_invalidate),
    .walk_take             (walk_take),
    .walk_done             (walk_done),
    .walk_retry            (walk_retry),
    .query_valid           (query_valid),
    .query_lookup          (query_lookup),
    .query_line            (query_line),
    .query_match           (query_match),
    .query_index           (query_index),
    .query_reserved        (query_reserved),
    .fill_free             (fill_free),
    .fill_free_index       (fill_free_index),
    .fill_start            (fill_start),
    .fill_way              (fill_way),
    .join_valid            (join_valid),
    .join_index            (join_index),
    .join_channel          (join_channel),
    .join_entry            (join_entry),
    .fill_write_valid      (fill_write_valid),
    .fill_write_set        (fill_write_set),
    .fill_write_way        (fill_write_way),
    .fill_write_tag        (fill_write_tag),
    .fill_write_data       (fill_write_data),
    .fill_write_take       (fill_write_take),
    .fill_wait_next        (fill_wait_next),
    .wb_busy               (wb_busy),
    .wb_capture            (wb_capture),
    .wb_capture_offer      (wb_capture_offer),
    .wb_capture_line       (wb_capture_line),
    .wb_capture_data       (wb_capture_data),
    .hit_valid             (hit_valid),
    .hit_channel           (hit_channel),
    .hit_entry             (hit_entry),
    .hit_data              (hit_data),
    .line_slot             (line_slot),
    .send_ok               (send_ok),
    .array_read            (array_read),
    .array_write           (array_write),
    .array_set             (array_set),
    .array_address         (array_address),
    .array_write_tag       (array_write_tag),
    .array_write_data      (array_write_data),
    .array_read_tag        (array_read_tag),
    .array_read_data       (array_read_data)
  );

  zsa_header_array u_array (
    .clk           (clk),
    .request_valid (request_valid),
    .request_open  (read_open),
    .request_set   (request_line[7:0]),
    .read          (array_read),
    .write         (array_write),
    .set           (array_set),
    .address       (array_address),
    .write_tag     (array_write_tag),
    .write_data    (array_write_data),
    .read_tag      (array_read_tag),
    .read_data     (array_read_data)
  );

  // ===========================================================================
  // Fills and write-back
  // ===========================================================================

  zsa_fill u_fill (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .query_valid     (query_valid),
    .query_lookup    (query_lookup),
    .query_line      (query_line),
    .query_match     (query_match),
    .query_index     (query_index),
    .query_reserved  (query_reserved),
    .free_available  (fill_free),
    .free_index      (fill_free_index),
    .alloc_valid     (fill_start),
    .alloc_way       (fill_way),
    .join_valid      (join_valid),
    .join_index      (join_index),
    .join_channel    (join_channel),
    .join_entry      (join_entry),
    .wb_busy         (wb_busy),
    .wb_line         (wb_line),
    .write_valid     (fill_write_valid),
    .write_set       (fill_write_set),
    .write_way       (fill_write_way),
    .write_tag       (fill_write_tag),
    .write_data      (fill_write_data),
    .write_take      (fill_write_take),
    .write_wait_next (fill_wait_next),
    .line_valid      (fill_line_valid),
    .line_offer      (fill_line_offer),
    .line_ready      (fill_line_ready),
    .line_channel    (fill_line_channel),
    .line_entry      (fill_line_entry),
    .line_data       (fill_line_data),
    .mem_ar_valid    (mem_ar_valid),
    .mem_ar_ready    (mem_ar_ready),
    .mem_ar_addr     (mem_ar_addr),
    .mem_r_valid     (mem_r_valid),
    .mem_r_data      (mem_r_data),
    .mem_r_resp      (mem_r_resp),
    .error_event     (fill_error),
    .error_address   (fill_error_address)
  );

  zsa_writeback u_writeback (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .capture       (wb_capture),
    .capture_offer (wb_capture_offer),
    .capture_line  (wb_capture_line),
    .capture_data  (wb_capture_data),
    .busy          (wb_busy),
    .line          (wb_line),
    .mem_aw_valid  (mem_aw_valid),
    .mem_aw_ready  (mem_aw_ready),
    .mem_aw_addr   (mem_aw_addr),
    .mem_w_valid   (mem_w_valid),
    .mem_w_ready   (mem_w_ready),
    .mem_w_data    (mem_w_data),
    .mem_b_valid   (mem_b_valid),
    .mem_b_resp    (mem_b_resp),
    .error_event   (wb_error),
    .error_address (wb_error_address)
  );

  zsa_flush u_flush (
    .clk             (clk),
    .rst_n           (reset_n),
    .start           (flush_start),
    .invalidate      (flush_invalidate),
    .busy            (flush_busy),
    .done            (flush_done),
    .mark            (flush_mark),
    .entries_open    (flush_wait),
    .walk_valid      (walk_valid),
    .walk_set        (walk_set),
    .walk_way        (walk_way),
    .walk_invalidate (walk_invalidate),
    .walk_take       (walk_take),
    .walk_done       (walk_done),
    .walk_retry      (walk_retry),
    .wb_busy         (wb_busy)
  );

  // ===========================================================================
  // Response port
  // ===========================================================================

  zsa_header_response u_response (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .hit_valid       (hit_valid),
    .hit_channel     (hit_channel),
    .hit_entry       (hit_entry),
    .hit_data        (hit_data),
    .line_slot       (line_slot),
    .send_ok         (send_ok),
    .fill_valid      (fill_line_valid),
    .fill_offer      (fill_line_offer),
    .fill_ready      (fill_line_ready),
    .fill_channel    (fill_line_channel),
    .fill_entry      (fill_line_entry),
    .fill_data       (fill_line_data),
    .message_valid   (message_valid),
    .message_ready   (message_ready),
    .message_kind    (message_kind),
    .message_channel (message_channel),
    .message_entry   (message_entry),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_channel     (rsp_channel),
    .rsp_kind        (rsp_kind),
    .rsp_entry       (rsp_entry),
    .rsp_data        (rsp_data)
  );

  // ===========================================================================
  // Registers
  // ===========================================================================

  // A read error and a write error in one cycle record the read's address
  zsa_header_cfg u_cfg (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .flush_start      (flush_start),
    .flush_invalidate (flush_invalidate),
    .flush_busy       (flush_busy),
    .flush_done       (flush_done),
    .error_event      (fill_error | wb_error),
    .error_address    (fill_error ? fill_error_address : wb_error_address)
  );

endmodule
