// -----------------------------------------------------------------------------
// zsa_cmd_queue.sv : command acceptance, entry list, OPEN and queue
// -----------------------------------------------------------------------------

module zsa_cmd_queue
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Command link
  input  logic                  link_cmd_valid,
  output logic                  link_cmd_ready,
  input  logic                  link_cmd_op,
  input  logic [1:0]            link_cmd_surface,
  input  logic [7:0]            link_cmd_tile_x,
  input  logic [7:0]            link_cmd_tile_y,

  // Active descriptors
  input  logic [4*28-1:0]       desc_depth,
  input  logic [4*35-1:0]       desc_header,
  input  logic [4*9-1:0]        desc_pitch,
  input  logic [4*32-1:0]       desc_clear,

  // Entry returned by FREE
  input  logic                  free_valid,
  input  logic [ENTRY_BITS-1:0] free_entry,

  // OPEN lane
  output logic                  open_valid,
  output logic                  open_store,
  output logic [ENTRY_BITS-1:0] open_entry,
  output logic [34:0]           open_line,

  // Queue head, taken by a staging slot
  output logic                  head_valid,
  output logic                  head_store,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [34:0]           head_line,
  output logic [27:0]           head_tile_base,
  output logic [31:0]           head_clear,
  input  logic                  head_pop,

  // Counters
  output logic                  command_accepted,
  output logic [3:0]            free_entries
);

  localparam int RECORD_BITS = 1 + ENTRY_BITS + 35 + 28 + 32;
  localparam int COUNT_BITS  = ENTRY_BITS + 1;

  logic                     take;
  logic                     accepted;
  logic                     accepted_op;
  logic [1:0]               accepted_surface;
  logic [7:0]               accepted_tile_x;
  logic [7:0]               accepted_tile_y;

  logic [SLICE_ENTRIES-1:0] free_level;
  logic [SLICE_ENTRIES-1:0] free_level_next;
  logic                     spare;
  logic [SLICE_ENTRIES-1:0] entry_free;
  logic [ENTRY_BITS-1:0]    alloc_entry;

  // ===========================================================================
  // Command port and credits
  // ===========================================================================

  // The port reaches only the ready register, the accepted flag and the
  // command register, which takes the link every cycle and is read only in
  // the cycle after a transfer.
  assign take = link_cmd_valid && link_cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= take;
    end
  end

  always_ff @(posedge clk) begin
    accepted_op      <= link_cmd_op;
    accepted_surface <= link_cmd_surface;
    accepted_tile_x  <= link_cmd_tile_x;
    accepted_tile_y  <= link_cmd_tile_y;
  end

  // Credits are a thermometer code that takes a transfer off one cycle late,
  // from the accepted flag: bit k is set while more than k entries are free
  // or were taken in the last cycle. Ready looks one cycle ahead: it stays
  // high only if a credit is left after this cycle's transfer, which needs
  // the port itself only when exactly one entry is free.
  always_comb begin
    free_level_next = free_level;
    if (accepted && !free_valid) begin
      free_level_next = {1'b0, free_level[SLICE_ENTRIES-1:1]};
    end else if (free_valid && !accepted) begin
      free_level_next = {free_level[SLICE_ENTRIES-2:0], 1'b1};
    end
  end

  assign spare = accepted ? free_level[2] : free_level[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_level     <= '1;
      link_cmd_ready <= 1'b0;
    end else begin
      free_level     <= free_level_next;
      link_cmd_ready <= free_valid || spare || (link_cmd_ready && !link_cmd_valid);
    end
  end

  always_comb begin
    free_entries = 4'd0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      free_entries = free_entries + 4'(free_level[i]);
    end
    free_entries = free_entries - 4'(accepted);
  end

  assign command_accepted = accepted;

  // ===========================================================================
  // Free entry list
  // ===========================================================================

  always_comb begin
    alloc_entry = '0;
    for (int i = SLICE_ENTRIES - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        alloc_entry = ENTRY_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_free <= '1;
    end else begin
      for (int i = 0; i < SLICE_ENTRIES; i++) begin
        if (free_valid && free_entry == ENTRY_BITS'(i)) begin
          entry_free[i] <= 1'b1;
        end else if (accepted && alloc_entry == ENTRY_BITS'(i)) begin
          entry_free[i] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Addresses and OPEN
  // ===========================================================================

  logic [27:0] open_tile_base;
  logic [31:0] open_clear;

  zsa_addr_gen u_addr_gen (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (accepted),
    .in_store      (accepted_op == OP_STORE),
    .in_entry      (alloc_entry),
    .in_surface    (accepted_surface),
    .in_tile_x     (accepted_tile_x),
    .in_tile_y     (accepted_tile_y),
    .desc_depth    (desc_depth),
    .desc_header   (desc_header),
    .desc_pitch    (desc_pitch),
    .desc_clear    (desc_clear),
    .out_valid     (open_valid),
    .out_store     (open_store),
    .out_entry     (open_entry),
    .out_line      (open_line),
    .out_tile_base (open_tile_base),
    .out_clear     (open_clear)
  );

  // ===========================================================================
  // Command queue
  // ===========================================================================

  logic [ENTRY_BITS-1:0]  write_pointer;
  logic [ENTRY_BITS-1:0]  read_pointer;
  logic [COUNT_BITS-1:0]  queued;
  logic [RECORD_BITS-1:0] record [SLICE_ENTRIES];

  for (genvar i = 0; i < SLICE_ENTRIES; i++) begin : g_record
    zsa_channel_register_bank #(
      .WIDTH (RECORD_BITS)
    ) u_record (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (open_valid && write_pointer == ENTRY_BITS'(i)),
      .d       ({open_store, open_entry, open_line, open_tile_base, open_clear}),
      .q       (record[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queued        <= '0;
    end else begin
      if (open_valid) begin
        write_pointer <= (write_pointer == ENTRY_BITS'(SLICE_ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (head_pop) begin
        read_pointer <= (read_pointer == ENTRY_BITS'(SLICE_ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
      end
      queued        <= queued + COUNT_BITS'(open_valid) - COUNT_BITS'(head_pop);
    end
  end

  assign head_valid = queued != '0;
  assign {head_store, head_entry, head_line, head_tile_base, head_clear} = record[read_pointer];

endmodule
