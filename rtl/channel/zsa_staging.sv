// -----------------------------------------------------------------------------
// zsa_staging.sv : two-slot staging buffer with four requesters
// -----------------------------------------------------------------------------

module zsa_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Downlink write, always granted
  input  logic         dn_write,
  input  logic [7:0]   dn_addr,
  input  logic [255:0] dn_data,

  // Write prefetch read
  input  logic         pack_read,
  input  logic [7:0]   pack_addr,
  output logic         pack_grant,

  // Load-link read
  input  logic         unpack_read,
  input  logic [7:0]   unpack_addr,
  output logic         unpack_grant,

  // Store-link write
  input  logic         st_write,
  input  logic [7:0]   st_addr,
  input  logic [255:0] st_data,
  output logic         st_grant,

  // Registered read data, valid two cycles after a read grant
  output logic [255:0] read_data
);

  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_addr;
  logic [255:0] sram_wdata;
  logic [255:0] sram_rdata;
  logic         read_pending;

  // ===========================================================================
  // Fixed priority
  // ===========================================================================

  assign pack_grant   = pack_read && !dn_write;
  assign unpack_grant = unpack_read && !dn_write && !pack_read;
  assign st_grant     = st_write && !dn_write && !pack_read && !unpack_read;

  assign sram_ce = dn_write || pack_read || unpack_read || st_write;
  assign sram_we = dn_write || st_grant;

  always_comb begin
    if (dn_write) begin
      sram_addr = dn_addr;
    end else if (pack_read) begin
      sram_addr = pack_addr;
    end else if (unpack_read) begin
      sram_addr = unpack_addr;
    end else begin
      sram_addr = st_addr;
    end
  end

  assign sram_wdata = dn_write ? dn_data : st_data;

  // ===========================================================================
  // Macros, one 64-bit quarter of the word each
  // ===========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_sram
    zsa_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata[64*k +: 64]),
      .rdata (sram_rdata[64*k +: 64])
    );
  end

  // ===========================================================================
  // Read data register
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_ce && !sram_we;
    end
  end

  zsa_channel_register_bank #(
    .WIDTH (256)
  ) u_read_data (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_pending),
    .d       (sram_rdata),
    .q       (read_data)
  );

endmodule
