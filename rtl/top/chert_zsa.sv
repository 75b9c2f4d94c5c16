// -----------------------------------------------------------------------------
// chert_zsa.sv : Chert-ZSA top level
// -----------------------------------------------------------------------------

module chert_zsa
  import zsa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reg_clk,
  input  logic                    reg_rst_n,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]             scan_out,

  // Core 0 tile-buffer link
  input  logic                    core0_cmd_valid,
  output logic                    core0_cmd_ready,
  input  logic                    core0_cmd_op,
  input  logic [1:0]              core0_cmd_surface,
  input  logic [COORD_BITS-1:0]   core0_cmd_tile_x,
  input  logic [COORD_BITS-1:0]   core0_cmd_tile_y,
  input  logic                    core0_st_valid,
  output logic                    core0_st_ready,
  input  logic [DATA_BITS-1:0]    core0_st_data,
  input  logic                    core0_st_last,
  output logic                    core0_ld_valid,
  input  logic                    core0_ld_ready,
  output logic [DATA_BITS-1:0]    core0_ld_data,
  output logic                    core0_ld_last,

  // Core 1 tile-buffer link
  input  logic                    core1_cmd_valid,
  output logic                    core1_cmd_ready,
  input  logic                    core1_cmd_op,
  input  logic [1:0]              core1_cmd_surface,
  input  logic [COORD_BITS-1:0]   core1_cmd_tile_x,
  input  logic [COORD_BITS-1:0]   core1_cmd_tile_y,
  input  logic                    core1_st_valid,
  output logic                    core1_st_ready,
  input  logic [DATA_BITS-1:0]    core1_st_data,
  input  logic                    core1_st_last,
  output logic                    core1_ld_valid,
  input  logic                    core1_ld_ready,
  output logic [DATA_BITS-1:0]    core1_ld_data,
  output logic                    core1_ld_last,

  // Core 2 tile-buffer link
  input  logic                    core2_cmd_valid,
  output logic                    core2_cmd_ready,
  input  logic                    core2_cmd_op,
  input  logic [1:0]              core2_cmd_surface,
  input  logic [COORD_BITS-1:0]   core2_cmd_tile_x,
  input  logic [COORD_BITS-1:0]   core2_cmd_tile_y,
  input  logic                    core2_st_valid,
  output logic                    core2_st_ready,
  input  logic [DATA_BITS-1:0]    core2_st_data,
  input  logic                    core2_st_last,
  output logic                    core2_ld_valid,
  input  logic                    core2_ld_ready,
  output logic [DATA_BITS-1:0]    core2_ld_data,
  output logic                    core2_ld_last,

  // Core 3 tile-buffer link
  input  logic                    core3_cmd_valid,
  output logic                    core3_cmd_ready,
  input  logic                    core3_cmd_op,
  input  logic [1:0]              core3_cmd_surface,
  input  logic [COORD_BITS-1:0]   core3_cmd_tile_x,
  input  logic [COORD_BITS-1:0]   core3_cmd_tile_y,
  input  logic                    core3_st_valid,
  output logic                    core3_st_ready,
  input  logic [DATA_BITS-1:0]    core3_st_data,
  input  logic                    core3_st_last,
  output logic                    core3_ld_valid,
  input  logic                    core3_ld_ready,
  output logic [DATA_BITS-1:0]    core3_ld_data,
  output logic                    core3_ld_last,

  // L2 port
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [AXI_ID_BITS-1:0]  axi_arid,
  output logic [ADDR_BITS-1:0]    axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [AXI_ID_BITS-1:0]  axi_rid,
  input  logic [DATA_BITS-1:0]    axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  output logic                    axi_awvalid,
  input  logic                    axi_awready,
  output logic [AXI_ID_BITS-1:0]  axi_awid,
  output logic [ADDR_BITS-1:0]    axi_awaddr,
  output logic [7:0]              axi_awlen,
  output logic [2:0]              axi_awsize,
  output logic [1:0]              axi_awburst,
  output logic                    axi_wvalid,
  input  logic                    axi_wready,
  output logic [DATA_BITS-1:0]    axi_wdata,
  output logic [DATA_BITS/8-1:0]  axi_wstrb,
  output logic                    axi_wlast,
  input  logic                    axi_bvalid,
  output logic                    axi_bready,
  input  logic [AXI_ID_BITS-1:0]  axi_bid,
  input  logic [1:0]              axi_bresp,

  // Register port
  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [REG_ADDR_BITS-1:0] reg_addr,
  input  logic [31:0]             reg_wdata,
  output logic [31:0]             reg_rdata
);

  // 32-byte beats in INCR bursts
  localparam logic [2:0] AXI_SIZE_32_BYTES = 3'b101;
  localparam logic [1:0] AXI_BURST_INCR    = 2'b01;

  // Resets
  logic                                 port_alive;
  logic                                 reset_stage1;
  logic [CHANNELS-1:0]                  channel_rst_n;
  logic                                 header_rst_n;
  logic                                 top_stage2;
  logic [CHANNELS-1:0]                  link_rst_n;
  logic                                 request_rst_n;
  logic                                 memory_rst_n;
  logic                                 response_rst_n;
  logic                                 register_rst_n;

  // Channel south edges
  logic [CHANNELS-1:0]                  open_valid;
  logic [CHANNELS-1:0]                  open_store;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  open_entry;
  logic [CHANNELS-1:0][LINE_BITS-1:0]   open_line;
  logic [CHANNELS-1:0]                  up_req_valid;
  logic [CHANNELS-1:0]                  up_req_ready;
  logic [CHANNELS-1:0][1:0]             up_req_kind;
  // Bits 4:0 are tied to zero in the channel and have no timing arc
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CHANNELS-1:0][ADDR_BITS-1:0]   up_req_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CHANNELS-1:0][2:0]             up_req_len;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  up_req_entry;
  logic [CHANNELS-1:0]                  up_req_store;
  logic [CHANNELS-1:0]                  up_data_valid;
  logic [CHANNELS-1:0]                  up_data_ready;
  logic [CHANNELS-1:0][DATA_BITS-1:0]   up_data_data;
  logic [CHANNELS-1:0]                  up_data_last;
  logic [CHANNELS-1:0]                  dn_data_valid;
  logic [CHANNELS-1:0]                  dn_data_line;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  dn_data_entry;
  logic [CHANNELS-1:0][DATA_BITS-1:0]   dn_data_data;
  logic [CHANNELS-1:0][1:0]             dn_data_resp;
  logic [CHANNELS-1:0]                  dn_data_last;
  logic [CHANNELS-1:0]                  dn_msg_valid;
  logic [CHANNELS-1:0][1:0]             dn_msg_kind;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  dn_msg_entry;
  logic [CHANNELS-1:0][1:0]             dn_msg_resp;

  // Header OPEN lanes after the link stage
  logic [CHANNELS-1:0]                  header_open_valid;
  logic [CHANNELS-1:0]                  header_open_store;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  header_open_entry;
  logic [CHANNELS-1:0][LINE_BITS-1:0]   header_open_line;

  // Uplink stages under the channels
  logic [CHANNELS-1:0]                  link_read_valid;
  logic [CHANNELS-1:0]                  link_read_ready;
  logic [CHANNELS-1:0][1:0]             link_read_kind;
  logic [CHANNELS-1:0][ADDR_BITS-1:5]   link_read_addr;
  logic [CHANNELS-1:0][2:0]             link_read_len;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  link_read_entry;
  logic [CHANNELS-1:0]                  link_write_valid;
  logic [CHANNELS-1:0]                  link_write_ready;
  logic [CHANNELS-1:0]                  link_write_close;
  logic [CHANNELS-1:0][ADDR_BITS-1:5]   link_write_addr;
  logic [CHANNELS-1:0][2:0]             link_write_len;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  link_write_entry;
  logic [CHANNELS-1:0]                  link_data_valid;
  logic [CHANNELS-1:0]                  link_data_ready;
  logic [CHANNELS-1:0][DATA_BITS-1:0]   link_data_data;
  logic [CHANNELS-1:0]                  link_data_last;

  // Uplink heads in the south band
  logic [CHANNELS-1:0]                  read_head_valid;
  logic [CHANNELS-1:0][1:0]             read_head_kind;
  logic [CHANNELS-1:0][ADDR_BITS-1:5]   read_head_addr;
  logic [CHANNELS-1:0][2:0]             read_head_len;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  read_head_entry;
  logic [CHANNELS-1:0]                  read_head_pop;
  logic [CHANNELS-1:0]                  header_read_pop;
  logic [CHANNELS-1:0]                  memory_read_pop;
  logic [CHANNELS-1:0]                  write_head_valid;
  logic [CHANNELS-1:0]                  write_head_close;
  logic [CHANNELS-1:0][ADDR_BITS-1:5]   write_head_addr;
  logic [CHANNELS-1:0][2:0]             write_head_len;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  write_head_entry;
  logic [CHANNELS-1:0]                  write_head_pop;
  logic [CHANNELS-1:0]                  header_write_pop;
  logic [CHANNELS-1:0]                  memory_write_pop;
  logic [CHANNELS-1:0]                  data_valid;
  logic [CHANNELS-1:0][DATA_BITS-1:0]   data_data;
  logic [CHANNELS-1:0]                  data_last;
  logic [CHANNELS-1:0]                  data_pop;
  logic [CHANNELS-1:0]                  header_data_pop;
  logic [CHANNELS-1:0]                  memory_data_pop;
  logic [CHANNELS-1:0]                  write_pending;

  // Downlink message sources
  logic [CHANNELS-1:0]                  route_message_valid;
  logic [1:0]                           route_message_kind;
  logic [ENTRY_BITS-1:0]                route_message_entry;
  logic [CHANNELS-1:0]                  route_b_valid;
  logic [1:0]                           route_b_resp;

  // Header ports
  logic                                 req_valid;
  logic                                 req_ready;
  logic [1:0]                           req_channel;
  logic                                 req_close;
  logic                                 req_store;
  logic [ENTRY_BITS-1:0]                req_entry;
  logic [LINE_BITS-1:0]                 req_line;
  logic [DATA_BITS-1:0]                 req_data;
  logic                                 rsp_valid;
  logic                                 rsp_ready;
  logic [1:0]                           rsp_channel;
  logic [1:0]                           rsp_kind;
  logic [ENTRY_BITS-1:0]                rsp_entry;
  logic [DATA_BITS-1:0]                 rsp_data;
  // Header L2 addresses are line aligned, so bits 4:0 go unused
  logic                                 mem_ar_valid;
  logic                                 mem_ar_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS-1:0]                 mem_ar_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                 mem_r_valid;
  logic [DATA_BITS-1:0]                 mem_r_data;
  logic [1:0]                           mem_r_resp;
  logic                                 mem_aw_valid;
  logic                                 mem_aw_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDR_BITS-1:0]                 mem_aw_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                 mem_w_valid;
  logic                                 mem_w_ready;
  logic [DATA_BITS-1:0]                 mem_w_data;
  logic                                 mem_b_valid;
  logic [1:0]                           mem_b_resp;

  // AXI addresses and lengths before widening
  logic [ADDR_BITS-1:5]                 ar_addr;
  logic [2:0]                           ar_len;
  logic [ADDR_BITS-1:5]                 aw_addr;
  logic [2:0]                           aw_len;

  // Register buses
  logic                                 request_level;
  logic                                 held_write;
  logic [REG_ADDR_BITS-1:0]             held_addr;
  logic [31:0]                          held_wdata;
  logic                                 acknowledge_level;
  logic [31:0]                          read_data;
  logic                                 core_ready;
  logic [CHANNELS:0]                    cfg_valid;
  logic                                 cfg_write;
  logic [CFG_ADDR_BITS-1:0]             cfg_addr;
  logic [31:0]                          cfg_wdata;
  logic [CHANNELS:0][31:0]              cfg_rdata;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  zsa_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n       (port_alive)
  );

  // Two stages to every partition, which re-times it once more inside, and
  // three to the top logic, so all leave reset in the same cycle. The second
  // stage also takes the synchronizer output, so that an asserted reset clears
  // every level's logic at the third clock edge. The channels' link ports,
  // which leave channel registers, fall at that edge too.
  always_ff @(posedge clk) begin
    reset_stage1 <= port_alive;
  end

  // From the second stage on there is one register per destination, placed
  // beside it. keep stops synthesis from merging the equal copies back into
  // one register with a fan-out across the die.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_channel_reset
    (* keep *)
    always_ff @(posedge clk) begin
      channel_rst_n[k] <= reset_stage1 & port_alive;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      link_rst_n[k] <= channel_rst_n[k];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    header_rst_n <= reset_stage1 & port_alive;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_stage2 <= reset_stage1 & port_alive;
  end

  // Third stage of the south-band units
  (* keep *)
  always_ff @(posedge clk) begin
    request_rst_n <= top_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    memory_rst_n <= top_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    response_rst_n <= top_stage2;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    register_rst_n <= top_stage2;
  end

  // ===========================================================================
  // Channel partitions
  // ===========================================================================

  zsa_channel u_channel0 (
    .clk               (clk),
    .rst_n             (channel_rst_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .link_cmd_valid    (core0_cmd_valid),
    .link_cmd_ready    (core0_cmd_ready),
    .link_cmd_op       (core0_cmd_op),
    .link_cmd_surface  (core0_cmd_surface),
    .link_cmd_tile_x   (core0_cmd_tile_x),
    .link_cmd_tile_y   (core0_cmd_tile_y),
    .link_st_valid     (core0_st_valid),
    .link_st_ready     (core0_st_ready),
    .link_st_data      (core0_st_data),
    .link_st_last      (core0_st_last),
    .link_ld_valid     (core0_ld_valid),
    .link_ld_ready     (core0_ld_ready),
    .link_ld_data      (core0_ld_data),
    .link_ld_last      (core0_ld_last),
    .open_valid        (open_valid[0]),
    .open_store        (open_store[0]),
    .open_entry        (open_entry[0]),
    .open_line         (open_line[0]),
    .up_req_valid      (up_req_valid[0]),
    .up_req_ready      (up_req_ready[0]),
    .up_req_kind       (up_req_kind[0]),
    .up_req_addr       (up_req_addr[0]),
    .up_req_len        (up_req_len[0]),
    .up_req_entry      (up_req_entry[0]),
    .up_req_store      (up_req_store[0]),
    .up_data_valid     (up_data_valid[0]),
    .up_data_ready     (up_data_ready[0]),
    .up_data_data      (up_data_data[0]),
    .up_data_last      (up_data_last[0]),
    .dn_data_valid     (dn_data_valid[0]),
    .dn_data_line      (dn_data_line[0]),
    .dn_data_entry     (dn_data_entry[0]),
    .dn_data_data      (dn_data_data[0]),
    .dn_data_resp      (dn_data_resp[0]),
    .dn_data_last      (dn_data_last[0]),
    .dn_msg_valid      (dn_msg_valid[0]),
    .dn_msg_kind       (dn_msg_kind[0]),
    .dn_msg_entry      (dn_msg_entry[0]),
    .dn_msg_resp       (dn_msg_resp[0]),
    .cfg_valid         (cfg_valid[0]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[0])
  );

  zsa_channel u_channel1 (
    .clk               (clk),
    .rst_n             (channel_rst_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .link_cmd_valid    (core1_cmd_valid),
    .link_cmd_ready    (core1_cmd_ready),
    .link_cmd_op       (core1_cmd_op),
    .link_cmd_surface  (core1_cmd_surface),
    .link_cmd_tile_x   (core1_cmd_tile_x),
    .link_cmd_tile_y   (core1_cmd_tile_y),
    .link_st_valid     (core1_st_valid),
    .link_st_ready     (core1_st_ready),
    .link_st_data      (core1_st_data),
    .link_st_last      (core1_st_last),
    .link_ld_valid     (core1_ld_valid),
    .link_ld_ready     (core1_ld_ready),
    .link_ld_data      (core1_ld_data),
    .link_ld_last      (core1_ld_last),
    .open_valid        (open_valid[1]),
    .open_store        (open_store[1]),
    .open_entry        (open_entry[1]),
    .open_line         (open_line[1]),
    .up_req_valid      (up_req_valid[1]),
    .up_req_ready      (up_req_ready[1]),
    .up_req_kind       (up_req_kind[1]),
    .up_req_addr       (up_req_addr[1]),
    .up_req_len        (up_req_len[1]),
    .up_req_entry      (up_req_entry[1]),
    .up_req_store      (up_req_store[1]),
    .up_data_valid     (up_data_valid[1]),
    .up_data_ready     (up_data_ready[1]),
    .up_data_data      (up_data_data[1]),
    .up_data_last      (up_data_last[1]),
    .dn_data_valid     (dn_data_valid[1]),
    .dn_data_line      (dn_data_line[1]),
    .dn_data_entry     (dn_data_entry[1]),
    .dn_data_data      (dn_data_data[1]),
    .dn_data_resp      (dn_data_resp[1]),
    .dn_data_last      (dn_data_last[1]),
    .dn_msg_valid      (dn_msg_valid[1]),
    .dn_msg_kind       (dn_msg_kind[1]),
    .dn_msg_entry      (dn_msg_entry[1]),
    .dn_msg_resp       (dn_msg_resp[1]),
    .cfg_valid         (cfg_valid[1]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[1])
  );

  zsa_channel u_channel2 (
    .clk               (clk),
    .rst_n             (channel_rst_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .link_cmd_valid    (core2_cmd_valid),
    .link_cmd_ready    (core2_cmd_ready),
    .link_cmd_op       (core2_cmd_op),
    .link_cmd_surface  (core2_cmd_surface),
    .link_cmd_tile_x   (core2_cmd_tile_x),
    .link_cmd_tile_y   (core2_cmd_tile_y),
    .link_st_valid     (core2_st_valid),
    .link_st_ready     (core2_st_ready),
    .link_st_data      (core2_st_data),
    .link_st_last      (core2_st_last),
    .link_ld_valid     (core2_ld_valid),
    .link_ld_ready     (core2_ld_ready),
    .link_ld_data      (core2_ld_data),
    .link_ld_last      (core2_ld_last),
    .open_valid        (open_valid[2]),
    .open_store        (open_store[2]),
    .open_entry        (open_entry[2]),
    .open_line         (open_line[2]),
    .up_req_valid      (up_req_valid[2]),
    .up_req_ready      (up_req_ready[2]),
    .up_req_kind       (up_req_kind[2]),
    .up_req_addr       (up_req_addr[2]),
    .up_req_len        (up_req_len[2]),
    .up_req_entry      (up_req_entry[2]),
    .up_req_store      (up_req_store[2]),
    .up_data_valid     (up_data_valid[2]),
    .up_data_ready     (up_data_ready[2]),
    .up_data_data      (up_data_data[2]),
    .up_data_last      (up_data_last[2]),
    .dn_data_valid     (dn_data_valid[2]),
    .dn_data_line      (dn_data_line[2]),
    .dn_data_entry     (dn_data_entry[2]),
    .dn_data_data      (dn_data_data[2]),
    .dn_data_resp      (dn_data_resp[2]),
    .dn_data_last      (dn_data_last[2]),
    .dn_msg_valid      (dn_msg_valid[2]),
    .dn_msg_kind       (dn_msg_kind[2]),
    .dn_msg_entry      (dn_msg_entry[2]),
    .dn_msg_resp       (dn_msg_resp[2]),
    .cfg_valid         (cfg_valid[2]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[2])
  );

  zsa_channel u_channel3 (
    .clk               (clk),
    .rst_n             (channel_rst_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .link_cmd_valid    (core3_cmd_valid),
    .link_cmd_ready    (core3_cmd_ready),
    .link_cmd_op       (core3_cmd_op),
    .link_cmd_surface  (core3_cmd_surface),
    .link_cmd_tile_x   (core3_cmd_tile_x),
    .link_cmd_tile_y   (core3_cmd_tile_y),
    .link_st_valid     (core3_st_valid),
    .link_st_ready     (core3_st_ready),
    .link_st_data      (core3_st_data),
    .link_st_last      (core3_st_last),
    .link_ld_valid     (core3_ld_valid),
    .link_ld_ready     (core3_ld_ready),
    .link_ld_data      (core3_ld_data),
    .link_ld_last      (core3_ld_last),
    .open_valid        (open_valid[3]),
    .open_store        (open_store[3]),
    .open_entry        (open_entry[3]),
    .open_line         (open_line[3]),
    .up_req_valid      (up_req_valid[3]),
    .up_req_ready      (up_req_ready[3]),
    .up_req_kind       (up_req_kind[3]),
    .up_req_addr       (up_req_addr[3]),
    .up_req_len        (up_req_len[3]),
    .up_req_entry      (up_req_entry[3]),
    .up_req_store      (up_req_store[3]),
    .up_data_valid     (up_data_valid[3]),
    .up_data_ready     (up_data_ready[3]),
    .up_data_data      (up_data_data[3]),
    .up_data_last      (up_data_last[3]),
    .dn_data_valid     (dn_data_valid[3]),
    .dn_data_line      (dn_data_line[3]),
    .dn_data_entry     (dn_data_entry[3]),
    .dn_data_data      (dn_data_data[3]),
    .dn_data_resp      (dn_data_resp[3]),
    .dn_data_last      (dn_data_last[3]),
    .dn_msg_valid      (dn_msg_valid[3]),
    .dn_msg_kind       (dn_msg_kind[3]),
    .dn_msg_entry      (dn_msg_entry[3]),
    .dn_msg_resp       (dn_msg_resp[3]),
    .cfg_valid         (cfg_valid[3]),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata[3])
  );

  // ===========================================================================
  // Link stages
  // ===========================================================================

  for (genvar k = 0; k < CHANNELS; k++) begin : g_link
    zsa_top_link_pipe u_link_pipe (
      .clk              (clk),
      .rst_n            (link_rst_n[k]),
      .scan_en          (scan_en),
      .open_in_valid    (open_valid[k]),
      .open_in_store    (open_store[k]),
      .open_in_entry    (open_entry[k]),
      .open_in_line     (open_line[k]),
      .open_out_valid   (header_open_valid[k]),
      .open_out_store   (header_open_store[k]),
      .open_out_entry   (header_open_entry[k]),
      .open_out_line    (header_open_line[k]),
      .up_req_valid     (up_req_valid[k]),
      .up_req_ready     (up_req_ready[k]),
      .up_req_kind      (up_req_kind[k]),
      .up_req_addr      (up_req_addr[k][ADDR_BITS-1:5]),
      .up_req_len       (up_req_len[k]),
      .up_req_entry     (up_req_entry[k]),
      .up_req_store     (up_req_store[k]),
      .up_data_valid    (up_data_valid[k]),
      .up_data_ready    (up_data_ready[k]),
      .up_data_data     (up_data_data[k]),
      .up_data_last     (up_data_last[k]),
      .read_valid       (link_read_valid[k]),
      .read_ready       (link_read_ready[k]),
      .read_kind        (link_read_kind[k]),
      .read_addr        (link_read_addr[k]),
      .read_len         (link_read_len[k]),
      .read_entry       (link_read_entry[k]),
      .write_valid      (link_write_valid[k]),
      .write_ready      (link_write_ready[k]),
      .write_close      (link_write_close[k]),
      .write_addr       (link_write_addr[k]),
      .write_len        (link_write_len[k]),
      .write_entry      (link_write_entry[k]),
      .data_valid       (link_data_valid[k]),
      .data_ready       (link_data_ready[k]),
      .data_data        (link_data_data[k]),
      .data_last        (link_data_last[k]),
      .message_valid    (route_message_valid[k]),
      .message_kind     (route_message_kind),
      .message_entry    (route_message_entry),
      .b_valid          (route_b_valid[k]),
      .b_resp           (route_b_resp),
      .dn_msg_valid     (dn_msg_valid[k]),
      .dn_msg_kind      (dn_msg_kind[k]),
      .dn_msg_entry     (dn_msg_entry[k]),
      .dn_msg_resp      (dn_msg_resp[k])
    );
  end

  // ===========================================================================
  // Uplink heads
  // ===========================================================================

  // One stage per channel beside the arbiters, so that the path across the
  // die runs between two registers and arbitration stays in the south band.
  // The read queue takes READ, LOOKUP and a load's CLOSE, the write queue
  // takes the requests that own up_data (WRITE and a store's CLOSE) in their
  // uplink order, so a READ never waits behind a WRITE that waits for AW. A
  // channel storing raw blocks sends up to five WRITEs ahead of their data,
  // and six entries keep the link stage moving. Every head leaves a register,
  // so arbitration starts from flops.
  localparam int READ_HEAD_BITS    = 2 + (ADDR_BITS - 5) + 3 + ENTRY_BITS;
  localparam int WRITE_HEAD_BITS   = 1 + (ADDR_BITS - 5) + 3 + ENTRY_BITS;
  localparam int WRITE_QUEUE_DEPTH = 6;

  assign read_head_pop  = header_read_pop | memory_read_pop;
  assign write_head_pop = header_write_pop | memory_write_pop;
  assign data_pop       = header_data_pop | memory_data_pop;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_head
    zsa_top_port_stage #(
      .WIDTH       (READ_HEAD_BITS),
      .READY_FLOPS (1'b1)
    ) u_read_head (
      .clk         (clk),
      .rst_n       (request_rst_n),
      .scan_en     (scan_en),
      .port_enable (1'b1),
      .in_present  (link_read_valid[k]),
      .in_valid    (link_read_valid[k]),
      .in_ready    (link_read_ready[k]),
      .in_data     ({link_read_kind[k], link_read_addr[k], link_read_len[k], link_read_entry[k]}),
      .out_valid   (read_head_valid[k]),
      .out_ready   (read_head_pop[k]),
      .out_data    ({read_head_kind[k], read_head_addr[k], read_head_len[k], read_head_entry[k]})
    );

    zsa_top_queue #(
      .WIDTH (WRITE_HEAD_BITS),
      .DEPTH (WRITE_QUEUE_DEPTH)
    ) u_write_head (
      .clk       (clk),
      .rst_n     (request_rst_n),
      .scan_en   (scan_en),
      .in_valid  (link_write_valid[k]),
      .in_ready  (link_write_ready[k]),
      .in_data   ({link_write_close[k], link_write_addr[k], link_write_len[k], link_write_entry[k]}),
      .out_valid (write_head_valid[k]),
      .out_ready (write_head_pop[k]),
      .out_data  ({write_head_close[k], write_head_addr[k], write_head_len[k], write_head_entry[k]})
    );

    zsa_top_port_stage #(
      .WIDTH (DATA_BITS + 1)
    ) u_data_head (
      .clk         (clk),
      .rst_n       (request_rst_n),
      .scan_en     (scan_en),
      .port_enable (1'b1),
      .in_present  (link_data_valid[k]),
      .in_valid    (link_data_valid[k]),
      .in_ready    (link_data_ready[k]),
      .in_data     ({link_data_data[k], link_data_last[k]}),
      .out_valid   (data_valid[k]),
      .out_ready   (data_pop[k]),
      .out_data    ({data_data[k], data_last[k]})
    );
  end

  // ===========================================================================
  // Header request arbiter
  // ===========================================================================

  zsa_top_request_arbiter u_request_arbiter (
    .clk              (clk),
    .rst_n            (request_rst_n),
    .scan_en          (scan_en),
    .read_head_valid  (read_head_valid),
    .read_head_kind   (read_head_kind),
    .read_head_addr   (read_head_addr),
    .read_head_entry  (read_head_entry),
    .read_head_pop    (header_read_pop),
    .write_head_valid (write_head_valid),
    .write_head_close (write_head_close),
    .write_head_addr  (write_head_addr),
    .write_head_entry (write_head_entry),
    .write_head_pop   (header_write_pop),
    .data_valid       (data_valid),
    .data_data        (data_data),
    .data_last        (data_last),
    .write_pending    (write_pending),
    .data_pop         (header_data_pop),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_channel      (req_channel),
    .req_close        (req_close),
    .req_store        (req_store),
    .req_entry        (req_entry),
    .req_line         (req_line),
    .req_data         (req_data)
  );

  // ===========================================================================
  // Header partition
  // ===========================================================================

  zsa_header u_header (
    .clk           (clk),
    .rst_n         (header_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .open0_valid       (header_open_valid[0]),
    .open0_store       (header_open_store[0]),
    .open0_entry       (header_open_entry[0]),
    .open0_line        (header_open_line[0]),
    .open1_valid       (header_open_valid[1]),
    .open1_store       (header_open_store[1]),
    .open1_entry       (header_open_entry[1]),
    .open1_line        (header_open_line[1]),
    .open2_valid       (header_open_valid[2]),
    .open2_store       (header_open_store[2]),
    .open2_entry       (header_open_entry[2]),
    .open2_line        (header_open_line[2]),
    .open3_valid       (header_open_valid[3]),
    .open3_store       (header_open_store[3]),
    .open3_entry       (header_open_entry[3]),
    .open3_line        (header_open_line[3]),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_channel   (req_channel),
    .req_close     (req_close),
    .req_store     (req_store),
    .req_entry     (req_entry),
    .req_line      (req_line),
    .req_data      (req_data),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_channel   (rsp_channel),
    .rsp_kind      (rsp_kind),
    .rsp_entry     (rsp_entry),
    .rsp_data      (rsp_data),
    .mem_ar_valid  (mem_ar_valid),
    .mem_ar_ready  (mem_ar_ready),
    .mem_ar_addr   (mem_ar_addr),
    .mem_r_valid   (mem_r_valid),
    .mem_r_data    (mem_r_data),
    .mem_r_resp    (mem_r_resp),
    .mem_aw_valid  (mem_aw_valid),
    .mem_aw_ready  (mem_aw_ready),
    .mem_aw_addr   (mem_aw_addr),
    .mem_w_valid   (mem_w_valid),
    .mem_w_ready   (mem_w_ready),
    .mem_w_data    (mem_w_data),
    .mem_b_valid   (mem_b_valid),
    .mem_b_resp    (mem_b_resp),
    .cfg_valid     (cfg_valid[CHANNELS]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata[CHANNELS])
  );

  // ===========================================================================
  // AXI arbiter
  // ===========================================================================

  zsa_top_axi_arbiter u_axi_arbiter (
    .clk              (clk),
    .rst_n            (memory_rst_n),
    .scan_en          (scan_en),
    .port_alive       (port_alive),
    .read_head_valid  (read_head_valid),
    .read_head_kind   (read_head_kind),
    .read_head_addr   (read_head_addr),
    .read_head_len    (read_head_len),
    .read_head_pop    (memory_read_pop),
    .write_head_valid (write_head_valid),
    .write_head_close (write_head_close),
    .write_head_addr  (write_head_addr),
    .write_head_len   (write_head_len),
    .write_head_pop   (memory_write_pop),
    .data_valid       (data_valid),
    .data_data        (data_data),
    .data_last        (data_last),
    .data_pop         (memory_data_pop),
    .write_pending    (write_pending),
    .mem_ar_valid     (mem_ar_valid),
    .mem_ar_ready     (mem_ar_ready),
    .mem_ar_addr      (mem_ar_addr[ADDR_BITS-1:5]),
    .mem_aw_valid     (mem_aw_valid),
    .mem_aw_ready     (mem_aw_ready),
    .mem_aw_addr      (mem_aw_addr[ADDR_BITS-1:5]),
    .mem_w_valid      (mem_w_valid),
    .mem_w_ready      (mem_w_ready),
    .mem_w_data       (mem_w_data),
    .ar_valid         (axi_arvalid),
    .ar_ready         (axi_arready),
    .ar_id            (axi_arid),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .aw_valid         (axi_awvalid),
    .aw_ready         (axi_awready),
    .aw_id            (axi_awid),
    .aw_addr          (aw_addr),
    .aw_len           (aw_len),
    .w_valid          (axi_wvalid),
    .w_ready          (axi_wready),
    .w_data           (axi_wdata),
    .w_last           (axi_wlast)
  );

  assign axi_araddr  = {ar_addr, 5'b00000};
  assign axi_arlen   = {5'b00000, ar_len};
  assign axi_arsize  = AXI_SIZE_32_BYTES;
  assign axi_arburst = AXI_BURST_INCR;
  assign axi_awaddr  = {aw_addr, 5'b00000};
  assign axi_awlen   = {5'b00000, aw_len};
  assign axi_awsize  = AXI_SIZE_32_BYTES;
  assign axi_awburst = AXI_BURST_INCR;
  assign axi_wstrb   = '1;

  // ===========================================================================
  // Response router
  // ===========================================================================

  zsa_top_response_router u_response_router (
    .clk                   (clk),
    .rst_n                 (response_rst_n),
    .scan_en               (scan_en),
    .port_alive            (port_alive),
    .r_valid               (axi_rvalid),
    .r_ready               (axi_rready),
    .r_id                  (axi_rid),
    .r_data                (axi_rdata),
    .r_resp                (axi_rresp),
    .r_last                (axi_rlast),
    .b_valid               (axi_bvalid),
    .b_ready               (axi_bready),
    .b_id                  (axi_bid),
    .b_resp                (axi_bresp),
    .rsp_valid             (rsp_valid),
    .rsp_ready             (rsp_ready),
    .rsp_channel           (rsp_channel),
    .rsp_kind              (rsp_kind),
    .rsp_entry             (rsp_entry),
    .rsp_data              (rsp_data),
    .mem_r_valid           (mem_r_valid),
    .mem_r_data            (mem_r_data),
    .mem_r_resp            (mem_r_resp),
    .mem_b_valid           (mem_b_valid),
    .mem_b_resp            (mem_b_resp),
    .downlink_valid        (dn_data_valid),
    .downlink_line         (dn_data_line),
    .downlink_entry        (dn_data_entry),
    .downlink_data         (dn_data_data),
    .downlink_resp         (dn_data_resp),
    .downlink_last         (dn_data_last),
    .channel_message_valid (route_message_valid),
    .channel_message_kind  (route_message_kind),
    .channel_message_entry (route_message_entry),
    .channel_b_valid       (route_b_valid),
    .channel_b_resp        (route_b_resp)
  );

  // ===========================================================================
  // Register port
  // ===========================================================================

  zsa_top_reg_port u_reg_port (
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .core_rst_n        (rst_n),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_we            (reg_we),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .core_ready        (core_ready)
  );

  zsa_top_cfg_master u_cfg_master (
    .clk               (clk),
    .rst_n             (register_rst_n),
    .scan_en           (scan_en),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_addr         (held_addr),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data),
    .core_ready        (core_ready),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  // The top's own chains (20 to 23) are stitched after synthesis
  assign scan_out[23:20] = 4'b0000;

endmodule
