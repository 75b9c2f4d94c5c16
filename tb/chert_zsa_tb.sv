// -----------------------------------------------------------------------------
// chert_zsa_tb.sv : Chert-ZSA self-checking top-level testbench
// -----------------------------------------------------------------------------

module chert_zsa_tb;

  import zsa_tb_pkg::*;
  import zsa_tb_scoreboard_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real    period_ns = 0.888;
  logic   clk       = 1'b0;
  logic   reg_clk   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   reg_rst_n = 1'b0;
  string  test_name = "workload";
  longint cycle_cap = 40000;
  int     stall_limit = 2000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts at an odd phase to keep it apart from clk edges
  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic              scan_en = 1'b0;
  logic [23:0]       scan_in = '0;
  logic [23:0]       scan_out;

  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0]        cmd_op;
  logic [3:0][1:0]   cmd_surface;
  logic [3:0][7:0]   cmd_tile_x;
  logic [3:0][7:0]   cmd_tile_y;
  logic [3:0]        st_valid;
  logic [3:0]        st_ready;
  logic [3:0][255:0] st_data;
  logic [3:0]        st_last;
  logic [3:0]        ld_valid;
  logic [3:0]        ld_ready;
  logic [3:0][255:0] ld_data;
  logic [3:0]        ld_last;

  logic              axi_arvalid;
  logic              axi_arready;
  logic [3:0]        axi_arid;
  logic [39:0]       axi_araddr;
  logic [7:0]        axi_arlen;
  logic [2:0]        axi_arsize;
  logic [1:0]        axi_arburst;
  logic              axi_rvalid;
  logic              axi_rready;
  logic [3:0]        axi_rid;
  logic [255:0]      axi_rdata;
  logic [1:0]        axi_rresp;
  logic              axi_rlast;
  logic              axi_awvalid;
  logic              axi_awready;
  logic [3:0]        axi_awid;
  logic [39:0]       axi_awaddr;
  logic [7:0]        axi_awlen;
  logic [2:0]        axi_awsize;
  logic [1:0]        axi_awburst;
  logic              axi_wvalid;
  logic              axi_wready;
  logic [255:0]      axi_wdata;
  logic [31:0]       axi_wstrb;
  logic              axi_wlast;
  logic              axi_bvalid;
  logic              axi_bready;
  logic [3:0]        axi_bid;
  logic [1:0]        axi_bresp;

  logic              reg_req;
  logic              reg_ack;
  logic              reg_we;
  logic [11:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;

  chert_zsa dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .core0_cmd_valid  (cmd_valid[0]),
    .core0_cmd_ready  (cmd_ready[0]),
    .core0_cmd_op     (cmd_op[0]),
    .core0_cmd_surface(cmd_surface[0]),
    .core0_cmd_tile_x (cmd_tile_x[0]),
    .core0_cmd_tile_y (cmd_tile_y[0]),
    .core0_st_valid   (st_valid[0]),
    .core0_st_ready   (st_ready[0]),
    .core0_st_data    (st_data[0]),
    .core0_st_last    (st_last[0]),
    .core0_ld_valid   (ld_valid[0]),
    .core0_ld_ready   (ld_ready[0]),
    .core0_ld_data    (ld_data[0]),
    .core0_ld_last    (ld_last[0]),
    .core1_cmd_valid  (cmd_valid[1]),
    .core1_cmd_ready  (cmd_ready[1]),
    .core1_cmd_op     (cmd_op[1]),
    .core1_cmd_surface(cmd_surface[1]),
    .core1_cmd_tile_x (cmd_tile_x[1]),
    .core1_cmd_tile_y (cmd_tile_y[1]),
    .core1_st_valid   (st_valid[1]),
    .core1_st_ready   (st_ready[1]),
    .core1_st_data    (st_data[1]),
    .core1_st_last    (st_last[1]),
    .core1_ld_valid   (ld_valid[1]),
    .core1_ld_ready   (ld_ready[1]),
    .core1_ld_data    (ld_data[1]),
    .core1_ld_last    (ld_last[1]),
    .core2_cmd_valid  (cmd_valid[2]),
    .core2_cmd_ready  (cmd_ready[2]),
    .core2_cmd_op     (cmd_op[2]),
    .core2_cmd_surface(cmd_surface[2]),
    .core2_cmd_tile_x (cmd_tile_x[2]),
    .core2_cmd_tile_y (cmd_tile_y[2]),
    .core2_st_valid   (st_valid[2]),
    .core2_st_ready   (st_ready[2]),
    .core2_st_data    (st_data[2]),
    .core2_st_last    (st_last[2]),
    .core2_ld_valid   (ld_valid[2]),
    .core2_ld_ready   (ld_ready[2]),
    .core2_ld_data    (ld_data[2]),
    .core2_ld_last    (ld_last[2]),
    .core3_cmd_valid  (cmd_valid[3]),
    .core3_cmd_ready  (cmd_ready[3]),
    .core3_cmd_op     (cmd_op[3]),
    .core3_cmd_surface(cmd_surface[3]),
    .core3_cmd_tile_x (cmd_tile_x[3]),
    .core3_cmd_tile_y (cmd_tile_y[3]),
    .core3_st_valid   (st_valid[3]),
    .core3_st_ready   (st_ready[3]),
    .core3_st_data    (st_data[3]),
    .core3_st_last    (st_last[3]),
    .core3_ld_valid   (ld_valid[3]),
    .core3_ld_ready   (ld_ready[3]),
    .core3_ld_data    (ld_data[3]),
    .core3_ld_last    (ld_last[3]),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  // ===========================================================================
  // Bench components
  // ===========================================================================

  zsa_tb_links u_links (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_op     (cmd_op),
    .cmd_surface(cmd_surface),
    .cmd_tile_x (cmd_tile_x),
    .cmd_tile_y (cmd_tile_y),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_last    (st_last),
    .ld_valid   (ld_valid),
    .ld_ready   (ld_ready),
    .ld_data    (ld_data),
    .ld_last    (ld_last)
  );

  zsa_tb_l2 u_l2 (
    .clk    (clk),
    .rst_n  (rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid   (axi_arid),
    .araddr (axi_araddr),
    .arlen  (axi_arlen),
    .arsize (axi_arsize),
    .arburst(axi_arburst),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rid    (axi_rid),
    .rdata  (axi_rdata),
    .rresp  (axi_rresp),
    .rlast  (axi_rlast),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid   (axi_awid),
    .awaddr (axi_awaddr),
    .awlen  (axi_awlen),
    .awsize (axi_awsize),
    .awburst(axi_awburst),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .wdata  (axi_wdata),
    .wstrb  (axi_wstrb),
    .wlast  (axi_wlast),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .bid    (axi_bid),
    .bresp  (axi_bresp)
  );

  zsa_tb_axi_monitor u_monitor (
    .clk    (clk),
    .rst_n  (rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid   (axi_arid),
    .araddr (axi_araddr),
    .arlen  (axi_arlen),
    .rvalid (axi_rvalid),
    .rready (axi_rready),
    .rid    (axi_rid),
    .rlast  (axi_rlast),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .awid   (axi_awid),
    .awaddr (axi_awaddr),
    .awlen  (axi_awlen),
    .wvalid (axi_wvalid),
    .wready (axi_wready),
    .wdata  (axi_wdata),
    .wlast  (axi_wlast),
    .bvalid (axi_bvalid),
    .bready (axi_bready),
    .bid    (axi_bid)
  );

  zsa_tb_reg_master u_reg (
    .reg_clk  (reg_clk),
    .reg_rst_n(reg_rst_n),
    .rst_n    (rst_n),
    .reg_req  (reg_req),
    .reg_ack  (reg_ack),
    .reg_we   (reg_we),
    .reg_addr (reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // ===========================================================================
  // Cycle count and watchdogs
  // ===========================================================================

  task automatic stop(string reason);
    $display("BENCH ERROR at cycle %0d: %s", cycle, reason);
    sb.list_outstanding();
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_cap)
      stop($sformatf("run exceeded its cap of %0d cycles", cycle_cap));
    if (cycle - last_progress > stall_limit)
      stop($sformatf("no progress for %0d cycles", stall_limit));
    if (error_count > 40)
      stop("too many errors");
  end

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID         = 12'hC00;
  localparam int          CH_STATUS      = 'h20;
  localparam int          CH_ERR_LO      = 'h21;
  localparam int          CH_ERR_HI      = 'h22;
  localparam int          CH_HIT_MAX     = 'h23;
  localparam int          CH_CREDITS     = 'h24;
  localparam int          HD_CONTROL     = 0;
  localparam int          HD_STATUS      = 1;
  localparam int          HD_ERR_LO      = 2;
  localparam int          HD_ERR_HI      = 3;

  // Sizes come from the ID register, so the bench runs at any TRACKER_ENTRIES
  logic [31:0] identity;
  int          slice_entries = 8;

  function automatic logic [11:0] surface_register(int surface, int word);
    return 12'(32 * surface + 4 * word);
  endfunction

  function automatic logic [11:0] channel_register(int channel, int word);
    return 12'(256 + 256 * channel + 4 * word);
  endfunction

  function automatic logic [11:0] header_register(int word);
    return 12'(2048 + 4 * word);
  endfunction

  function automatic reg_request post(bit write, logic [11:0] address, logic [31:0] data);
    reg_request request;
    request = new(write, address, data);
    u_reg.requests.push_back(request);
    return request;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    reg_request request;
    request = post(1'b1, address, data);
    while (!request.done)
      @(posedge reg_clk);
    if (request.aborted)
      report_error($sformatf("register write at %h aborted", address));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_request request;
    request = post(1'b0, address, '0);
    while (!request.done)
      @(posedge reg_clk);
    if (request.aborted)
      report_error($sformatf("register read at %h aborted", address));
    data = request.read_data;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      report_error($sformatf("%s (register %h) reads %h, expected %h under mask %h", what, address, value,
                             expected, mask));
  endtask

  // ===========================================================================
  // Surface descriptors
  // ===========================================================================

  function automatic logic [31:0] descriptor_word(descriptor_t descriptor, int word);
    case (word)
      0:       return {descriptor.depth_base[31:12], 12'd0};
      1:       return {24'd0, descriptor.depth_base[39:32]};
      2:       return {descriptor.header_base[31:5], 5'd0};
      3:       return {24'd0, descriptor.header_base[39:32]};
      4:       return {23'd0, descriptor.pitch};
      default: return descriptor.clear;
    endcase
  endfunction

  function automatic descriptor_t make_descriptor(logic [39:0] depth_base, logic [39:0] header_base,
                                                  logic [8:0] pitch, logic [31:0] clear);
    descriptor_t descriptor;
    descriptor.depth_base  = {depth_base[39:12], 12'd0};
    descriptor.header_base = {header_base[39:5], 5'd0};
    descriptor.pitch       = pitch;
    descriptor.clear       = clear;
    return descriptor;
  endfunction

  // No command may be accepted while the activating write is in flight, so that
  // the reference knows which descriptor each command used.
  task automatic activate_descriptor(int surface);
    sb.hold_commands = 1;
    @(negedge clk);
    while (u_links.commands_pending())
      @(negedge clk);
    sb.activation_window = 1;
    reg_write(surface_register(surface, 5), sb.staged[surface].clear);
    sb.active[surface]   = sb.staged[surface];
    sb.activation_window = 0;
    sb.hold_commands     = 0;
  endtask

  task automatic write_descriptor(int surface, descriptor_t descriptor, bit activate = 1, int spacing = 0);
    for (int word = 0; word < 5; word++) begin
      reg_write(surface_register(surface, word), descriptor_word(descriptor, word));
      if (spacing > 0)
        repeat ($urandom_range(spacing, 0)) @(posedge clk);
    end
    // without the CLEAR write the staged clear value is the old one
    if (!activate)
      descriptor.clear = sb.staged[surface].clear;
    sb.staged[surface] = descriptor;
    if (activate)
      activate_descriptor(surface);
  endtask

  task automatic check_staged(int surface);
    for (int word = 0; word < 6; word++) begin
      reg_expect(surface_register(surface, word), descriptor_word(sb.staged[surface], word), '1,
                 $sformatf("surface %0d word %0d", surface, word));
      for (int channel = 0; channel < 4; channel++)
        reg_expect(channel_register(channel, 8 * surface + word), descriptor_word(sb.staged[surface], word), '1,
                   $sformatf("channel %0d surface %0d word %0d", channel, surface, word));
    end
  endtask

  descriptor_t surface_a = make_descriptor(40'h12_3400_0000, 40'h0A_0000_0400, 9'd64,  32'h00FF_FFFF);
  descriptor_t surface_b = make_descriptor(40'h30_0000_0000, 40'h0B_0000_0000, 9'd100, 32'h5A12_3456);
  descriptor_t surface_c = make_descriptor(40'hFF_FFF0_0000, 40'hFF_FFFF_FE00, 9'd37,  32'h0000_0000);
  descriptor_t surface_d = make_descriptor(40'h07_FF00_0000, 40'h0D_0000_0000, 9'd256, 32'h1234_5678);

  // ===========================================================================
  // Commands and tiles
  // ===========================================================================

  function automatic zsa_command make_command(int core, logic store, int surface, int tile_x, int tile_y,
                                              tile_style_e style = STYLE_MIXED);
    zsa_command command;
    command = new(core, store, 2'(surface), 8'(tile_x), 8'(tile_y));
    if (store)
      command.fill(style, sb.active[surface].clear);
    return command;
  endfunction

  function automatic zsa_command issue(int core, logic store, int surface, int tile_x, int tile_y,
                                       tile_style_e style = STYLE_MIXED);
    zsa_command command;
    command = make_command(core, store, surface, tile_x, tile_y, style);
    u_links.issue[core].push_back(command);
    return command;
  endfunction

  // Writes a packed tile straight into L2 and into the reference image
  function automatic void preload_packed(descriptor_t descriptor, int tile_x, int tile_y,
                                         logic [255:0] header_line, block_t stored [BLOCKS]);
    logic [39:0] line;
    line = line_address(descriptor, 8'(tile_x), 8'(tile_y));
    u_l2.write_word(line[39:5], header_line);
    sb.preload(line, header_line);
    for (int block = 0; block < BLOCKS; block++) begin
      logic [39:0] address;
      address = block_address(descriptor, 8'(tile_x), 8'(tile_y), block);
      for (int beat = 0; beat < load_length(header_line[16*block +: 16]); beat++) begin
        u_l2.write_word(address[39:5] + 35'(beat), stored[block][beat]);
        sb.preload(address + 40'(32 * beat), stored[block][beat]);
      end
    end
  endfunction

  function automatic void preload_tile(int surface, int tile_x, int tile_y, tile_style_e style);
    zsa_command   source;
    logic [255:0] header_line;
    block_t       stored [BLOCKS];
    source = make_command(0, 1'b1, surface, tile_x, tile_y, style);
    for (int block = 0; block < BLOCKS; block++) begin
      logic [15:0] header;
      pack_block(source.pixels[block], sb.active[surface].clear, header, stored[block]);
      header_line[16*block +: 16] = header;
    end
    preload_packed(sb.active[surface], tile_x, tile_y, header_line, stored);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    @(negedge clk);
    while (!(u_links.idle() && sb.outstanding_bursts() == 0 && !u_l2.busy()))
      @(negedge clk);
  endtask

  // A store's CLOSE leaves after its last B, so the header sees it a few cycles
  // after the links and L2 are idle
  task automatic wait_closed();
    wait_idle();
    wait_cycles(30);
  endtask

  // ===========================================================================
  // Header reads and fill timing
  // ===========================================================================

  // The throughput budget has the fill's R beat at cycle 48 for a load accepted
  // at cycle 1, and L2 answers 32 cycles after AR, so AR comes about 15 cycles
  // after acceptance. A fill left to the load's LOOKUP comes at 21 or later.
  localparam int FILL_AR_BOUND = 16;

  longint      header_read_cycles [$];
  logic [39:0] header_read_lines [$];

  always @(posedge clk)
    if (rst_n && axi_arvalid && axi_arready && axi_arid == 4'(HEADER_ID)) begin
      header_read_cycles.push_back(cycle);
      header_read_lines.push_back(axi_araddr);
    end

  function automatic int header_reads_of(logic [39:0] line, longint from);
    int count;
    count = 0;
    foreach (header_read_cycles[index])
      if (header_read_cycles[index] >= from && header_read_lines[index] == line)
        count++;
    return count;
  endfunction

  // Cycles from acceptance to the first header read of the load's line, -1 if none
  function automatic int fill_delay(zsa_command load);
    foreach (header_read_cycles[index])
      if (header_read_cycles[index] >= load.accept_cycle && header_read_lines[index] == load.line)
        return int'(header_read_cycles[index] - load.accept_cycle);
    return -1;
  endfunction

  function automatic int check_fill_start(zsa_command load);
    int delay;
    delay = fill_delay(load);
    if (delay < 0)
      report_error($sformatf("no header read for cold %s", load.name()));
    else if (delay > FILL_AR_BOUND)
      report_error($sformatf("header read for cold %s on AR %0d cycles after acceptance, bound %0d", load.name(),
                             delay, FILL_AR_BOUND));
    return delay;
  endfunction

  // ===========================================================================
  // Flush, invalidate and end-of-run checks
  // ===========================================================================

  // Returns the cycle in which reg_req rose for the CONTROL write
  task automatic header_operation(int control, output longint start);
    reg_request  request;
    logic [31:0] status;
    int          polls;
    request = post(1'b1, header_register(HD_CONTROL), 32'(control));
    while (!request.done)
      @(posedge reg_clk);
    start = request.raised_cycle;
    polls = 0;
    do begin
      reg_read(header_register(HD_STATUS), status);
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0])
      report_error($sformatf("header %s never reported done", control == 1 ? "flush" : "invalidate"));
  endtask

  function automatic void check_flushed(longint start);
    foreach (sb.lines[line]) begin
      int           needed;
      bit           found;
      logic [255:0] value;
      if (sb.unknown.exists(line))
        continue;
      needed = -1;
      foreach (sb.lines[line].versions[index])
        if (sb.lines[line].cycles[index] < start - 1)
          needed = index;
      if (needed < 0)
        continue;
      value = u_l2.read_word(line);
      found = 0;
      for (int index = needed; index < sb.lines[line].versions.size(); index++)
        if (sb.lines[line].versions[index] == value)
          found = 1;
      if (!found)
        report_error($sformatf("after the flush, header line %h in L2 holds %h, expected %h or newer",
                               {line, 5'd0}, value, sb.lines[line].versions[needed]));
    end
  endfunction

  task automatic flush(bit check = 1);
    longint start;
    header_operation(1, start);
    if (check)
      check_flushed(start);
  endtask

  task automatic invalidate();
    longint start;
    header_operation(2, start);
    check_flushed(start);
  endtask

  function automatic void check_memory();
    int compared;
    compared = 0;
    foreach (sb.image[address]) begin
      if (sb.unknown.exists(address))
        continue;
      compared++;
      if (u_l2.read_word(address) != sb.image[address])
        report_error($sformatf("L2 at %h holds %h, expected %h", {address, 5'd0}, u_l2.read_word(address),
                               sb.image[address]));
    end
    $display("memory check: %0d beats compared", compared);
  endfunction

  task automatic check_credits();
    for (int channel = 0; channel < 4; channel++)
      reg_expect(channel_register(channel, CH_CREDITS), 32'(slice_entries), 32'h0000_FFFF,
                 $sformatf("channel %0d credits when idle", channel));
  endtask

  task automatic check_clean_status();
    for (int channel = 0; channel < 4; channel++)
      reg_expect(channel_register(channel, CH_STATUS), '0, 32'h7, $sformatf("channel %0d status", channel));
    reg_expect(header_register(HD_STATUS), '0, 32'h4, "header error status");
  endtask

  task automatic finish_run(bit clean_status = 1);
    wait_idle();
    flush();
    wait_idle();
    check_memory();
    check_credits();
    if (clean_status)
      check_clean_status();
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic power_on_reset();
    // Assertions stay off until the third clk edge has passed. Before it, the
    // top's reset stages and each partition's re-timing register still hold
    // their power-on value, so the checks would judge unreset state.
    $assertoff;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    sb.reset_descriptors();
    wait_cycles(4);
    $asserton;
    wait_cycles(16);
    #0.31;
    reg_rst_n = 1'b1;
    wait_cycles(3);
    #0.23;
    rst_n = 1'b1;
    wait_cycles(12);
    reset_checks = 1;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic run_workload();
    zsa_command commands [$];
    longint     first;
    longint     bin_cycles;

    write_descriptor(0, surface_a);
    for (int core = 0; core < 4; core++)
      preload_tile(0, 2 * core + 1, 3, STYLE_RAW);
    for (int core = 0; core < 4; core++) begin
      commands.push_back(make_command(core, 1'b1, 0, 2 * core, 3, STYLE_RAW));
      commands.push_back(make_command(core, 1'b0, 0, 2 * core + 1, 3));
    end
    wait_cycles(4);
    u_monitor.clear_statistics();
    u_links.first_command_cycle = -1;
    foreach (commands[index])
      u_links.issue[commands[index].core].push_back(commands[index]);
    wait_idle();

    first      = u_links.first_command_cycle;
    bin_cycles = sb.last_completion - first;
    $display("workload: first R beat at %0d, last R beat at %0d, %0d R beats, %0d idle R cycles, %0d R stall cycles",
             u_monitor.first_r_cycle - first, u_monitor.last_r_cycle - first, u_monitor.r_beats,
             u_monitor.r_idle_cycles(), u_monitor.r_stall_cycles);
    foreach (commands[index])
      $display("workload: %s accepted at %0d, done at %0d", commands[index].name(),
               commands[index].accept_cycle - first, commands[index].done_cycle - first);
    $display("FIGURE bin_cycles %0d", bin_cycles);
    if (bin_cycles > 640)
      report_error($sformatf("workload took %0d cycles, the limit is 640", bin_cycles));

    // every load's line is cold, so each OPEN starts its own fill, and the
    // probes of one cycle take turns on the port
    begin
      int earliest;
      earliest = -1;
      foreach (commands[index]) begin
        int delay;
        if (commands[index].store)
          continue;
        delay = fill_delay(commands[index]);
        $display("workload: %s header read %0d cycles after acceptance", commands[index].name(), delay);
        if (delay < 0)
          report_error($sformatf("no header read for cold %s", commands[index].name()));
        else if (earliest < 0 || delay < earliest)
          earliest = delay;
      end
      if (earliest > FILL_AR_BOUND)
        report_error($sformatf("first header read %0d cycles after acceptance, bound %0d", earliest, FILL_AR_BOUND));
    end
  endtask

  task automatic run_header_hit();
    logic [31:0] value;
    int          largest;

    write_descriptor(1, surface_b);
    for (int core = 0; core < 4; core++) begin
      void'(issue(core, 1'b1, 1, core, 5));
      wait_idle();
      void'(issue(core, 1'b0, 1, core, 5));
      wait_idle();
    end
    largest = 0;
    for (int channel = 0; channel < 4; channel++) begin
      reg_read(channel_register(channel, CH_HIT_MAX), value);
      $display("header_hit: channel %0d HIT_MAX %0d", channel, value);
      if (value[15:0] == 0)
        report_error($sformatf("channel %0d HIT_MAX is 0 after a header hit", channel));
      if (value[31:16] != 0)
        report_error($sformatf("channel %0d HIT_MAX %h has bits above 15 set", channel, value));
      if (int'(value[15:0]) > largest)
        largest = int'(value[15:0]);
    end
    $display("FIGURE header_hit_cycles %0d", largest);
    if (largest > 7)
      report_error($sformatf("header round trip of %0d cycles, the limit is 7", largest));

    // two loads of one cold line, in one cycle and then a cycle apart, share one fill
    for (int gap = 0; gap < 2; gap++) begin
      zsa_command first;
      zsa_command second;
      longint     start;
      preload_tile(1, 20 + gap, 5, STYLE_MIXED);
      start  = cycle;
      first  = issue(gap, 1'b0, 1, 20 + gap, 5);
      wait_cycles(gap);
      second = issue(gap + 2, 1'b0, 1, 20 + gap, 5);
      wait_idle();
      $display("header_hit: %s header read %0d cycles after acceptance", first.name(), check_fill_start(first));
      if (header_reads_of(first.line, start) != 1)
        report_error($sformatf("%0d header reads for two loads of line %h %0d cycles apart",
                               header_reads_of(first.line, start), first.line, gap));
    end

    // four cold loads on each core in turn, 12 cycles apart so that each probe
    // is alone, while the earlier ones hold the other entry indexes
    for (int core = 0; core < 4; core++) begin
      zsa_command loads [4];
      for (int index = 0; index < 4; index++) begin
        preload_tile(1, 40 + 4 * core + index, 5, STYLE_SMALL);
        loads[index] = issue(core, 1'b0, 1, 40 + 4 * core + index, 5);
        wait_cycles(12);
      end
      wait_idle();
      foreach (loads[index])
        $display("header_hit: %s header read %0d cycles after acceptance", loads[index].name(),
                 check_fill_start(loads[index]));
    end

    // pairs of cold loads of two lines accepted in one cycle on neighbouring cores,
    // 60 cycles apart so that every fill buffer is free again. A waiting probe
    // takes every other cycle, and the AR port may carry block reads of the earlier
    // pairs, so the second fill is allowed four more cycles.
    for (int core = 0; core < 3; core++) begin
      zsa_command pairs [4][2];
      for (int index = 0; index < 4; index++) begin
        for (int side = 0; side < 2; side++) begin
          preload_tile(1, 60 + 8 * core + 2 * index + side, 5, STYLE_SMALL);
          pairs[index][side] = issue(core + side, 1'b0, 1, 60 + 8 * core + 2 * index + side, 5);
        end
        wait_cycles(60);
      end
      wait_idle();
      foreach (pairs[index]) begin
        int first;
        int second;
        first  = fill_delay(pairs[index][0]);
        second = fill_delay(pairs[index][1]);
        $display("header_hit: %s and %s header reads %0d and %0d cycles after acceptance",
                 pairs[index][0].name(), pairs[index][1].name(), first, second);
        if (pairs[index][0].accept_cycle != pairs[index][1].accept_cycle)
          report_error($sformatf("%s and %s offered together to idle channels but accepted apart",
                                 pairs[index][0].name(), pairs[index][1].name()));
        if (first < 0 || second < 0 || (first < second ? first : second) > FILL_AR_BOUND ||
            (first < second ? second : first) > FILL_AR_BOUND + 4)
          report_error($sformatf("header reads %0d and %0d cycles after acceptance, bounds %0d and %0d", first,
                                 second, FILL_AR_BOUND, FILL_AR_BOUND + 4));
      end
    end

    // no header read without a load, once every entry has held a probing load
    begin
      int reads;
      invalidate();
      reads = sb.header_reads;
      wait_cycles(200);
      if (sb.header_reads != reads)
        report_error($sformatf("%0d header reads after the invalidate with no load open", sb.header_reads - reads));
    end

    // only CONTROL starts a flush, so writes to the other header words leave done set
    flush(0);
    for (int word = HD_STATUS; word <= HD_ERR_HI; word++) begin
      reg_write(header_register(word), 32'h3);
      reg_expect(header_register(HD_STATUS), 32'h1, 32'h3, $sformatf("header status after a write of 3 to word %0d",
                                                                     word));
    end
  endtask

  task automatic run_forms();
    logic [255:0] vectors [0:543];
    int           handle;
    logic [31:0]  clears [2];

    handle = $fopen("tests/cases/block_forms.hex", "r");
    if (handle == 0) begin
      report_error("tests/cases/block_forms.hex cannot be read");
    end else begin
      $fclose(handle);
      $readmemh("tests/cases/block_forms.hex", vectors);
    end

    // bench packing against the vector file
    for (int record = 0; record < 32; record++) begin
      logic [15:0] header;
      block_t      rows;
      block_t      stored;
      block_t      expected;
      logic [31:0] clear;
      clear = vectors[17 * record][63:32];
      for (int row = 0; row < ROWS; row++) begin
        rows[row]     = vectors[17 * record + 1 + row];
        expected[row] = vectors[17 * record + 9 + row];
      end
      pack_block(rows, clear, header, stored);
      if (header != vectors[17 * record][15:0] || stored != expected)
        report_error($sformatf("bench packing of record %0d disagrees with block_forms.hex: header %h, expected %h",
                               record, header, vectors[17 * record][15:0]));
      if (unpack_block(vectors[17 * record][15:0], expected, clear) != rows)
        report_error($sformatf("bench unpacking of record %0d disagrees with block_forms.hex", record));
    end
    clears[0] = vectors[0][63:32];
    clears[1] = vectors[17 * 16][63:32];

    // store each vector tile, then load it back on another core
    for (int tile = 0; tile < 2; tile++) begin
      zsa_command   command;
      logic [255:0] header_line;
      block_t       stored [BLOCKS];
      write_descriptor(1, make_descriptor(surface_b.depth_base, surface_b.header_base, surface_b.pitch,
                                          clears[tile]));
      command = make_command(tile + 1, 1'b1, 1, 10 + tile, 2);
      for (int block = 0; block < BLOCKS; block++) begin
        for (int row = 0; row < ROWS; row++) begin
          command.pixels[block][row] = vectors[17 * (16 * tile + block) + 1 + row];
          stored[block][row]         = vectors[17 * (16 * tile + block) + 9 + row];
        end
        header_line[16*block +: 16] = vectors[17 * (16 * tile + block)][15:0];
      end
      u_links.issue[tile + 1].push_back(command);
      wait_idle();
      if (command.header_line != header_line)
        report_error($sformatf("vector tile %0d: reference header line %h, file %h", tile, command.header_line,
                               header_line));
      void'(issue(3, 1'b0, 1, 10 + tile, 2));

      // the decompressor alone, from packed vectors placed in L2
      preload_packed(sb.active[1], 20 + tile, 2, header_line, stored);
      void'(issue(0, 1'b0, 1, 20 + tile, 2));
      wait_idle();
    end

    // every form and edge case of the bench's own generator, with link gaps
    write_descriptor(1, surface_b);
    u_links.st_gap_pct = 30;
    u_links.ld_gap_pct = 30;
    for (int round = 0; round < 2; round++) begin
      zsa_command command;
      command = make_command(round, 1'b1, 1, 30 + round, 2);
      for (int block = 0; block < BLOCKS; block++)
        command.pixels[block] = make_block(block_kind_e'((block + 5 * round) % KIND_COUNT), surface_b.clear);
      u_links.issue[round].push_back(command);
      void'(issue(round + 2, 1'b0, 1, 30 + round, 2));
    end
    wait_idle();

    // reserved form reads as raw
    begin
      logic [255:0] header_line;
      block_t       stored [BLOCKS];
      for (int block = 0; block < BLOCKS; block++) begin
        stored[block] = make_block(KIND_RAW, surface_b.clear);
        header_line[16*block +: 16] = make_header((block % 3 == 0) ? 2'd3 : 2'd2, 1'b0, 1'b0, 4'd8);
      end
      preload_packed(surface_b, 32, 2, header_line, stored);
      void'(issue(1, 1'b0, 1, 32, 2));
    end

    // block and line addresses wrapping past 2^40
    write_descriptor(2, surface_c);
    void'(issue(0, 1'b1, 2, 30, 7));
    void'(issue(1, 1'b1, 2, 200, 2));
    wait_idle();
    void'(issue(2, 1'b0, 2, 30, 7));
    void'(issue(3, 1'b0, 2, 200, 2));
    u_links.st_gap_pct = 0;
    u_links.ld_gap_pct = 0;
  endtask

  task automatic run_order();
    zsa_command tied [8];

    write_descriptor(0, surface_a);
    write_descriptor(2, surface_c);
    preload_tile(0, 7, 7, STYLE_MIXED);
    preload_tile(0, 8, 7, STYLE_MIXED);

    // a store held behind AWREADY must still order the load that follows it
    u_l2.hold_awready(cycle + 2, 300);
    void'(issue(0, 1'b1, 0, 7, 7));
    wait_cycles(50);
    void'(issue(2, 1'b0, 0, 7, 7));
    wait_cycles(50);
    void'(issue(1, 1'b0, 0, 7, 7));
    wait_cycles(50);
    void'(issue(3, 1'b1, 0, 7, 7, STYLE_SMALL));
    wait_cycles(50);
    void'(issue(1, 1'b0, 0, 7, 7));
    wait_idle();

    // loads on every entry behind an open store of their line start no fill. With
    // the store on core 0 the first loads are accepted with it, younger by core
    // number; with it on core 1 they follow its acceptance, since a tie would
    // make the load of core 0 older.
    for (int store_core = 0; store_core < 2; store_core++) begin
      zsa_command store;
      preload_tile(0, 40 + store_core, 9, STYLE_MIXED);
      u_l2.hold_awready(cycle + 2, 200);
      store = issue(store_core, 1'b1, 0, 40 + store_core, 9, STYLE_RAW);
      while (store_core != 0 && !store.accepted)
        @(negedge clk);
      for (int index = 0; index < 4; index++)
        for (int core = 0; core < 4; core++)
          if (core != store_core)
            void'(issue(core, 1'b0, 0, 40 + store_core, 9));
      wait_idle();
      if (header_reads_of(store.line, store.accept_cycle) != 0)
        report_error($sformatf("%0d header reads for loads behind the open %s",
                               header_reads_of(store.line, store.accept_cycle), store.name()));
    end

    // same-cycle commands on one tile, ties by core number
    tied[0] = issue(0, 1'b1, 0, 8, 7);
    tied[1] = issue(1, 1'b0, 0, 8, 7);
    tied[2] = issue(2, 1'b0, 0, 8, 7);
    tied[3] = issue(3, 1'b1, 0, 8, 7, STYLE_SMALL);
    wait_idle();
    tied[4] = issue(0, 1'b0, 0, 8, 7);
    tied[5] = issue(1, 1'b1, 0, 8, 7, STYLE_SMALL);
    tied[6] = issue(2, 1'b1, 0, 8, 7);
    tied[7] = issue(3, 1'b0, 0, 8, 7);
    wait_idle();
    foreach (tied[index])
      if (tied[index].accept_cycle != tied[index - index % 4].accept_cycle)
        report_error($sformatf("%s and %s were offered together to idle channels but accepted in different cycles",
                               tied[index].name(), tied[index - index % 4].name()));

    // same-cycle pairs on one tile for every pair of cores, with the older
    // command on each entry index in turn: slow cold loads on that core hold its
    // lower indexes first. Stores go first in even rounds and second in odd ones.
    u_l2.header_read_extra = 200;
    for (int index = 0; index < slice_entries; index++) begin
      for (int pairing = 0; pairing < 3; pairing++) begin
        int         older [2];
        int         younger [2];
        zsa_command pair [2][2];
        older[0]   = 0;
        younger[0] = pairing + 1;
        older[1]   = (pairing == 0) ? 2 : 1;
        younger[1] = (pairing == 2) ? 2 : 3;
        for (int side = 0; side < 2; side++) begin
          preload_tile(0, 3 * index + pairing, 20 + side, STYLE_MIXED);
          for (int blocker = 0; blocker < index; blocker++)
            void'(issue(older[side], 1'b0, 0, 16 * side + 4 * pairing + blocker, 30 + index));
        end
        wait_cycles(20);
        for (int side = 0; side < 2; side++) begin
          pair[side][0] = issue(older[side], 1'(index % 2 == 0), 0, 3 * index + pairing, 20 + side, STYLE_SMALL);
          pair[side][1] = issue(younger[side], 1'(index % 2 != 0), 0, 3 * index + pairing, 20 + side, STYLE_SMALL);
        end
        wait_closed();
        foreach (pair[side])
          if (pair[side][0].accept_cycle != pair[side][1].accept_cycle)
            report_error($sformatf("%s and %s were offered together but accepted in different cycles",
                                   pair[side][0].name(), pair[side][1].name()));
      end
    end
    u_l2.header_read_extra = 0;

    // random traffic on few tiles, including addresses that wrap past 2^40,
    // with ARREADY and WREADY backpressure
    u_l2.arready_gap_pct = 30;
    u_l2.interleave     = 1;
    u_l2.wready_gap_pct = 30;
    u_links.cmd_gap_pct = 40;
    u_links.ld_gap_pct  = 20;
    u_links.st_gap_pct  = 10;
    for (int core = 0; core < 4; core++) begin
      for (int index = 0; index < 8; index++) begin
        int surface;
        surface = ($urandom_range(3, 0) == 0) ? 2 : 0;
        void'(issue(core, 1'($urandom_range(1, 0)), surface, (surface == 2) ? 30 : 7 + $urandom_range(1, 0), 7,
                    STYLE_SMALL));
      end
    end
    wait_idle();
    u_links.cmd_gap_pct  = 0;
    u_links.ld_gap_pct   = 0;
    u_links.st_gap_pct   = 0;
    u_l2.arready_gap_pct = 0;

    $display("order: %0d commands accepted", sb.accepted_count);
  endtask

  task automatic run_slots();
    write_descriptor(0, surface_a);
    preload_tile(0, 1, 1, STYLE_MIXED);
    preload_tile(0, 2, 1, STYLE_MIXED);
    u_l2.header_read_extra = 300;

    void'(issue(1, 1'b0, 0, 1, 1));
    wait_cycles(1);
    void'(issue(0, 1'b0, 0, 2, 1));
    wait_cycles(1);
    void'(issue(0, 1'b1, 0, 1, 1, STYLE_SMALL));
    wait_cycles(1);
    void'(issue(1, 1'b1, 0, 2, 1, STYLE_SMALL));
    wait_cycles(1);
    void'(issue(0, 1'b1, 0, 1, 1, STYLE_SMALL));
    wait_cycles(1);
    void'(issue(1, 1'b1, 0, 2, 1, STYLE_SMALL));
    wait_idle();

    // a store of another tile does not wait for loads whose fills are slow, with
    // the loads on every entry of three channels and the store on the fourth
    for (int store_core = 3; store_core >= 0; store_core -= 3) begin
      zsa_command loads [$];
      zsa_command store;
      for (int core = 0; core < 4; core++) begin
        if (core == store_core)
          continue;
        for (int index = 0; index < 4; index++) begin
          preload_tile(0, 10 + 4 * core + index, 5 - store_core, STYLE_SMALL);
          loads.push_back(issue(core, 1'b0, 0, 10 + 4 * core + index, 5 - store_core));
        end
      end
      wait_cycles(30);
      store = issue(store_core, 1'b1, 0, 30 + store_core, 2, STYLE_RAW);
      wait_idle();
      foreach (loads[index])
        if (store.done_cycle >= loads[index].done_cycle)
          report_error($sformatf("%s of another tile finished after %s, whose fill was slow", store.name(),
                                 loads[index].name()));
      $display("slots: %s done %0d cycles after acceptance, first load done %0d cycles after the store's acceptance",
               store.name(), store.done_cycle - store.accept_cycle, loads[0].done_cycle - store.accept_cycle);
    end

    // a slow fill answers loads of one line on cores 0 and 1 while core 0's
    // other load takes R beats back to back. R has priority on the downlink, so
    // a LINE for core 0 waits and the header response port holds the next one.
    // The fill delays put the answers early, midway and late in the burst.
    u_l2.header_read_extra = 0;
    preload_tile(0, 50, 1, STYLE_RAW);
    void'(issue(0, 1'b0, 0, 50, 1));
    wait_idle();
    for (int round = 0; round < 3; round++) begin
      preload_tile(0, 51 + round, 1, STYLE_MIXED);
      u_l2.header_read_extra = 20 + 40 * round;
      void'(issue(0, 1'b0, 0, 50, 1));
      void'(issue(0, 1'b0, 0, 51 + round, 1));
      void'(issue(1, 1'b0, 0, 51 + round, 1));
      wait_idle();
    end

    u_l2.header_read_extra = 0;
  endtask

  task automatic run_evict();
    int tile_y [3] = '{0, 1, 2};

    write_descriptor(3, surface_d);
    for (int tile = 0; tile < 3; tile++)
      preload_tile(3, 9, tile_y[tile], STYLE_MIXED);

    // one tile at a time: two ways hold only two of the three lines, so loads refill
    void'(issue(0, 1'b1, 3, 9, tile_y[0], STYLE_SMALL));
    wait_idle();
    void'(issue(1, 1'b1, 3, 9, tile_y[1], STYLE_SMALL));
    wait_idle();
    void'(issue(0, 1'b1, 3, 9, tile_y[2], STYLE_SMALL));
    void'(issue(1, 1'b0, 3, 9, tile_y[0]));
    wait_idle();
    for (int step = 0; step < 6; step++) begin
      void'(issue(2 + step % 2, 1'b0, 3, 9, tile_y[(step + 1) % 3]));
      wait_idle();
    end
    $display("evict: %0d header reads, %0d header write-backs one tile at a time", sb.header_reads,
             sb.header_writes);

    // stores on two channels and loads on two more, all cycling the three tiles
    for (int step = 0; step < 6; step++) begin
      void'(issue(0, 1'b1, 3, 9, tile_y[step % 3], STYLE_SMALL));
      void'(issue(1, 1'b1, 3, 9, tile_y[(step + 1) % 3], STYLE_SMALL));
      void'(issue(2, 1'b0, 3, 9, tile_y[(step + 2) % 3]));
      void'(issue(3, 1'b0, 3, 9, tile_y[step % 3]));
    end
    while (u_links.accepted[0] < 3)
      @(negedge clk);
    flush();
    wait_idle();
    $display("evict: %0d header reads, %0d header write-backs before the invalidate", sb.header_reads,
             sb.header_writes);
    if (sb.header_writes == 0 || sb.header_reads < 2)
      report_error("three tiles cycled through one set without a write-back and refills");

    invalidate();

    // victims after the invalidate: an invalid way first, then the way named by the
    // replacement bit, which points away from each chosen victim
    begin
      int order [8]  = '{0, 1, 2, 1, 0, 2, 1, 0};
      bit misses [8] = '{1, 1, 1, 0, 1, 0, 1, 0};
      for (int step = 0; step < 8; step++) begin
        int reads;
        reads = sb.header_reads;
        void'(issue(step % 4, 1'b0, 3, 9, tile_y[order[step]]));
        wait_idle();
        if (sb.header_reads - reads != int'(misses[step]))
          report_error($sformatf("victim step %0d, load of tile y %0d read %0d header lines, expected %0d", step,
                                 tile_y[order[step]], sb.header_reads - reads, misses[step]));
      end
    end

    // two slow fills reserve both ways while a store's CLOSE needs a third line
    // of the set. The set holds tiles y 0 and 1 now, so the fills are for two
    // more tiles, and the CLOSE comes once both fills have their ways.
    preload_tile(3, 9, 3, STYLE_MIXED);
    preload_tile(3, 9, 4, STYLE_MIXED);
    u_l2.header_read_extra = 300;
    void'(issue(2, 1'b0, 3, 9, 3));
    void'(issue(3, 1'b0, 3, 9, 4));
    wait_cycles(30);
    void'(issue(0, 1'b1, 3, 9, tile_y[2], STYLE_CLEARED));
    wait_idle();
    u_l2.header_read_extra = 0;
    for (int tile = 0; tile < 3; tile++)
      void'(issue(2 + tile % 2, 1'b0, 3, 9, tile_y[tile]));
    wait_idle();

    // a dirty victim's write-back held by AWREADY while a load of its line
    // refills it into the clean way: the fill must read the written-back line
    preload_tile(3, 20, 11, STYLE_MIXED);
    preload_tile(3, 20, 12, STYLE_MIXED);
    void'(issue(0, 1'b1, 3, 20, 10, STYLE_SMALL));
    wait_closed();
    void'(issue(1, 1'b0, 3, 20, 11));
    wait_closed();
    u_l2.hold_awready(cycle + 2, 300);
    void'(issue(2, 1'b0, 3, 20, 12));
    wait_cycles(30);
    void'(issue(3, 1'b0, 3, 20, 10));

    // while that fill waits, two more cold lines are filled back to back, one
    // with four waiting loads, so that both answer their waiters together
    wait_cycles(40);
    preload_tile(3, 22, 10, STYLE_MIXED);
    preload_tile(3, 23, 10, STYLE_MIXED);
    for (int index = 0; index < 2; index++) begin
      void'(issue(0, 1'b0, 3, 22, 10));
      void'(issue(1, 1'b0, 3, 22, 10));
    end
    void'(issue(2, 1'b0, 3, 23, 10));
    wait_idle();

    // a store's CLOSE while the way named by the replacement bit is reserved by
    // a slow fill: the line must go to the other way, or the fill overwrites it
    begin
      zsa_command slow;
      zsa_command middle;
      zsa_command last;
      preload_tile(3, 21, 11, STYLE_MIXED);
      void'(issue(0, 1'b1, 3, 21, 10, STYLE_SPARSE));
      wait_closed();
      u_l2.header_read_extra = 600;
      slow = issue(1, 1'b0, 3, 21, 11);
      wait_cycles(40);
      middle = issue(2, 1'b1, 3, 21, 12, STYLE_SPARSE);
      while (!middle.done)
        @(negedge clk);
      wait_cycles(60);
      last = issue(3, 1'b1, 3, 21, 13, STYLE_SPARSE);
      while (!last.done)
        @(negedge clk);
      if (slow.done)
        report_error($sformatf("bench: %s finished before %s, so its fill held no way", slow.name(), last.name()));
      wait_idle();
      u_l2.header_read_extra = 0;
      for (int tile = 10; tile < 14; tile++)
        void'(issue(tile % 4, 1'b0, 3, 21, tile));
      wait_idle();
    end

    // every set: a store, then a load that must hit its dirty line
    for (int tile_x = 0; tile_x < 256; tile_x++) begin
      void'(issue(tile_x % 4, 1'b1, 3, tile_x, 5, STYLE_SPARSE));
      void'(issue(tile_x % 4, 1'b0, 3, tile_x, 5));
    end
    wait_idle();
  endtask

  task automatic run_uplink();
    int          accepted_before [4];
    logic [31:0] value;

    write_descriptor(0, surface_a);
    write_descriptor(1, surface_b);

    // back-to-back stores on every core with AWREADY windows, store data offered early
    u_links.st_early    = 1;
    u_l2.wready_gap_pct = 20;
    u_l2.hold_awready(cycle + 100, 40);
    u_l2.hold_awready(cycle + 300, 40);
    u_l2.hold_awready(cycle + 520, 25);
    for (int index = 0; index < 5; index++)
      for (int core = 0; core < 4; core++)
        void'(issue(core, 1'b1, core % 2, 10 * core + index, 12,
                    (index % 3 == 0) ? STYLE_RAW : (index % 3 == 1) ? STYLE_SMALL : STYLE_MIXED));
    wait_idle();
    u_links.st_early = 0;

    // a load behind a raw store on every core while AWREADY is held low: the
    // reads must not wait behind the store's writes, so every block read of
    // each load is on AR before AWREADY rises
    begin
      zsa_command loads [4];
      longint     reopened;
      for (int core = 0; core < 4; core++)
        preload_tile(0, 30 + core, 14, STYLE_RAW);
      reopened = cycle + 502;
      u_l2.hold_awready(cycle + 2, 500);
      for (int core = 0; core < 4; core++) begin
        void'(issue(core, 1'b1, 0, 20 + core, 14, STYLE_RAW));
        loads[core] = issue(core, 1'b0, 0, 30 + core, 14);
      end
      while (cycle < reopened - 1)
        @(negedge clk);
      foreach (loads[core]) begin
        int waiting;
        waiting = 0;
        foreach (sb.reads[core][index])
          if (sb.reads[core][index].command == loads[core])
            waiting++;
        if (!loads[core].accepted || waiting != 0)
          report_error($sformatf("%s has %0d block reads waiting when AWREADY rises, behind the writes of its core",
                                 loads[core].name(), waiting));
      end
      wait_idle();
    end

    // full slices on every channel while AWREADY is held low
    for (int core = 0; core < 4; core++)
      accepted_before[core] = u_links.accepted[core];
    u_l2.hold_awready(cycle + 2, 700);
    u_l2.wready_gap_pct = 30;
    for (int index = 0; index < slice_entries + 3; index++)
      for (int core = 0; core < 4; core++)
        void'(issue(core, 1'b1, core % 2, 50 + index, 13 + core, STYLE_COMPACT));
    wait_cycles(500);
    for (int core = 0; core < 4; core++) begin
      if (u_links.accepted[core] - accepted_before[core] != slice_entries)
        report_error($sformatf("channel %0d accepted %0d commands with no store able to finish, expected %0d",
                               core, u_links.accepted[core] - accepted_before[core], slice_entries));
      reg_read(channel_register(core, CH_CREDITS), value);
      $display("uplink: channel %0d CREDITS %h with the slice full", core, value);
      if (value[7:0] != 8'd0 || value[15:8] != 8'(slice_entries))
        report_error($sformatf("channel %0d CREDITS %h with the slice full, expected 0 free and %0d open",
                               core, value, slice_entries));
    end
    wait_idle();
    u_l2.wready_gap_pct = 0;
  endtask

  task automatic run_core_reset();
    reg_request pending;
    int         accepted [4];
    longint     released;

    write_descriptor(0, surface_a);
    write_descriptor(1, surface_b);
    for (int core = 0; core < 4; core++)
      preload_tile(core % 2, 20 + core, 4, STYLE_MIXED);
    for (int core = 0; core < 4; core++)
      void'(issue(core, 1'b1, core % 2, 30 + core, 4));
    wait_idle();
    flush();
    sb.checkpoint();

    // traffic in flight on every channel and on the L2 port, and a flush walking the cache
    reg_write(header_register(HD_CONTROL), 32'h1);
    for (int core = 0; core < 4; core++) begin
      void'(issue(core, 1'b1, core % 2, 40 + core, 4, STYLE_RAW));
      void'(issue(core, 1'b0, core % 2, 20 + core, 4));
      void'(issue(core, 1'b0, core % 2, 30 + core, 4));
    end
    wait_cycles(150);
    while (u_l2.outstanding_reads + u_l2.outstanding_writes == 0)
      @(negedge clk);
    $display("core_reset: reset with %0d reads and %0d writes outstanding at L2", u_l2.outstanding_reads,
             u_l2.outstanding_writes);

    // a register read waits across the reset
    pending = post(1'b0, REG_ID, '0);
    while (!reg_req)
      @(posedge reg_clk);
    #0.29;
    rst_n = 1'b0;
    u_links.abandon();
    sb.core_reset();

    // commands presented during reset and in the first cycle after it
    wait_cycles(RESET_GRACE + 2);
    for (int core = 0; core < 4; core++)
      accepted[core] = u_links.accepted[core];
    void'(issue(0, 1'b0, 0, 0, 0));
    void'(issue(1, 1'b0, 1, 3, 0));
    void'(issue(2, 1'b1, 0, 200, 0));
    u_links.ld_gap_pct = 0;
    wait_cycles(14);
    if (pending.done)
      report_error("register read completed while the core domain was in reset");
    #0.37;
    rst_n = 1'b1;
    released = cycle;
    wait_cycles(RELEASE_LIMIT + 2);
    for (int core = 0; core < 3; core++)
      if (u_links.accepted[core] != accepted[core] + 1)
        report_error($sformatf("core %0d: the command offered during reset was not taken within %0d cycles of the release",
                               core, RELEASE_LIMIT));
    wait_idle();
    while (!pending.done)
      @(negedge clk);
    if (pending.aborted || pending.read_data != identity)
      report_error($sformatf("register read across the core reset returned %h", pending.read_data));
    for (int word = 0; word < 6; word++)
      reg_expect(surface_register(0, word), '0, '1, $sformatf("surface 0 word %0d after reset", word));
    reg_expect(header_register(HD_STATUS), '0, 32'h7, "header status after reset");
    for (int channel = 2; channel < 4; channel++)
      reg_expect(channel_register(channel, CH_HIT_MAX), '0, 32'hFFFF,
                 $sformatf("channel %0d HIT_MAX after reset, with no load since", channel));
    void'(issue(3, 1'b0, 0, 200, 0));
    wait_idle();

    // state kept in L2 across the reset
    write_descriptor(0, surface_a);
    write_descriptor(1, surface_b);
    for (int core = 0; core < 4; core++) begin
      void'(issue((core + 1) % 4, 1'b0, core % 2, 20 + core, 4));
      void'(issue((core + 2) % 4, 1'b0, core % 2, 30 + core, 4));
      void'(issue(core, 1'b1, core % 2, 40 + core, 4));
    end
    wait_idle();
    for (int core = 0; core < 4; core++)
      void'(issue((core + 3) % 4, 1'b0, core % 2, 40 + core, 4));

    // two more resets in mid-traffic: one with a register write pending across
    // it, one with a write raised in the first reg_clk cycle after it
    wait_idle();
    for (int variant = 0; variant < 2; variant++)
      core_reset_pulse(variant);

    // dirty lines spread over the sets for the final flush to find
    write_descriptor(3, surface_d);
    for (int tile_x = 3; tile_x < 256; tile_x += 16)
      void'(issue(tile_x % 4, 1'b1, 3, tile_x, 6, STYLE_SPARSE));
  endtask

  // Core reset with stores and loads streaming. Cores 0 and 1 offer commands
  // during the reset, core 0 one for every entry, and cores 2 and 3 raise
  // theirs in the first clk cycle after it, so all four are taken in the one
  // cycle in which the core domain leaves reset, and core 0's follow back to back.
  task automatic core_reset_pulse(int variant);
    zsa_command  offered [$];
    zsa_command  first [$];
    reg_request  written;
    reg_request  acknowledged;
    logic [31:0] value;
    int          beats;
    longint      released;
    longint      taken;

    write_descriptor(0, surface_a);
    write_descriptor(1, surface_b);
    flush();
    sb.checkpoint();

    beats = u_links.ld_beats;
    for (int core = 0; core < 2; core++)
      void'(issue(core, 1'b1, core, 50 + core, 4, STYLE_RAW));
    for (int core = 2; core < 4; core++)
      void'(issue(core, 1'b0, core % 2, 40 + core, 4));
    while (u_links.ld_beats - beats < 24)
      @(negedge clk);
    if (sb.writes[0].size() + sb.awaiting_b[0].size() + sb.writes[1].size() + sb.awaiting_b[1].size() == 0)
      report_error("bench: no store write in flight when rst_n is asserted");
    $display("core_reset: reset %0d with %0d reads and %0d writes outstanding at L2, %0d load beats taken",
             variant + 2, u_l2.outstanding_reads, u_l2.outstanding_writes, u_links.ld_beats - beats);

    // a descriptor write waits for reg_ack as the reset comes, or a read has
    // reg_ack high with reg_req held, and reg_ack must fall at the first edge
    if (variant == 0) begin
      written = post(1'b1, surface_register(2, 1), 32'h5C);
      while (!reg_req)
        @(posedge reg_clk);
      #1.13;
    end else begin
      u_reg.ack_hold = 3;
      acknowledged = post(1'b0, REG_ID, '0);
      while (!reg_ack)
        @(posedge reg_clk);
      #0.29;
    end
    rst_n = 1'b0;
    u_links.abandon();
    sb.core_reset();

    wait_cycles(RESET_GRACE + 2);
    for (int index = 0; index < slice_entries; index++)
      offered.push_back(issue(0, 1'b0, 0, 1 + index, 0));
    offered.push_back(issue(1, 1'b0, 1, 1, 0));
    wait_cycles(10);
    #0.37;
    rst_n = 1'b1;
    released = cycle;
    first.push_back(issue(2, 1'b1, 0, 20, 0, STYLE_SMALL));
    first.push_back(issue(3, 1'b0, 1, 2, 0));
    if (variant == 1) begin
      u_reg.ack_hold = 0;
      written = post(1'b1, surface_register(2, 1), 32'h5D);
    end

    wait_cycles(RELEASE_LIMIT + slice_entries + 2);
    taken = offered[0].accept_cycle;
    foreach (offered[index])
      if (!offered[index].accepted)
        report_error($sformatf("%s, offered during the core reset, not taken by %0d cycles after the release",
                               offered[index].name(), RELEASE_LIMIT + slice_entries + 2));
    foreach (first[index]) begin
      if (first[index].offer_cycle != released)
        report_error($sformatf("bench: %s offered in cycle %0d, not in the first cycle after the release",
                               first[index].name(), first[index].offer_cycle - released));
      if (!first[index].accepted)
        report_error($sformatf("%s, offered in the first cycle after the core reset, not taken", first[index].name()));
    end
    $display("core_reset: reset %0d, commands taken %0d cycles after rst_n rose", variant + 2, taken - released);
    if (taken - released > RELEASE_LIMIT)
      report_error($sformatf("first command taken %0d cycles after rst_n rose, limit %0d", taken - released,
                             RELEASE_LIMIT));
    for (int index = 0; index < slice_entries; index++)
      if (offered[index].accept_cycle != taken + index)
        report_error($sformatf("%s taken %0d cycles after the first, expected %0d with every entry free",
                               offered[index].name(), offered[index].accept_cycle - taken, index));
    foreach (first[index])
      if (offered[slice_entries].accept_cycle != taken || first[index].accept_cycle != taken)
        report_error($sformatf("%s and %s taken %0d and %0d cycles after the first of core 0, expected together",
                               offered[slice_entries].name(), first[index].name(),
                               offered[slice_entries].accept_cycle - taken, first[index].accept_cycle - taken));

    if (variant == 1 && (!acknowledged.done || acknowledged.aborted || acknowledged.read_data != identity))
      report_error($sformatf("ID read acknowledged as the core reset came returned %h", acknowledged.read_data));

    // the write is applied once the core domain runs, on top of reset values
    while (!written.done)
      @(posedge reg_clk);
    if (written.aborted)
      report_error($sformatf("descriptor write %s the core reset aborted", variant == 0 ? "across" : "after"));
    sb.staged[2].depth_base[39:32] = written.data[7:0];
    reg_expect(surface_register(2, 1), written.data, '1,
               $sformatf("surface 2 depth base high, written %s the core reset", variant == 0 ? "across" : "after"));
    reg_expect(surface_register(2, 0), '0, '1, "surface 2 depth base low after the core reset");
    wait_idle();
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    reg_request  interrupted;
    reg_request  first;
    zsa_command  link_first;
    zsa_command  link_previous;
    longint      released;
    real         delays [6] = '{0.7, 14.1, 29.3, 32.9, 35.7, 44.3};

    write_descriptor(0, surface_a);
    write_descriptor(3, surface_d, 0);
    flush();
    u_links.cmd_gap_pct = 60;
    u_links.ld_gap_pct  = 20;

    for (int round = 0; round < 6; round++) begin
      previous = descriptor_word(sb.staged[3], 0);
      written  = {20'(32'hA5A5A + 32'(round)), 12'd0};

      // traffic on cores 0 to 2 in flight through the reset; core 3 is kept
      // idle for a command in the first cycle after it
      for (int core = 0; core < 3; core++)
        void'(issue(core, 1'(round % 2 == 0), 0, 60 + core, 9, STYLE_SMALL));
      while (u_links.stores[0].size() + u_links.loads[0].size() + u_links.stores[1].size() + u_links.loads[1].size() +
             u_links.stores[2].size() + u_links.loads[2].size() == 0)
        @(negedge clk);
      if (link_previous != null)
        while (!link_previous.done)
          @(negedge clk);

      // interrupt a write (even rounds) or a read (odd rounds) at a different phase each time
      if (round % 2 == 0)
        interrupted = post(1'b1, surface_register(3, 0), written);
      else
        interrupted = post(1'b0, channel_register(round % 4, CH_CREDITS), '0);
      while (!reg_req)
        @(posedge reg_clk);
      #(delays[round]);
      reg_rst_n = 1'b0;
      if (u_links.idle())
        report_error("bench: no core traffic in flight when reg_rst_n was asserted");
      #(5.0 * (2 + round % 3) + 0.41);
      if (!interrupted.done)
        report_error("an access interrupted by reg_rst_n did not end");
      $display("reg_reset: round %0d, reset %0.1f ns after reg_req rose, %s %s", round, delays[round],
               interrupted.write ? "write" : "read",
               interrupted.acknowledged ? (interrupted.aborted ? "acknowledged, cut off before reg_ack fell" : "completed")
                                        : "cut off before reg_ack");

      // a write raised and dropped during the reset is ignored
      if (round % 2 == 1) begin
        u_reg.request_in_reset(1'b1, surface_register(3, 4), 32'h1A5, 1 + round / 2);
        @(posedge reg_clk);
      end

      // the next access starts on the first reg_clk edge after the release, a
      // read of ID or a descriptor write in turn, and core 3 offers a command
      // in the first clk cycle
      if (round % 2 == 0)
        first = post(1'b0, REG_ID, '0);
      else
        first = post(1'b1, surface_register(3, 1), 32'(8'h40 + 8'(round)));
      #0.77;
      reg_rst_n = 1'b1;
      released  = cycle;
      u_links.cmd_gap_pct = 0;
      link_first = issue(3, 1'(round % 2 == 1), 0, 63, 9, STYLE_SMALL);
      wait_cycles(3);
      u_links.cmd_gap_pct = 60;
      if (link_first.offer_cycle > released + 1)
        report_error($sformatf("bench: %s offered %0d cycles after the release", link_first.name(),
                               link_first.offer_cycle - released));
      if (!link_first.accepted || link_first.accept_cycle != link_first.offer_cycle + 1)
        report_error($sformatf("%s, offered in the first clk cycle after reg_rst_n with its entries free, %s", link_first.name(),
                               link_first.accepted ? $sformatf("waited %0d cycles", link_first.accept_cycle - link_first.offer_cycle - 1)
                                                   : "not taken"));
      link_previous = link_first;
      while (!first.done)
        @(posedge reg_clk);
      if (first.aborted)
        report_error($sformatf("%s in the first cycle after reg_rst_n aborted", first.write ? "write" : "read"));
      else if (!first.write && first.read_data != identity)
        report_error($sformatf("ID read in the first cycle after reg_rst_n returned %h", first.read_data));
      if (first.write)
        sb.staged[3].depth_base[39:32] = first.data[7:0];

      // descriptors and status are kept, and an acknowledged write has taken effect
      reg_read(surface_register(3, 0), value);
      if (interrupted.write && interrupted.acknowledged) begin
        if (value != written)
          report_error($sformatf("surface 3 depth base reads %h after reg_rst_n, expected %h, whose write was acknowledged",
                                 value, written));
      end else if (value != previous && !(interrupted.write && value == written)) begin
        report_error($sformatf("surface 3 depth base reads %h after reg_rst_n, expected %h%s", value, previous,
                               interrupted.write ? $sformatf(" or %h", written) : ""));
      end
      sb.staged[3].depth_base[31:12] = value[31:12];
      for (int word = 1; word < 5; word++)
        reg_expect(surface_register(3, word), descriptor_word(sb.staged[3], word), '1,
                   $sformatf("surface 3 word %0d after reg_rst_n", word));
      reg_expect(surface_register(0, 5), surface_a.clear, '1, "surface 0 clear after reg_rst_n");
      reg_expect(header_register(HD_STATUS), 32'h1, 32'h7, "header status (done) after reg_rst_n");
    end
    wait_idle();
    u_links.cmd_gap_pct = 0;
    u_links.ld_gap_pct  = 0;
    for (int core = 0; core < 4; core++)
      void'(issue(core, 1'b0, 0, 60 + (core + 1) % 4, 9));
  endtask

  // ===========================================================================
  // Register accesses across resets
  // ===========================================================================

  // Time since the last rising clk edge
  function automatic real clk_phase();
    real since;
    since = $realtime - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  function automatic string access_name(bit write, logic [11:0] address);
    if (write)
      return $sformatf("write of %h", address);
    return $sformatf("read of %h", address);
  endfunction

  // One access raised OFFSET clk cycles before rst_n falls, with rst_n low for
  // LENGTH rising clk edges. FALL and RISE place the two reset edges after a
  // clk edge. An access whose reg_ack rose before the fall comes back EARLY.
  task automatic reg_core_reset_case(bit write, logic [11:0] address, logic [31:0] data, int offset, int length,
                                     int skew, real fall, real rise, output reg_request request, output bit early,
                                     output string where);
    real    raised;
    real    phase;
    longint released;

    repeat (skew) @(posedge reg_clk);
    request = post(write, address, data);
    wait (reg_req);
    raised = $realtime;
    phase  = clk_phase();

    repeat (offset) @(negedge clk);
    #(fall);
    early = reg_ack || request.acknowledged;
    rst_n = 1'b0;
    sb.core_reset();
    repeat (length) @(posedge clk);
    #(rise);
    rst_n    = 1'b1;
    released = cycle;

    where = $sformatf("%s raised at %0.3f ns (%0.3f ns after a clk edge), rst_n low %0d cycles + %0.2f ns later for %0d clk edges",
                      access_name(write, address), raised, phase, offset, fall, length);
    if (!early) begin
      while (!reg_ack)
        @(negedge clk);
      where = $sformatf("%s, reg_ack %0d cycles after rst_n rose", where, cycle - released);
    end
    while (!request.done)
      @(posedge reg_clk);
    if (request.aborted)
      report_error($sformatf("%s: aborted", where));
  endtask

  task automatic run_reg_core_reset();
    localparam logic [11:0] PITCH = 12'h010;
    real         phases [4]  = '{0.13, 0.37, 0.61, 0.79};
    int          lengths [5] = '{3, 4, 9, 40, 200};
    reg_request  request;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] status;
    string       where;
    bit          early;
    int          early_count;
    int          polls;
    int          most_polls;

    // the reset loses dirty lines, so none may be left
    flush();
    sb.checkpoint();
    early_count = 0;
    most_polls  = 0;

    // a flush raised before rst_n falls runs after the reset
    for (int index = 0; index < 3; index++) begin
      reg_core_reset_case(1'b1, header_register(HD_CONTROL), 32'h1, 14 + 4 * index, lengths[2 * index], index,
                          phases[index], phases[3 - index], request, early, where);
      early_count += early;
      polls = 0;
      do begin
        reg_read(header_register(HD_STATUS), status);
        polls++;
      end while (!status[0] && polls < 100);
      most_polls = polls > most_polls ? polls : most_polls;
      if (!status[0])
        report_error($sformatf("%s: header status reads %h after %0d polls, flush never done", where, status, polls));
    end

    // Two writes and a read for each offset. Each write changes the word, so
    // the read finds a value that the reset must clear.
    reg_write(PITCH, 32'h155);
    previous = 32'h155;
    for (int offset = 10; offset <= 26; offset++) begin
      for (int index = 0; index < 3; index++) begin
        bit write;
        int length;
        write   = index < 2;
        length  = write ? lengths[(2 * offset + index) % 5] : lengths[offset % 4];
        written = 32'(9'h198 ^ 9'(offset << index));
        reg_core_reset_case(write, PITCH, written, offset, length, (offset + index) % 7, phases[(offset + index) % 4],
                            phases[(offset + 2 * index + 1) % 4], request, early, where);
        early_count += early;
        if (write) begin
          // the reset may clear a write acknowledged before it
          reg_read(PITCH, value);
          if (value != written && !(early && value == 0))
            report_error($sformatf("%s: word reads %h after reg_ack, expected %h", where, value, written));
          previous = value;
        end else if (request.read_data != (early ? previous : 0)) begin
          report_error($sformatf("%s: returned %h, expected %h", where, request.read_data, early ? previous : 0));
        end
      end
    end
    $display("reg_core_reset: %0d accesses acknowledged before rst_n fell, flush done within %0d status reads",
             early_count, most_polls);

    reg_write(PITCH, descriptor_word(sb.staged[0], 4));
  endtask

  // An access interrupted by reg_rst_n, then another raised in the first
  // reg_clk cycle after the release. Each write writes the other of two
  // values, so the word tells whether it took effect.
  task automatic run_reg_port_reset();
    localparam logic [11:0] PITCH  = 12'h050;
    localparam logic [11:0] HEADER = 12'h068;
    logic [31:0] pitch_values [2]  = '{32'h0A5, 32'h173};
    logic [31:0] header_values [2] = '{32'h0003_FFE0, 32'h8701_83A0};
    real         widths [4] = '{5.1, 6.9, 9.7, 14.8};
    real         phases [3] = '{0.17, 0.49, 0.71};
    int          points [14] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 22, 28};
    reg_request  interrupted;
    reg_request  first;
    logic [31:0] pitch;
    logic [31:0] header;
    logic [31:0] value;
    string       where;
    real         phase;
    longint      released;

    reg_write(PITCH, pitch_values[0]);
    reg_write(HEADER, header_values[0]);
    pitch  = pitch_values[0];
    header = header_values[0];

    foreach (points[point])
      foreach (widths[width]) begin
        bit          interrupted_write;
        bit          first_write;
        logic [31:0] pitch_written;
        logic [31:0] header_written;
        interrupted_write = (point + width) % 2 == 0;
        first_write       = (point + width) % 4 < 2;
        pitch_written     = pitch == pitch_values[0] ? pitch_values[1] : pitch_values[0];
        header_written    = header == header_values[0] ? header_values[1] : header_values[0];

        // reg_rst_n falls POINT clk cycles after reg_req rose
        interrupted = post(interrupted_write, PITCH, pitch_written);
        wait (reg_req);
        phase = clk_phase();
        repeat (points[point]) @(negedge clk);
        #(phases[(point + width) % 3]);
        reg_rst_n = 1'b0;
        first = post(first_write, HEADER, header_written);
        #(widths[width]);
        reg_rst_n = 1'b1;
        released  = cycle;
        where = $sformatf("%s raised %0.3f ns after a clk edge, reg_rst_n low %0d cycles + %0.2f ns later for %0.1f ns, then a %s",
                          access_name(interrupted_write, PITCH), phase, points[point], phases[(point + width) % 3],
                          widths[width], access_name(first_write, HEADER));
        if (interrupted.acknowledged)
          where = {where, ", the interrupted access acknowledged"};

        @(posedge reg_clk);
        #0.1;
        if (!reg_req)
          report_error($sformatf("bench: %s, not raised on the first reg_clk edge after the release", where));
        while (!reg_ack)
          @(negedge clk);
        where = $sformatf("%s, reg_ack %0d cycles after the release", where, cycle - released);
        while (!first.done)
          @(posedge reg_clk);
        if (first.aborted)
          report_error($sformatf("%s: aborted", where));

        if (first_write) begin
          reg_read(HEADER, header);
          if (header != header_written)
            report_error($sformatf("%s: word reads %h after reg_ack, expected %h", where, header, header_written));
        end else if (first.read_data != header) begin
          report_error($sformatf("%s: returned %h, expected %h", where, first.read_data, header));
        end

        // the interrupted write may or may not take effect unless acknowledged
        reg_read(PITCH, value);
        if (interrupted_write ? (value != pitch_written && (interrupted.acknowledged || value != pitch))
                              : value != pitch)
          report_error($sformatf("%s: interrupted word reads %h, %h before", where, value, pitch));
        if (!interrupted_write && interrupted.acknowledged && interrupted.read_data != pitch)
          report_error($sformatf("%s: interrupted read returned %h, expected %h", where, interrupted.read_data, pitch));
        pitch = value;
      end

    reg_write(PITCH, descriptor_word(sb.staged[2], 4));
    reg_write(HEADER, descriptor_word(sb.staged[3], 2));
  endtask

  task automatic run_errors();
    logic [39:0] read_address;
    logic [39:0] second_address;
    logic [39:0] write_address;
    logic [39:0] fill_line;
    logic [39:0] writeback_line;

    write_descriptor(0, surface_a);
    preload_tile(0, 3, 9, STYLE_RAW);
    preload_tile(0, 5, 9, STYLE_RAW);

    // read error: the first of two is recorded
    read_address   = block_address(surface_a, 8'd3, 8'd9, 3);
    second_address = block_address(surface_a, 8'd3, 8'd9, 9);
    u_l2.read_error[read_address]   = 1;
    u_l2.read_error[second_address] = 1;
    sb.failing_reads[read_address]   = 1;
    sb.failing_reads[second_address] = 1;
    void'(issue(1, 1'b0, 0, 3, 9));
    wait_idle();
    reg_expect(channel_register(1, CH_STATUS), 32'h1, 32'h7, "channel 1 status after a read error");
    reg_expect(channel_register(1, CH_ERR_LO), read_address[31:0], '1, "channel 1 error address low");
    reg_expect(channel_register(1, CH_ERR_HI), 32'(read_address[39:32]), 32'hFF, "channel 1 error address high");

    // W1C, then a new error records its own address
    reg_write(channel_register(1, CH_STATUS), 32'h7);
    reg_expect(channel_register(1, CH_STATUS), 32'h0, 32'h7, "channel 1 status after W1C");
    u_l2.read_error.delete();
    u_l2.read_error[block_address(surface_a, 8'd3, 8'd9, 12)] = 1;
    sb.failing_reads[block_address(surface_a, 8'd3, 8'd9, 12)] = 1;
    void'(issue(1, 1'b0, 0, 3, 9));
    wait_idle();
    second_address = block_address(surface_a, 8'd3, 8'd9, 12);
    reg_expect(channel_register(1, CH_STATUS), 32'h1, 32'h7, "channel 1 status after a second read error");
    reg_expect(channel_register(1, CH_ERR_LO), second_address[31:0], '1, "channel 1 second error address");

    // write error
    write_address = block_address(surface_a, 8'd4, 8'd9, 5);
    u_l2.write_error[write_address] = 1;
    void'(issue(2, 1'b1, 0, 4, 9, STYLE_RAW));
    wait_idle();
    reg_expect(channel_register(2, CH_STATUS), 32'h2, 32'h7, "channel 2 status after a write error");
    reg_expect(channel_register(2, CH_ERR_LO), write_address[31:0], '1, "channel 2 error address low");
    reg_expect(channel_register(2, CH_ERR_HI), 32'(write_address[39:32]), 32'hFF, "channel 2 error address high");
    reg_expect(channel_register(0, CH_STATUS), 32'h0, 32'h7, "channel 0 status");
    reg_expect(channel_register(3, CH_STATUS), 32'h0, 32'h7, "channel 3 status");

    // header fill error
    fill_line = line_address(surface_a, 8'd5, 8'd9);
    u_l2.read_error[fill_line] = 1;
    void'(issue(3, 1'b0, 0, 5, 9));
    wait_idle();
    reg_expect(header_register(HD_STATUS), 32'h4, 32'h4, "header status after a fill error");
    reg_expect(header_register(HD_ERR_LO), fill_line[31:0], '1, "header error address low");
    reg_expect(header_register(HD_ERR_HI), 32'(fill_line[39:32]), 32'hFF, "header error address high");
    reg_expect(channel_register(3, CH_STATUS), 32'h0, 32'h7, "channel 3 status after a header fill error");

    // header write-back error
    reg_write(header_register(HD_STATUS), 32'h4);
    reg_expect(header_register(HD_STATUS), 32'h0, 32'h4, "header status after W1C");
    writeback_line = line_address(surface_a, 8'd4, 8'd9);
    u_l2.write_error[writeback_line] = 1;
    flush();
    reg_expect(header_register(HD_STATUS), 32'h4, 32'h4, "header status after a write-back error");
    reg_expect(header_register(HD_ERR_LO), writeback_line[31:0], '1, "header write-back error address");
    u_l2.read_error.delete();
    u_l2.write_error.delete();

    // link framing error: last on beat 5 and missing on beat 127, beats used as counted
    begin
      zsa_command command;
      command = make_command(0, 1'b1, 0, 6, 9, STYLE_SMALL);
      command.last_beat = 5;
      u_links.issue[0].push_back(command);
      wait_idle();
      void'(issue(1, 1'b0, 0, 6, 9));
      wait_idle();
      reg_expect(channel_register(0, CH_STATUS), 32'h4, 32'h7, "channel 0 status after a framing error");
      reg_expect(channel_register(0, CH_ERR_LO), '0, '1, "channel 0 error address after a framing error");
      reg_write(channel_register(0, CH_STATUS), 32'h4);
      reg_expect(channel_register(0, CH_STATUS), 32'h0, 32'h7, "channel 0 status after W1C");
    end
  endtask

  task automatic run_descriptor();
    descriptor_t versions [4];
    bit          writer_done;

    versions[0] = make_descriptor(40'h21_0040_0000, 40'h61_0000_0400, 9'd40, 32'h1111_1111);
    versions[1] = make_descriptor(40'h35_0180_0000, 40'h75_0002_0000, 9'd40, 32'h2222_2222);
    versions[2] = make_descriptor(40'h21_0040_0000, 40'h61_0000_0400, 9'd40, 32'h3333_3333);
    versions[3] = make_descriptor(40'h35_0180_0000, 40'h75_0002_0000, 9'd41, 32'h2222_2222);
    write_descriptor(2, versions[0]);
    write_descriptor(3, surface_d);
    write_descriptor(0, surface_a, 0);

    // stores carry blocks equal to every version's clear value
    u_links.cmd_gap_pct = 85;
    for (int core = 0; core < 4; core++) begin
      for (int index = 0; index < 10; index++) begin
        zsa_command command;
        command = make_command(core, 1'($urandom_range(1, 0)), 2, $urandom_range(3, 0), $urandom_range(1, 0),
                               STYLE_SMALL);
        if (command.store)
          for (int block = 0; block < BLOCKS; block += 3)
            command.pixels[block] = make_block(KIND_CLEARED, versions[$urandom_range(3, 0)].clear);
        u_links.issue[core].push_back(command);
      end
    end

    u_l2.interleave       = 1;
    u_l2.arready_gap_pct  = 20;
    for (int round = 1; round < 7; round++) begin
      wait_cycles($urandom_range(200, 20));
      write_descriptor(2, versions[round % 4], 1, 40);
      check_staged(2);
    end

    // channel windows do not take descriptor writes, and unmapped words read 0
    reg_write(channel_register(1, 8 * 2 + 4), 32'h155);
    reg_expect(surface_register(2, 4), descriptor_word(sb.staged[2], 4), '1, "surface 2 pitch after a channel-window write");
    reg_expect(channel_register(1, 8 * 2 + 4), descriptor_word(sb.staged[2], 4), '1,
               "channel 1 surface 2 pitch after a channel-window write");
    reg_write(12'h500, 32'hFFFF_FFFF);
    reg_expect(12'h500, '0, '1, "unmapped word 0x500");
    reg_expect(12'h080, '0, '1, "unmapped word 0x080");
    reg_expect(12'hC04, '0, '1, "unmapped word 0xC04");
    reg_expect(channel_register(3, 'h25), '0, '1, "channel 3 word 0x25");
    reg_expect(surface_register(2, 6), '0, '1, "surface 2 word 6");
    reg_expect(surface_register(2, 7), '0, '1, "surface 2 word 7");
    reg_expect(header_register(HD_CONTROL), '0, '1, "header CONTROL read");
    wait_idle();
    u_links.cmd_gap_pct  = 0;
    u_l2.arready_gap_pct = 0;

    // the other surfaces keep their staged words through the traffic, surface 0
    // staged and never activated
    for (int surface = 0; surface < 4; surface++)
      if (surface != 2)
        check_staged(surface);
  endtask

  task automatic run_flush();
    zsa_command  stores [4];
    longint      start;
    logic [31:0] status;
    bit          busy_seen;
    int          polls;
    reg_request  control;
    int          header_reads;

    write_descriptor(0, surface_a);
    write_descriptor(1, surface_b);

    // flush issued as the last store beat is taken, while the stores still write
    for (int core = 0; core < 4; core++)
      stores[core] = issue(core, 1'b1, core % 2, 50 + core, 6, STYLE_RAW);
    @(negedge clk);
    while (!(u_links.issue[0].size() == 0 && u_links.issue[3].size() == 0 &&
             u_links.stores[0].size() == 0 && u_links.stores[1].size() == 0 &&
             u_links.stores[2].size() == 0 && u_links.stores[3].size() == 0 &&
             u_links.current[0] == null && u_links.current[3] == null))
      @(negedge clk);
    if (sb.outstanding_bursts() == 0)
      $display("flush: note, every store had finished writing when the flush was issued");
    control = post(1'b1, header_register(HD_CONTROL), 32'h1);
    while (!control.done)
      @(posedge reg_clk);
    start = control.raised_cycle;
    busy_seen = 0;
    polls = 0;
    do begin
      reg_read(header_register(HD_STATUS), status);
      if (status[1])
        busy_seen = 1;
      polls++;
    end while (!status[0] && polls < 400);
    if (!status[0])
      report_error("flush never reported done");
    for (int core = 0; core < 4; core++)
      if (!stores[core].done)
        report_error($sformatf("flush done before %s finished writing", stores[core].name()));
    check_flushed(start);
    $display("flush: busy %0s seen, done after %0d cycles", busy_seen ? "was" : "was not", cycle - start);

    // a flush leaves its lines valid, so loading them again reads no header from L2
    header_reads = sb.header_reads;
    for (int core = 0; core < 4; core++)
      void'(issue((core + 1) % 4, 1'b0, core % 2, 50 + core, 6));
    wait_idle();
    if (sb.header_reads != header_reads)
      report_error($sformatf("%0d header reads for lines that the flush should have left valid",
                             sb.header_reads - header_reads));

    // a load's fill raced against an older store's CLOSE to the same line, in the
    // same cycle and the next; the cleared store closes long before a slow fill returns
    preload_tile(0, 60, 6, STYLE_MIXED);
    preload_tile(0, 61, 6, STYLE_MIXED);
    header_reads = sb.header_reads;
    u_l2.header_read_extra = 400;
    void'(issue(0, 1'b1, 0, 60, 6, STYLE_CLEARED));
    void'(issue(1, 1'b0, 0, 60, 6));
    wait_cycles(1);
    void'(issue(2, 1'b0, 0, 60, 6));
    wait_idle();
    u_l2.header_read_extra = 150;
    void'(issue(2, 1'b1, 0, 61, 6, STYLE_SMALL));
    void'(issue(3, 1'b0, 0, 61, 6));
    wait_cycles(1);
    void'(issue(0, 1'b0, 0, 61, 6));
    wait_idle();
    u_l2.header_read_extra = 0;
    if (sb.header_reads != header_reads)
      report_error($sformatf("%0d header reads for loads that follow an open store of their line",
                             sb.header_reads - header_reads));
    void'(issue(3, 1'b0, 0, 60, 6));
    void'(issue(1, 1'b0, 0, 61, 6));
    wait_idle();
    flush();

    // one dirty line, so the write-back buffer is left holding its address
    // when the fill for its cold load comes
    void'(issue(3, 1'b1, 0, 62, 6, STYLE_SMALL));
    wait_idle();
    flush();
    invalidate();
    header_reads = sb.header_reads;
    wait_cycles(200);
    if (sb.header_reads != header_reads)
      report_error($sformatf("%0d header reads after the invalidate with no load open",
                             sb.header_reads - header_reads));
    begin
      zsa_command cold [4];
      cold[3] = issue(1, 1'b0, 0, 62, 6);
      wait_cycles(12);
      cold[0] = issue(0, 1'b0, 0, 60, 6);
      wait_cycles(12);
      cold[1] = issue(2, 1'b0, 0, 61, 6);
      wait_cycles(12);
      cold[2] = issue(1, 1'b0, 1, 51, 6);
      wait_idle();
      foreach (cold[index])
        $display("flush: %s header read %0d cycles after acceptance", cold[index].name(),
                 check_fill_start(cold[index]));
    end
  endtask

  // ===========================================================================
  // R beats and reads by ID at the port
  // ===========================================================================

  int     r_beats [5];
  longint r_first [5]   = '{default: -1};
  longint r_last [5]    = '{default: -1};
  int     r_run [5];
  int     r_longest [5];
  longint ar_first [5]  = '{default: -1};

  function automatic void clear_port_marks();
    for (int id = 0; id < 5; id++) begin
      r_beats[id]   = 0;
      r_first[id]   = -1;
      r_last[id]    = -1;
      r_run[id]     = 0;
      r_longest[id] = 0;
      ar_first[id]  = -1;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && axi_rvalid && axi_rready && axi_rid <= 4'(HEADER_ID)) begin
      int id;
      id = int'(axi_rid);
      r_run[id] = (r_last[id] == cycle - 1) ? r_run[id] + 1 : 1;
      if (r_run[id] > r_longest[id])
        r_longest[id] = r_run[id];
      if (r_first[id] < 0)
        r_first[id] = cycle;
      r_last[id] = cycle;
      r_beats[id]++;
    end
    if (rst_n && axi_arvalid && axi_arready && axi_arid <= 4'(HEADER_ID) && ar_first[axi_arid] < 0)
      ar_first[axi_arid] = cycle;
  end

  task automatic wait_r_beats(int id, int count);
    while (r_beats[id] < count)
      @(negedge clk);
  endtask

  task automatic wait_done(zsa_command command);
    while (!command.done)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Lookup pipeline hazards
  // ===========================================================================

  // Surface 3 has a pitch of 256 tiles and a header base on a 256-line
  // boundary, so tile x is the header set and tiles of one x share a set.

  // A fill buffer is kept while a LOOKUP of its line compares, so a LOOKUP
  // that meets a buffer just after its last LINE left still gets LINE. The
  // second load's offset moves its LOOKUP across the cycle of that LINE.
  task automatic hazard_release(int offset);
    zsa_command first;
    zsa_command second;
    preload_tile(3, offset, 0, STYLE_MIXED);
    first = issue(0, 1'b0, 3, offset, 0);
    wait_cycles(offset);
    second = issue(1, 1'b0, 3, offset, 0);
    wait_idle();
    $display("hazards: release offset %0d, loads done %0d and %0d cycles after the first acceptance", offset,
             first.done_cycle - first.accept_cycle, second.done_cycle - first.accept_cycle);
  endtask

  // A filled line whose LINE waits behind a stopped response port loses its
  // way to a store's CLOSE, and a later LOOKUP of it must join its buffer.
  // Channel 1's load of tile 0 fills way 0 late, and channel 3's load of
  // tile 1 then reserves way 1 with a slower fill, so channel 3's store of tile 2 can
  // take only way 0. Channel 3's second load of tile 0 waits for the store's
  // slot, so its LOOKUP follows the CLOSE. Channel 0's R beats hold a LINE for
  // channel 0 in the top, and two GO messages fill the header's output and
  // skid registers behind it. The lead of channel 0's stream moves the end
  // of that stall across the joining LOOKUP.
  task automatic hazard_join(int round, int lead);
    zsa_command waiter;
    zsa_command slow;
    zsa_command store;
    zsa_command joiner;
    int         set;
    longint     start;

    set = 64 + round;
    preload_tile(3, set, 0, STYLE_MIXED);
    preload_tile(3, set, 1, STYLE_MIXED);
    void'(issue(0, 1'b1, 3, 95, round, STYLE_RAW));
    void'(issue(0, 1'b1, 3, 96, round, STYLE_SPARSE));
    wait_closed();
    clear_port_marks();

    fork
      begin
        if (lead < 0)
          wait_cycles(-lead);
        void'(issue(0, 1'b0, 3, 95, round));
        wait_r_beats(0, 2);
        void'(issue(0, 1'b0, 3, 96, round));
        wait_cycles(12);
        void'(issue(2, 1'b1, 3, 97, 2 * round, STYLE_CLEARED));
        void'(issue(2, 1'b1, 3, 97, 2 * round + 1, STYLE_CLEARED));
      end
    join_none
    if (lead > 0)
      wait_cycles(lead);

    start  = cycle;
    u_l2.header_read_extra = 60;
    waiter = issue(1, 1'b0, 3, set, 0);
    while (fill_delay(waiter) < 0)
      @(negedge clk);
    u_l2.header_read_extra = 300;
    slow = issue(3, 1'b0, 3, set, 1);
    while (fill_delay(slow) < 0)
      @(negedge clk);
    u_l2.header_read_extra = 0;
    store  = issue(3, 1'b1, 3, set, 2, STYLE_CLEARED);
    joiner = issue(3, 1'b0, 3, set, 0);
    wait_idle();
    $display("hazards: join lead %0d, stream %0d to %0d, waiter done %0d, store done %0d, joiner done %0d", lead,
             r_first[0] - start, r_last[0] - start, waiter.done_cycle - start, store.done_cycle - start,
             joiner.done_cycle - start);
  endtask

  // A LOOKUP hit that finds the header's output and skid registers full is
  // replayed. Channel 0's LINE is held in the top behind its own R beats, the
  // LINEs of channels 2 and 3 fill the two registers, and channel 1 comes last.
  task automatic hazard_hit_replay(int spacing);
    zsa_command stream;
    zsa_command loads [4];
    clear_port_marks();
    stream = issue(0, 1'b0, 3, 241, 0);
    wait_r_beats(0, 8);
    loads[0] = issue(0, 1'b0, 3, 240, 1);
    wait_cycles(spacing);
    loads[2] = issue(2, 1'b0, 3, 240, 1);
    wait_cycles(spacing);
    loads[3] = issue(3, 1'b0, 3, 240, 1);
    wait_cycles(spacing);
    loads[1] = issue(1, 1'b0, 3, 240, 1);
    wait_idle();
    foreach (loads[core])
      if (loads[core].done_cycle < r_last[0])
        $display("hazards: note, %s done before channel 0's R beats ended", loads[core].name());
  endtask

  // Three LOOKUPs of one tile whose victim is dirty while the write-back
  // buffer waits for AWREADY: two replay, the third waits in the request
  // register, and all three finish after the write-back's B.
  task automatic hazard_replay_overrun();
    zsa_command evicting;
    zsa_command loads [3];
    longint     reopened;

    void'(issue(0, 1'b1, 3, 245, 0, STYLE_CLEARED));
    void'(issue(1, 1'b1, 3, 245, 1, STYLE_CLEARED));
    wait_closed();
    preload_tile(3, 245, 2, STYLE_MIXED);
    preload_tile(3, 245, 3, STYLE_MIXED);
    reopened = cycle + 402;
    u_l2.hold_awready(cycle + 2, 400);
    evicting = issue(3, 1'b0, 3, 245, 2);
    wait_done(evicting);
    for (int core = 0; core < 3; core++)
      loads[core] = issue(core, 1'b0, 3, 245, 3);
    wait_idle();
    foreach (loads[core]) begin
      $display("hazards: %s done %0d cycles after AWREADY rose", loads[core].name(), loads[core].done_cycle - reopened);
      if (loads[core].done_cycle < reopened)
        report_error($sformatf("%s finished while the write-back of its dirty victim waited for AWREADY",
                               loads[core].name()));
    end
  endtask

  // Both ways reserved by fills for two loads, and two LOOKUPs of a third
  // tile of the set hold both replay entries while the fills return
  task automatic hazard_no_victim(int set, int latency);
    zsa_command loads [4];
    for (int tile = 0; tile < 3; tile++)
      preload_tile(3, set, tile, STYLE_SMALL);
    u_l2.header_read_extra = latency;
    loads[0] = issue(0, 1'b0, 3, set, 0);
    loads[1] = issue(1, 1'b0, 3, set, 1);
    wait_cycles(24);
    u_l2.header_read_extra = 0;
    loads[2] = issue(2, 1'b0, 3, set, 2);
    loads[3] = issue(3, 1'b0, 3, set, 2);
    wait_idle();
  endtask

  // A store's CLOSE of the line in way 1 while way 0 is reserved by a slow
  // fill, and a probe or a LOOKUP replay of a third tile of the set waiting
  // to read in the CLOSE's decide cycle. The third tile's load is offered a
  // number of cycles (lead) before the store's last link beat, so that its
  // OPEN and LOOKUP move across the CLOSE. With hold set the write-back
  // buffer is kept busy by a dirty line of another set, so the LOOKUP
  // replays on its dirty victim. A later load of the stored tile must get
  // the CLOSE's line, from the cache or from the write-back.
  task automatic hazard_decide(int set, int lead, bit hold);
    zsa_command store;
    preload_tile(3, set, 0, STYLE_MIXED);
    preload_tile(3, set, 3, STYLE_MIXED);
    if (hold) begin
      void'(issue(0, 1'b1, 3, set + 1, 0, STYLE_CLEARED));
      void'(issue(1, 1'b1, 3, set + 1, 1, STYLE_CLEARED));
      wait_closed();
      preload_tile(3, set + 1, 2, STYLE_MIXED);
    end
    u_l2.header_read_extra = 300;
    void'(issue(0, 1'b0, 3, set, 0));
    wait_cycles(20);
    u_l2.header_read_extra = 0;
    void'(issue(1, 1'b1, 3, set, 1, STYLE_CLEARED));
    wait_cycles(30);
    if (hold) begin
      u_l2.hold_awready(cycle + 2, 400);
      void'(issue(1, 1'b0, 3, set + 1, 2));
    end
    store = issue(2, 1'b1, 3, set, 1, STYLE_CLEARED);
    while (!(store.accepted && (u_links.stores[2].size() == 0 || u_links.store_beat[2] >= TILE_BEATS - lead)))
      @(negedge clk);
    void'(issue(3, 1'b0, 3, set, 3));
    wait_done(store);
    void'(issue(1, 1'b0, 3, set, 1));
    wait_idle();
  endtask

  // Loads of cached tiles on every channel at once, so that the header's
  // request register is taken and refilled in consecutive cycles
  task automatic hazard_back_to_back();
    for (int core = 0; core < 4; core++)
      void'(issue(core, 1'b1, 3, 60 + core, 2, STYLE_SPARSE));
    wait_closed();
    for (int round = 0; round < 4; round++)
      for (int core = 0; core < 4; core++)
        void'(issue(core, 1'b0, 3, 60 + (core + round) % 4, 2));
    wait_idle();
  endtask

  task automatic run_hazards();
    write_descriptor(3, surface_d);

    for (int offset = 24; offset <= 48; offset++)
      hazard_release(offset);

    for (int round = 0; round < 15; round++)
      hazard_join(round, 10 - 4 * round);

    void'(issue(1, 1'b1, 3, 240, 1, STYLE_SMALL));
    preload_tile(3, 241, 0, STYLE_RAW);
    wait_closed();
    for (int spacing = 0; spacing < 3; spacing++)
      hazard_hit_replay(spacing);

    hazard_replay_overrun();

    hazard_no_victim(250, 60);
    hazard_no_victim(251, 120);

    for (int lead = 0; lead < 24; lead++)
      hazard_decide(100 + lead, lead, 0);
    for (int lead = 0; lead < 16; lead++)
      hazard_decide(160 + 2 * lead, lead, 1);

    hazard_back_to_back();
  endtask

  // ===========================================================================
  // Downlink banks
  // ===========================================================================

  // Channel 2's raw tile takes the east bank on 128 consecutive cycles. A hit
  // for channel 3 meets it and waits in the top's hold register, which stops
  // the header's response port, so channel 0's hit waits behind it. Each
  // channel's HIT_MAX then holds the round trip of its one LOOKUP.
  task automatic run_downlink();
    zsa_command  stream;
    zsa_command  east;
    zsa_command  west;
    logic [31:0] east_trip;
    logic [31:0] west_trip;

    if (tests[0] != "downlink")
      report_error("downlink must be the first test of its run, since HIT_MAX counts from reset");
    write_descriptor(3, surface_d);
    preload_tile(3, 100, 0, STYLE_RAW);
    void'(issue(3, 1'b1, 3, 101, 0, STYLE_MIXED));
    void'(issue(0, 1'b1, 3, 102, 0, STYLE_MIXED));
    wait_closed();

    clear_port_marks();
    stream = issue(2, 1'b0, 3, 100, 0);
    wait_r_beats(2, 8);
    east = issue(3, 1'b0, 3, 101, 0);
    wait_cycles(2);
    west = issue(0, 1'b0, 3, 102, 0);
    wait_idle();
    reg_read(channel_register(3, CH_HIT_MAX), east_trip);
    reg_read(channel_register(0, CH_HIT_MAX), west_trip);

    $display("downlink: channel 2 R beats %0d, longest back-to-back run %0d, cycles %0d to %0d", r_beats[2],
             r_longest[2], r_first[2], r_last[2]);
    $display("downlink: channel 3 load accepted at %0d, first block AR at %0d, round trip %0d cycles",
             east.accept_cycle, ar_first[3], east_trip[15:0]);
    $display("downlink: channel 0 load accepted at %0d, first block AR at %0d, round trip %0d cycles",
             west.accept_cycle, ar_first[0], west_trip[15:0]);
    if (r_beats[2] != TILE_BEATS || r_longest[2] != TILE_BEATS)
      report_error($sformatf("bench: channel 2's R beats ran %0d back to back of %0d, expected all %0d",
                             r_longest[2], r_beats[2], TILE_BEATS));
    if (east.accept_cycle > r_first[2] + 16)
      report_error("bench: channel 3's load came too late to meet channel 2's R beats");
    if (ar_first[3] <= r_last[2] || ar_first[0] <= r_last[2])
      report_error($sformatf("block reads of channels 3 and 0 at %0d and %0d, before channel 2's last R beat at %0d",
                             ar_first[3], ar_first[0], r_last[2]));
    if (ar_first[3] > ar_first[0])
      report_error($sformatf("channel 0's first block read at %0d came before channel 3's at %0d, whose LINE was older",
                             ar_first[0], ar_first[3]));
  endtask

  // ===========================================================================
  // Write stage full while a read request waits
  // ===========================================================================

  // A store of 6 to 9 compressed blocks with AWREADY held low fills channel
  // 1's write queue and write stage, and the load behind it then offers its
  // LOOKUP or READs while the write stage has no room. Neither may be lost or
  // sent twice, and every block read must be on AR before AWREADY rises.
  task automatic run_write_queue();
    write_descriptor(3, surface_d);
    for (int round = 0; round < 8; round++) begin
      zsa_command store;
      zsa_command load;
      int         blocks;
      int         waiting;
      longint     reopened;
      blocks = 6 + round % 4;
      preload_tile(3, 180 + round, 1, (round < 4) ? STYLE_MIXED : STYLE_RAW);
      store = make_command(1, 1'b1, 3, 180 + round, 0, STYLE_CLEARED);
      for (int block = 0; block < blocks; block++)
        store.pixels[block] = make_block(KIND_C8_CONST, sb.active[3].clear);
      reopened = cycle + 302;
      u_l2.hold_awready(cycle + 2, 300);
      u_links.issue[1].push_back(store);
      load = issue(1, 1'b0, 3, 180 + round, 1);
      while (cycle < reopened - 1)
        @(negedge clk);
      waiting = 0;
      foreach (sb.reads[1][index])
        if (sb.reads[1][index].command == load)
          waiting++;
      if (!load.accepted || waiting != 0)
        report_error($sformatf("%s has %0d block reads waiting when AWREADY rises, behind %0d writes of its channel",
                               load.name(), waiting, blocks));
      wait_idle();
      $display("write_queue: %0d-block store done %0d and load done %0d cycles after the store's acceptance", blocks,
               store.done_cycle - store.accept_cycle, load.done_cycle - store.accept_cycle);
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================

  // Each test has its own process, which keeps the generated simulation code
  // small. A run names one test or several, separated by commas, which then
  // follow each other in the order given on one reset.
  string known_tests [17] = '{"workload", "header_hit", "forms", "order", "slots", "evict", "uplink", "core_reset",
                               "reg_reset", "errors", "descriptor", "flush", "hazards", "downlink", "write_queue",
                               "reg_core_reset", "reg_port_reset"};
  string tests [$];
  int    current_test = -1;
  int    completed;

  function automatic int test_number(string name);
    foreach (known_tests[index])
      if (known_tests[index] == name)
        return index;
    return -1;
  endfunction

  function automatic void split_tests(string names);
    int from;
    from = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        tests.push_back(names.substr(from, index - 1));
        from = index + 1;
      end
    end
  endfunction

  initial begin
    logic [31:0] identity_at_end;
    bit          checked_errors;

    void'($value$plusargs("test=%s", test_name));
    split_tests(test_name);
    sb = new;
    power_on_reset();
    last_progress = cycle;
    reg_read(REG_ID, identity);
    if (identity[31:16] != 16'h5A5A || identity[15:0] < 16 || identity[15:0] > 48 || identity[1:0] != 0)
      report_error($sformatf("ID register reads %h", identity));
    slice_entries = int'(identity[15:0]) / 4;
    checked_errors = 0;
    foreach (tests[index]) begin
      if (test_number(tests[index]) < 0) begin
        report_error($sformatf("unknown test %s", tests[index]));
        tests.delete();
        break;
      end
      if (tests[index] == "errors")
        checked_errors = 1;
    end
    foreach (tests[index]) begin
      current_test = test_number(tests[index]);
      while (completed == index)
        @(negedge clk);
      wait_idle();
    end
    current_test = -1;

    finish_run(!checked_errors);
    reg_read(REG_ID, identity_at_end);
    if (identity_at_end != identity)
      report_error($sformatf("ID register reads %h at the end of the run, %h at the start", identity_at_end, identity));

    $display("%s: %0d cycles, %0d commands, %0d ld beats, %0d AR, %0d AW, %0d register accesses", test_name, cycle,
             sb.accepted_count, u_links.ld_beats, u_monitor.ar_count, u_monitor.aw_count, u_reg.accesses);
    if (error_count != 0) begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Each cap counts from the start of its test
  initial begin
    wait (current_test == 0);
    cycle_cap = cycle + 12000;
    run_workload();
    completed++;
  end

  initial begin
    wait (current_test == 1);
    cycle_cap = cycle + 20000;
    run_header_hit();
    completed++;
  end

  initial begin
    wait (current_test == 2);
    cycle_cap = cycle + 30000;
    run_forms();
    completed++;
  end

  initial begin
    wait (current_test == 3);
    // the same-cycle pairs take a round for every entry index of a channel
    cycle_cap = cycle + 7500 * slice_entries;
    run_order();
    completed++;
  end

  initial begin
    wait (current_test == 4);
    cycle_cap = cycle + 20000;
    run_slots();
    completed++;
  end

  initial begin
    wait (current_test == 5);
    cycle_cap = cycle + 60000;
    run_evict();
    completed++;
  end

  initial begin
    wait (current_test == 6);
    cycle_cap = cycle + 30000;
    run_uplink();
    completed++;
  end

  initial begin
    wait (current_test == 7);
    cycle_cap = cycle + 30000;
    run_core_reset();
    completed++;
  end

  initial begin
    wait (current_test == 8);
    cycle_cap = cycle + 30000;
    run_reg_reset();
    completed++;
  end

  initial begin
    wait (current_test == 9);
    cycle_cap = cycle + 30000;
    run_errors();
    completed++;
  end

  initial begin
    wait (current_test == 10);
    cycle_cap = cycle + 30000;
    run_descriptor();
    completed++;
  end

  initial begin
    wait (current_test == 11);
    cycle_cap = cycle + 30000;
    run_flush();
    completed++;
  end

  initial begin
    wait (current_test == 12);
    cycle_cap = cycle + 120000;
    run_hazards();
    completed++;
  end

  initial begin
    wait (current_test == 13);
    cycle_cap = cycle + 10000;
    run_downlink();
    completed++;
  end

  initial begin
    wait (current_test == 14);
    cycle_cap = cycle + 10000;
    run_write_queue();
    completed++;
  end

  initial begin
    wait (current_test == 15);
    cycle_cap = cycle + 40000;
    run_reg_core_reset();
    completed++;
  end

  initial begin
    wait (current_test == 16);
    cycle_cap = cycle + 20000;
    run_reg_port_reset();
    completed++;
  end

endmodule
