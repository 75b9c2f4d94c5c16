// -----------------------------------------------------------------------------
// chert_zsa_xcheck.sv : four-state check of control outputs after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module chert_zsa_xcheck;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n;
  logic reg_rst_n;
  logic skip_reset;

  always #0.444 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  // ===========================================================================
  // Inputs held idle
  // ===========================================================================

  logic [3:0]   cmd_valid   = '0;
  logic [3:0]   st_valid    = '0;
  logic [3:0]   ld_ready    = '1;
  logic [255:0] zero_data   = '0;

  // ===========================================================================
  // Control outputs
  // ===========================================================================

  logic [3:0]  cmd_ready;
  logic [3:0]  st_ready;
  logic [3:0]  ld_valid;
  logic [3:0]  ld_last;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        axi_awvalid;
  logic        axi_wvalid;
  logic        axi_wlast;
  logic        axi_bready;
  logic        reg_ack;
  logic [23:0] scan_out;

  chert_zsa dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_en           (1'b0),
    .scan_in           (24'd0),
    .scan_out          (scan_out),
    .core0_cmd_valid   (cmd_valid[0]),
    .core0_cmd_ready   (cmd_ready[0]),
    .core0_cmd_op      (1'b0),
    .core0_cmd_surface (2'd0),
    .core0_cmd_tile_x  (8'd0),
    .core0_cmd_tile_y  (8'd0),
    .core0_st_valid    (st_valid[0]),
    .core0_st_ready    (st_ready[0]),
    .core0_st_data     (zero_data),
    .core0_st_last     (1'b0),
    .core0_ld_valid    (ld_valid[0]),
    .core0_ld_ready    (ld_ready[0]),
    .core0_ld_data     (),
    .core0_ld_last     (ld_last[0]),
    .core1_cmd_valid   (cmd_valid[1]),
    .core1_cmd_ready   (cmd_ready[1]),
    .core1_cmd_op      (1'b0),
    .core1_cmd_surface (2'd0),
    .core1_cmd_tile_x  (8'd0),
    .core1_cmd_tile_y  (8'd0),
    .core1_st_valid    (st_valid[1]),
    .core1_st_ready    (st_ready[1]),
    .core1_st_data     (zero_data),
    .core1_st_last     (1'b0),
    .core1_ld_valid    (ld_valid[1]),
    .core1_ld_ready    (ld_ready[1]),
    .core1_ld_data     (),
    .core1_ld_last     (ld_last[1]),
    .core2_cmd_valid   (cmd_valid[2]),
    .core2_cmd_ready   (cmd_ready[2]),
    .core2_cmd_op      (1'b0),
    .core2_cmd_surface (2'd0),
    .core2_cmd_tile_x  (8'd0),
    .core2_cmd_tile_y  (8'd0),
    .core2_st_valid    (st_valid[2]),
    .core2_st_ready    (st_ready[2]),
    .core2_st_data     (zero_data),
    .core2_st_last     (1'b0),
    .core2_ld_valid    (ld_valid[2]),
    .core2_ld_ready    (ld_ready[2]),
    .core2_ld_data     (),
    .core2_ld_last     (ld_last[2]),
    .core3_cmd_valid   (cmd_valid[3]),
    .core3_cmd_ready   (cmd_ready[3]),
    .core3_cmd_op      (1'b0),
    .core3_cmd_surface (2'd0),
    .core3_cmd_tile_x  (8'd0),
    .core3_cmd_tile_y  (8'd0),
    .core3_st_valid    (st_valid[3]),
    .core3_st_ready    (st_ready[3]),
    .core3_st_data     (zero_data),
    .core3_st_last     (1'b0),
    .core3_ld_valid    (ld_valid[3]),
    .core3_ld_ready    (ld_ready[3]),
    .core3_ld_data     (),
    .core3_ld_last     (ld_last[3]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (1'b1),
    .axi_arid          (),
    .axi_araddr        (),
    .axi_arlen         (),
    .axi_arsize        (),
    .axi_arburst       (),
    .axi_rvalid        (1'b0),
    .axi_rready        (axi_rready),
    .axi_rid           (4'd0),
    .axi_rdata         (zero_data),
    .axi_rresp         (2'd0),
    .axi_rlast         (1'b0),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (1'b1),
    .axi_awid          (),
    .axi_awaddr        (),
    .axi_awlen         (),
    .axi_awsize        (),
    .axi_awburst       (),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (1'b1),
    .axi_wdata         (),
    .axi_wstrb         (),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (1'b0),
    .axi_bready        (axi_bready),
    .axi_bid           (4'd0),
    .axi_bresp         (2'd0),
    .reg_req           (1'b0),
    .reg_ack           (reg_ack),
    .reg_we            (1'b0),
    .reg_addr          (12'd0),
    .reg_wdata         (32'd0),
    .reg_rdata         ()
  );

  // ===========================================================================
  // Reset, then sample every control output each cycle
  // ===========================================================================

  // A last flag is payload, so it must be known only while its valid is high
  wire [46:0] controls = {cmd_ready, st_ready, ld_valid, ld_valid & ld_last, axi_arvalid, axi_rready,
                          axi_awvalid, axi_wvalid, axi_wvalid & axi_wlast, axi_bready, reg_ack, scan_out};

  integer unknown_cycles = 0;

  // ===========================================================================
  // Clock-gate model probe
  // ===========================================================================

  // Idle inputs never clock the design's gated registers, so a broken cell
  // model would pass unseen. An always-enabled gate must follow clk.
  logic   probe_clk;
  integer probe_edges = 0;

  zsa_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (1'b0),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    if (probe_clk === 1'b1)
      probe_edges = probe_edges + 1;
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset ? 1'b1 : 1'b0;
    reg_rst_n = skip_reset ? 1'b1 : 1'b0;
    repeat (4) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    // the core reset leaves the synchronizer and pipeline a few cycles later
    repeat (8) @(posedge clk);
    repeat (CYCLES) begin
      @(negedge clk);
      if ($isunknown(controls)) begin
        if (unknown_cycles < 5 || unknown_cycles % 100 == 0)
          $display("xcheck: unknown control output at %0t: %b", $realtime, controls);
        unknown_cycles = unknown_cycles + 1;
      end
    end
    if (probe_edges < CYCLES)
      $display("XCHECK FAIL: clock-gate probe gave %0d gated edges in %0d cycles", probe_edges, CYCLES);
    else if (unknown_cycles == 0)
      $display("XCHECK PASS: %0d cycles, %0d control bits, none unknown", CYCLES, $bits(controls));
    else
      $display("XCHECK FAIL: %0d of %0d cycles had an unknown control output", unknown_cycles, CYCLES);
    $finish;
  end

endmodule
