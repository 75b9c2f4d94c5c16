// -----------------------------------------------------------------------------
// zsa_tb_reg_master.sv : four-phase register-port master
// -----------------------------------------------------------------------------

module zsa_tb_reg_master (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        rst_n,
  output logic        reg_req,
  input  logic        reg_ack,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import zsa_tb_pkg::*;

  int  ack_timeout = 4000;
  int  ack_hold;
  int  accesses;
  int  reg_reset_cycles;
  int  core_reset_cycles;
  int  core_release_cycles;
  bit  req_seen;
  bit  ack_seen;
  bit  stray_request;

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  // ===========================================================================
  // Accesses, served in order; one is aborted when reg_rst_n is asserted during it
  // ===========================================================================

  reg_request requests [$];

  initial begin
    forever begin
      reg_request request;
      int         waited;

      while (requests.size() == 0)
        @(posedge reg_clk);
      request = requests.pop_front();

      while (!reg_rst_n || reg_ack)
        @(posedge reg_clk);
      reg_we    <= request.write;
      reg_addr  <= request.address;
      reg_wdata <= request.data;
      reg_req   <= 1'b1;
      request.raised_cycle = cycle;

      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited == ack_timeout)
          report_error($sformatf("register %s at %h: no ack after %0d reg_clk cycles",
                                 request.write ? "write" : "read", request.address, waited));
      end while (reg_rst_n && !reg_ack);

      if (!reg_rst_n) begin
        reg_req <= 1'b0;
        request.aborted = 1;
      end else begin
        request.read_data    = reg_rdata;
        request.acknowledged = 1;
        repeat (ack_hold)
          @(posedge reg_clk);
        reg_req <= 1'b0;
        progress();
        accesses++;
        do
          @(posedge reg_clk);
        while (reg_rst_n && reg_ack);
        if (!reg_rst_n)
          request.aborted = 1;
      end
      request.done = 1;
    end
  end

  // ===========================================================================
  // A request raised and dropped while reg_rst_n is low, which the port ignores
  // ===========================================================================

  task automatic request_in_reset(bit write, logic [11:0] address, logic [31:0] data, int cycles);
    if (reg_rst_n || reg_req)
      report_error("bench: a request in reset needs reg_rst_n low and the port idle");
    stray_request = 1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    repeat (cycles) @(posedge reg_clk);
    reg_req <= 1'b0;
    @(posedge reg_clk);
    stray_request = 0;
  endtask

  // ===========================================================================
  // Handshake checks
  // ===========================================================================

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_cycles++;
      if (!stray_request)
        reg_req <= 1'b0;
    end else begin
      reg_reset_cycles = 0;
    end
    if (!rst_n) begin
      core_reset_cycles++;
      core_release_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_release_cycles++;
    end

    if (reset_checks && reg_reset_cycles >= 2 && reg_ack)
      report_error("reg_ack high while reg_rst_n is asserted");
    if (reset_checks && core_reset_cycles >= 2 && reg_ack)
      report_error("reg_ack high while the core domain is in reset");
    if (reset_checks && reg_rst_n) begin
      if (reg_ack && !ack_seen && !req_seen)
        report_error("reg_ack rose with no request");
      if (!reg_ack && ack_seen && req_seen && rst_n && core_release_cycles > 3)
        report_error("reg_ack fell before the request was withdrawn");
    end
    req_seen = reg_req;
    ack_seen = reg_ack;
  end

endmodule
