// -----------------------------------------------------------------------------
// zsa_top_cfg_master.sv : register accesses on the partitions' cfg buses
// -----------------------------------------------------------------------------

module zsa_top_cfg_master
  import zsa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // From the register port (reg_clk domain)
  input  logic                                request_level,
  input  logic                                held_write,
  input  logic [REG_ADDR_BITS-1:0]            held_addr,
  input  logic [31:0]                         held_wdata,

  // To the register port
  output logic                                acknowledge_level,
  output logic [31:0]                         read_data,
  output logic                                core_ready,

  // Partition register buses: channels 0 to 3, then the header
  output logic [CHANNELS:0]                   cfg_valid,
  output logic                                cfg_write,
  output logic [CFG_ADDR_BITS-1:0]            cfg_addr,
  output logic [31:0]                         cfg_wdata,
  input  logic [CHANNELS:0][31:0]             cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5A5A_0000 + 32'(TRACKER_ENTRIES);

  // Partition read data is valid from the second cycle after cfg_valid and
  // held; it is sampled one cycle later than that.
  localparam int SAMPLE_STEP = 3;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ACCESS,
    DONE
  } state_e;

  state_e                     state;
  logic [1:0]                 step;
  logic                       request_sync;
  logic                       capture;
  logic                       command_clk;
  logic                       command_write;
  logic [REG_ADDR_BITS-1:0]   command_addr;
  logic [31:0]                command_wdata;

  logic                       aligned;
  logic                       in_descriptors;
  logic                       in_channel_window;
  logic                       in_header_window;
  logic                       is_id;
  logic [2:0]                 window;
  logic [CHANNELS-1:0]        window_channel;
  logic [CHANNELS:0]          target;
  logic [CHANNELS+1:0]        read_select;
  logic [CHANNELS+1:0]        read_select_next;
  logic [CFG_ADDR_BITS-1:0]   word_addr;
  logic                       bus_clk;
  logic                       sample;
  logic                       read_clk;
  logic [31:0]                read_value;

  // ===========================================================================
  // Request synchronizer and capture
  // ===========================================================================

  zsa_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // The held address and data have been stable since before the request
  // level rose, so they are taken in the cycle it is seen.
  assign capture = (state == IDLE) & request_sync;

  zsa_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= held_write;
    command_addr  <= held_addr;
    command_wdata <= held_wdata;
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================

  // Byte addresses: descriptors 0x000-0x07C, channel K at 0x100 * (K + 1),
  // header 0x800-0xBFC, ID at 0xC00. Unaligned addresses reach nothing.
  assign aligned           = command_addr[1:0] == 2'b00;
  assign window            = command_addr[10:8];
  assign in_descriptors    = aligned & (command_addr[11:7] == 5'b00000);
  assign in_channel_window = aligned & ~command_addr[11] & (window >= 3'd1) & (window <= 3'(CHANNELS));
  assign in_header_window  = aligned & (command_addr[11:10] == 2'b10);
  assign is_id             = command_addr == 12'hC00;

  for (genvar k = 0; k < CHANNELS; k++) begin : g_window
    assign window_channel[k] = in_channel_window & (window == 3'(k + 1));
  end

  // Descriptor writes go to every channel in one cycle; reads come from channel 0.
  // A write to a channel window's descriptor words is dropped, so that the four
  // channels' descriptors never differ.
  always_comb begin
    target = {in_header_window, window_channel};
    if (command_write && !command_addr[7]) begin
      target[CHANNELS-1:0] = '0;
    end
    if (in_descriptors) begin
      target[CHANNELS-1:0] = command_write ? '1 : CHANNELS'(1);
    end
  end

  always_comb begin
    read_select_next = {is_id, in_header_window, window_channel};
    if (in_descriptors) begin
      read_select_next[0] = 1'b1;
    end
  end

  always_comb begin
    if (in_header_window) begin
      word_addr = command_addr[9:2];
    end else if (in_descriptors) begin
      word_addr = {3'b000, command_addr[6:2]};
    end else begin
      word_addr = {2'b00, command_addr[7:2]};
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      step              <= '0;
      cfg_valid         <= '0;
      acknowledge_level <= 1'b0;
      core_ready        <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      cfg_valid  <= '0;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          cfg_valid <= target;
          step      <= '0;
          state     <= ACCESS;
        end
        ACCESS: begin
          step <= step + 2'd1;
          if (step == 2'(SAMPLE_STEP)) begin
            state <= DONE;
          end
        end
        DONE: begin
          acknowledge_level <= 1'b1;
          if (acknowledge_level && !request_sync) begin
            acknowledge_level <= 1'b0;
            state             <= IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // Bus registers
  // ===========================================================================

  zsa_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (state == DECODE),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_write   <= command_write;
    cfg_addr    <= word_addr;
    cfg_wdata   <= command_wdata;
    read_select <= read_select_next;
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  always_comb begin
    read_value = {32{read_select[CHANNELS+1]}} & ID_VALUE;
    for (int k = 0; k <= CHANNELS; k++) begin
      read_value = read_value | ({32{read_select[k]}} & cfg_rdata[k]);
    end
  end

  assign sample = (state == ACCESS) & (step == 2'(SAMPLE_STEP));

  zsa_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sample),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
