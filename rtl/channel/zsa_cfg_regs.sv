// -----------------------------------------------------------------------------
// zsa_cfg_regs.sv : channel descriptors, status and counters
// -----------------------------------------------------------------------------

module zsa_cfg_regs
  import zsa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Register bus
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [7:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,

  // Active descriptors, surface s in slice s
  output logic [4*28-1:0]     desc_depth,
  output logic [4*35-1:0]     desc_header,
  output logic [4*9-1:0]      desc_pitch,
  output logic [4*32-1:0]     desc_clear,

  // Events
  input  logic                read_error,
  input  logic                write_error,
  input  logic [39:0]         error_addr,
  input  logic                framing_error,
  input  logic                hit_valid,
  input  logic [15:0]         hit_cycles,
  input  logic                command_accepted,
  input  logic                command_closed,
  input  logic [3:0]          free_entries
);

  localparam logic [7:0] ADDR_STATUS      = 8'h20;
  localparam logic [7:0] ADDR_ERR_ADDR_LO = 8'h21;
  localparam logic [7:0] ADDR_ERR_ADDR_HI = 8'h22;
  localparam logic [7:0] ADDR_HIT_MAX     = 8'h23;
  localparam logic [7:0] ADDR_CREDITS     = 8'h24;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  logic [2:0]  status;
  logic [39:0] status_addr;
  logic [15:0] hit_max;
  logic        hit_sample_valid;
  logic [15:0] hit_sample;
  logic [3:0]  open_commands;

  logic [4*20-1:0] staged_depth_lo;
  logic [4*8-1:0]  staged_depth_hi;
  logic [4*27-1:0] staged_header_lo;
  logic [4*8-1:0]  staged_header_hi;
  logic [4*9-1:0]  staged_pitch;
  logic [4*32-1:0] staged_clear;

  logic [31:0] read_value;

  // ===========================================================================
  // Request register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      request_write <= cfg_write;
      request_addr  <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  // ===========================================================================
  // Surface descriptors
  // ===========================================================================

  // Reset writes zeros through the gated banks, so the clock gates are
  // enabled while rst_n is low.
  for (genvar s = 0; s < SURFACES; s++) begin : g_surface
    logic [7:0] word_base;
    logic [5:0] field_write;
    logic       activate;

    assign word_base = 8'(8 * s);

    for (genvar k = 0; k < 6; k++) begin : g_field
      assign field_write[k] = request_valid && request_write && (request_addr == word_base + 8'(k));
    end

    assign activate = field_write[5];

    zsa_channel_register_bank #(
      .WIDTH (20)
    ) u_depth_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[0] || !rst_n),
      .d       (rst_n ? request_wdata[31:12] : 20'd0),
      .q       (staged_depth_lo[20*s +: 20])
    );

    zsa_channel_register_bank #(
      .WIDTH (8)
    ) u_depth_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[1] || !rst_n),
      .d       (rst_n ? request_wdata[7:0] : 8'd0),
      .q       (staged_depth_hi[8*s +: 8])
    );

    zsa_channel_register_bank #(
      .WIDTH (27)
    ) u_header_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[2] || !rst_n),
      .d       (rst_n ? request_wdata[31:5] : 27'd0),
      .q       (staged_header_lo[27*s +: 27])
    );

    zsa_channel_register_bank #(
      .WIDTH (8)
    ) u_header_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[3] || !rst_n),
      .d       (rst_n ? request_wdata[7:0] : 8'd0),
      .q       (staged_header_hi[8*s +: 8])
    );

    zsa_channel_register_bank #(
      .WIDTH (9)
    ) u_pitch (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[4] || !rst_n),
      .d       (rst_n ? request_wdata[8:0] : 9'd0),
      .q       (staged_pitch[9*s +: 9])
    );

    zsa_channel_register_bank #(
      .WIDTH (32)
    ) u_clear (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (field_write[5] || !rst_n),
      .d       (rst_n ? request_wdata : 32'd0),
      .q       (staged_clear[32*s +: 32])
    );

    // Writing the clear value makes the whole descriptor active, clear included
    zsa_channel_register_bank #(
      .WIDTH (28 + 35 + 9 + 32)
    ) u_active (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (activate || !rst_n),
      .d       (rst_n ? {staged_depth_hi[8*s +: 8], staged_depth_lo[20*s +: 20],
                         staged_header_hi[8*s +: 8], staged_header_lo[27*s +: 27],
                         staged_pitch[9*s +: 9], request_wdata}
                      : 104'd0),
      .q       ({desc_depth[28*s +: 28], desc_header[35*s +: 35],
                 desc_pitch[9*s +: 9], desc_clear[32*s +: 32]})
    );
  end

  // ===========================================================================
  // Status and first error address
  // ===========================================================================

  logic [2:0] status_clear;
  logic [2:0] status_kept;

  assign status_clear = (request_valid && request_write && request_addr == ADDR_STATUS)
                        ? request_wdata[2:0] : 3'b000;
  assign status_kept  = status & ~status_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status      <= 3'b000;
      status_addr <= 40'd0;
    end else begin
      status <= status_kept | {framing_error, write_error, read_error};
      if ((read_error || write_error) && status_kept[1:0] == 2'b00) begin
        status_addr <= error_addr;
      end
    end
  end

  // ===========================================================================
  // Header round trip maximum
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_sample_valid <= 1'b0;
      hit_max          <= 16'd0;
    end else begin
      hit_sample_valid <= hit_valid;
      if (hit_sample_valid && hit_sample > hit_max) begin
        hit_max <= hit_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      hit_sample <= hit_cycles;
    end
  end

  // ===========================================================================
  // Commands accepted and not closed
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_commands <= 4'd0;
    end else if (command_accepted && !command_closed) begin
      open_commands <= open_commands + 4'd1;
    end else if (command_closed && !command_accepted) begin
      open_commands <= open_commands - 4'd1;
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    logic [1:0] surface;
    surface    = request_addr[4:3];
    read_value = 32'd0;
    if (request_addr[7:5] == 3'b000) begin
      case (request_addr[2:0])
        3'd0:    read_value = {staged_depth_lo[20*surface +: 20], 12'd0};
        3'd1:    read_value = {24'd0, staged_depth_hi[8*surface +: 8]};
        3'd2:    read_value = {staged_header_lo[27*surface +: 27], 5'd0};
        3'd3:    read_value = {24'd0, staged_header_hi[8*surface +: 8]};
        3'd4:    read_value = {23'd0, staged_pitch[9*surface +: 9]};
        3'd5:    read_value = staged_clear[32*surface +: 32];
        default: read_value = 32'd0;
      endcase
    end else begin
      case (request_addr)
        ADDR_STATUS:      read_value = {29'd0, status};
        ADDR_ERR_ADDR_LO: read_value = status_addr[31:0];
        ADDR_ERR_ADDR_HI: read_value = {24'd0, status_addr[39:32]};
        ADDR_HIT_MAX:     read_value = {16'd0, hit_max};
        ADDR_CREDITS:     read_value = {16'd0, 4'd0, open_commands, 4'd0, free_entries};
        default:          read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (request_valid && !request_write) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
