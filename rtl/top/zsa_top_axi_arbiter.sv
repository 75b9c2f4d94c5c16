// -----------------------------------------------------------------------------
// zsa_top_axi_arbiter.sv : AR, AW and W onto the L2 port
// -----------------------------------------------------------------------------

module zsa_top_axi_arbiter
  import zsa_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 port_alive,

  // Heads of the channels' read and write request queues
  input  logic [CHANNELS-1:0]                  read_head_valid,
  input  logic [CHANNELS-1:0][1:0]             read_head_kind,
  input  logic [CHANNELS-1:0][ADDR_BITS-1:5]   read_head_addr,
  input  logic [CHANNELS-1:0][2:0]             read_head_len,
  output logic [CHANNELS-1:0]                  read_head_pop,
  input  logic [CHANNELS-1:0]                  write_head_valid,
  input  logic [CHANNELS-1:0]                  write_head_close,
  input  logic [CHANNELS-1:0][ADDR_BITS-1:5]   write_head_addr,
  input  logic [CHANNELS-1:0][2:0]             write_head_len,
  output logic [CHANNELS-1:0]                  write_head_pop,
  input  logic [CHANNELS-1:0]                  data_valid,
  input  logic [CHANNELS-1:0][DATA_BITS-1:0]   data_data,
  input  logic [CHANNELS-1:0]                  data_last,
  output logic [CHANNELS-1:0]                  data_pop,
  output logic [CHANNELS-1:0]                  write_pending,

  // Header L2 port
  input  logic                                 mem_ar_valid,
  output logic                                 mem_ar_ready,
  input  logic [ADDR_BITS-1:5]                 mem_ar_addr,
  input  logic                                 mem_aw_valid,
  output logic                                 mem_aw_ready,
  input  logic [ADDR_BITS-1:5]                 mem_aw_addr,
  input  logic                                 mem_w_valid,
  output logic                                 mem_w_ready,
  input  logic [DATA_BITS-1:0]                 mem_w_data,

  // AXI request channels, straight from registers
  output logic                                 ar_valid,
  input  logic                                 ar_ready,
  output logic [AXI_ID_BITS-1:0]               ar_id,
  output logic [ADDR_BITS-1:5]                 ar_addr,
  output logic [2:0]                           ar_len,
  output logic                                 aw_valid,
  input  logic                                 aw_ready,
  output logic [AXI_ID_BITS-1:0]               aw_id,
  output logic [ADDR_BITS-1:5]                 aw_addr,
  output logic [2:0]                           aw_len,
  output logic                                 w_valid,
  input  logic                                 w_ready,
  output logic [DATA_BITS-1:0]                 w_data,
  output logic                                 w_last
);

  localparam int SOURCES      = CHANNELS + 1;
  localparam int ORDER_DEPTH  = 4;
  localparam int ORDER_BITS   = $clog2(ORDER_DEPTH);
  localparam int REQUEST_BITS = AXI_ID_BITS + (ADDR_BITS - 5) + 3;

  logic [CHANNELS-1:0]    read_taken;
  logic [CHANNELS-1:0]    write_taken;
  logic [SOURCES-1:0]     read_request;
  logic [SOURCES-1:0]     read_grant;
  logic                   read_stage_ready;
  logic [AXI_ID_BITS-1:0] read_id;
  logic [ADDR_BITS-1:5]   read_addr;
  logic [2:0]             read_len;

  logic [SOURCES-1:0]     write_request;
  logic [SOURCES-1:0]     write_grant;
  logic                   write_stage_ready;
  logic                   write_accept;
  logic [AXI_ID_BITS-1:0] write_id;
  logic [ADDR_BITS-1:5]   write_addr;
  logic [2:0]             write_len;

  logic [ORDER_DEPTH-1:0] order_valid;
  logic [ORDER_DEPTH-1:0] order_valid_next;
  logic [SOURCES-1:0]     order_source [ORDER_DEPTH];
  logic [2:0]             order_len    [ORDER_DEPTH];
  logic [ORDER_BITS-1:0]  order_write_pointer;
  logic [ORDER_BITS-1:0]  order_read_pointer;
  logic                   order_full;
  logic                   order_push;
  logic                   order_pop;
  logic                   head_valid;
  logic [SOURCES-1:0]     head_source;
  logic [2:0]             head_len;
  logic [2:0]             beat_count;

  logic [SOURCES-1:0]     source_valid;
  logic                   beat_valid;
  logic                   beat_last;
  logic [DATA_BITS-1:0]   beat_data;
  logic                   beat_stage_ready;
  logic                   beat_push;

  // ===========================================================================
  // AR
  // ===========================================================================

  // A channel's head taken in the previous cycle is popped only now, so it
  // is not requested again until the next cycle
  for (genvar k = 0; k < CHANNELS; k++) begin : g_read_request
    assign read_request[k] = read_head_valid[k] & (read_head_kind[k] == UP_READ) & ~read_taken[k];
  end
  assign read_request[CHANNELS] = mem_ar_valid;

  zsa_top_round_robin #(
    .REQUESTERS (SOURCES)
  ) u_read_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request),
    .accept  (read_stage_ready),
    .grant   (read_grant)
  );

  always_comb begin
    read_id   = '0;
    read_addr = {(ADDR_BITS - 5){read_grant[CHANNELS]}} & mem_ar_addr;
    read_len  = '0;
    for (int k = 0; k < SOURCES; k++) begin
      read_id = read_id | ({AXI_ID_BITS{read_grant[k]}} & AXI_ID_BITS'(k));
    end
    for (int k = 0; k < CHANNELS; k++) begin
      read_addr = read_addr | ({(ADDR_BITS - 5){read_grant[k]}} & read_head_addr[k]);
      read_len  = read_len | ({3{read_grant[k]}} & read_head_len[k]);
    end
  end

  assign mem_ar_ready = read_grant[CHANNELS] & read_stage_ready;

  zsa_top_port_stage #(
    .WIDTH (REQUEST_BITS)
  ) u_read_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_alive),
    .in_present  ((|read_head_valid) | mem_ar_valid),
    .in_valid    (|read_request),
    .in_ready    (read_stage_ready),
    .in_data     ({read_id, read_addr, read_len}),
    .out_valid   (ar_valid),
    .out_ready   (ar_ready),
    .out_data    ({ar_id, ar_addr, ar_len})
  );

  // ===========================================================================
  // AW
  // ===========================================================================

  for (genvar k = 0; k < CHANNELS; k++) begin : g_write_request
    assign write_request[k] = write_head_valid[k] & ~write_head_close[k] & ~write_taken[k];
  end
  assign write_request[CHANNELS] = mem_aw_valid;

  // A grant also needs room in the W order queue
  assign write_accept = write_stage_ready & ~order_full;

  zsa_top_round_robin #(
    .REQUESTERS (SOURCES)
  ) u_write_round_robin (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (write_request),
    .accept  (write_accept),
    .grant   (write_grant)
  );

  always_comb begin
    write_id   = '0;
    write_addr = {(ADDR_BITS - 5){write_grant[CHANNELS]}} & mem_aw_addr;
    write_len  = '0;
    for (int k = 0; k < SOURCES; k++) begin
      write_id = write_id | ({AXI_ID_BITS{write_grant[k]}} & AXI_ID_BITS'(k));
    end
    for (int k = 0; k < CHANNELS; k++) begin
      write_addr = write_addr | ({(ADDR_BITS - 5){write_grant[k]}} & write_head_addr[k]);
      write_len  = write_len | ({3{write_grant[k]}} & write_head_len[k]);
    end
  end

  assign mem_aw_ready = write_grant[CHANNELS] & write_accept;
  assign order_push   = (|write_request) & write_accept;

  zsa_top_port_stage #(
    .WIDTH (REQUEST_BITS)
  ) u_write_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_alive),
    .in_present  ((|write_head_valid) | mem_aw_valid),
    .in_valid    (order_push),
    .in_ready    (write_stage_ready),
    .in_data     ({write_id, write_addr, write_len}),
    .out_valid   (aw_valid),
    .out_ready   (aw_ready),
    .out_data    ({aw_id, aw_addr, aw_len})
  );

  // The channels' heads lie on both sides of the header, so they are popped
  // from registers in the cycle after the grant. The request arbiter takes
  // only LOOKUP and CLOSE heads, so no head is taken twice meanwhile.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_taken  <= '0;
      write_taken <= '0;
    end else begin
      read_taken  <= read_grant[CHANNELS-1:0] & {CHANNELS{read_stage_ready}};
      write_taken <= write_grant[CHANNELS-1:0] & {CHANNELS{write_accept}};
    end
  end

  assign read_head_pop  = read_taken;
  assign write_head_pop = write_taken;

  // ===========================================================================
  // W order queue
  // ===========================================================================

  // One entry per granted AW, in grant order: the source and the burst length.
  // W beats of a burst may leave once its AW is granted, before AWREADY.
  always_comb begin
    order_valid_next = order_valid;
    if (order_push) begin
      order_valid_next[order_write_pointer] = 1'b1;
    end
    if (order_pop) begin
      order_valid_next[order_read_pointer] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid         <= '0;
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_full          <= 1'b0;
    end else begin
      order_valid         <= order_valid_next;
      order_write_pointer <= order_write_pointer + ORDER_BITS'(order_push);
      order_read_pointer  <= order_read_pointer + ORDER_BITS'(order_pop);
      order_full          <= &order_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_source[order_write_pointer] <= write_grant;
      order_len[order_write_pointer]    <= write_len;
    end
  end

  assign head_valid  = order_valid[order_read_pointer];
  assign head_source = order_source[order_read_pointer];
  assign head_len    = order_len[order_read_pointer];

  always_comb begin
    write_pending = '0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      write_pending = write_pending | ({CHANNELS{order_valid[i]}} & order_source[i][CHANNELS-1:0]);
    end
  end

  // ===========================================================================
  // W beats
  // ===========================================================================

  assign source_valid = {mem_w_valid, data_valid};
  assign beat_valid   = head_valid & (|(head_source & source_valid));
  assign beat_last    = beat_count == head_len;
  assign beat_push    = beat_valid & beat_stage_ready;
  assign order_pop    = beat_push & beat_last;

  assign data_pop    = {CHANNELS{beat_push}} & head_source[CHANNELS-1:0];
  assign mem_w_ready = head_valid & head_source[CHANNELS] & beat_stage_ready;

  always_comb begin
    beat_data = {DATA_BITS{head_source[CHANNELS]}} & mem_w_data;
    for (int k = 0; k < CHANNELS; k++) begin
      beat_data = beat_data | ({DATA_BITS{head_source[k]}} & data_data[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (beat_push) begin
      beat_count <= beat_last ? 3'd0 : beat_count + 3'd1;
    end
  end

  zsa_top_port_stage #(
    .WIDTH (DATA_BITS + 1)
  ) u_beat_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .port_enable (port_alive),
    .in_present  (|order_valid),
    .in_valid    (beat_valid),
    .in_ready    (beat_stage_ready),
    .in_data     ({beat_data, beat_last}),
    .out_valid   (w_valid),
    .out_ready   (w_ready),
    .out_data    ({w_data, w_last})
  );

  // ===========================================================================
  // Checks
  // ===========================================================================

  for (genvar k = 0; k < CHANNELS; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     !read_head_pop[k] || (read_head_valid[k] && (read_head_kind[k] == UP_READ)))
      else $error("channel %0d READ left the read queue before its pop", k);

    assert property (@(posedge clk) disable iff (!rst_n)
                     !write_head_pop[k] || (write_head_valid[k] && !write_head_close[k]))
      else $error("channel %0d WRITE left the write queue before its pop", k);

    assert property (@(posedge clk) disable iff (!rst_n) !data_pop[k] || (data_last[k] == beat_last))
      else $error("channel %0d W beat last flag disagrees with its AW length", k);
  end

endmodule
