// -----------------------------------------------------------------------------
// zsa_fill.sv : header fill buffers, L2 reads and waiting LOOKUPs
// -----------------------------------------------------------------------------

module zsa_fill
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [LINE_BITS-1:0]  query_line,
  output logic                  query_match,
  output logic [1:0]            query_index,
  output logic [1:0]            query_reserved,
  output logic                  free_available,
  output logic [1:0]            free_index,

  input  logic                  alloc_valid,
  input  logic                  alloc_way,

  input  logic                  join_valid,
  input  logic [1:0]            join_index,
  input  logic [1:0]            join_channel,
  input  logic [ENTRY_BITS-1:0] join_entry,

  input  logic                  wb_busy,
  input  logic [LINE_BITS-1:0]  wb_line,

  output logic                  write_valid,
  output logic [7:0]            write_set,
  output logic                  write_way,
  output logic [26:0]           write_tag,
  output logic [DATA_BITS-1:0]  write_data,
  input  logic                  write_take,

  output logic                  line_valid,
  input  logic                  line_ready,
  output logic [1:0]            line_channel,
  output logic [ENTRY_BITS-1:0] line_entry,
  output logic [DATA_BITS-1:0]  line_data,

  output logic                  mem_ar_valid,
  input  logic                  mem_ar_ready,
  output logic [ADDR_BITS-1:0]  mem_ar_addr,
  input  logic                  mem_r_valid,
  input  logic [DATA_BITS-1:0]  mem_r_data,
  input  logic [1:0]            mem_r_resp,

  output logic                  error_event,
  output logic [ADDR_BITS-1:0]  error_address
);

  localparam int FILLS = 4;
  localparam int N     = TRACKER_ENTRIES;
  localparam int S     = SLICE_ENTRIES;

  // Fill buffers
  logic [FILLS-1:0]                 busy;
  logic [LINE_BITS-1:0]             line [FILLS];
  logic [LINE_BITS-1:0]             write_line;
  logic [FILLS-1:0]                 way;
  logic [FILLS-1:0]                 requested;
  logic [FILLS-1:0]                 returned;
  logic [FILLS-1:0]                 written;
  logic [DATA_BITS-1:0]             data [FILLS];
  logic [FILLS-1:0]                 data_clk;
  logic [FILLS-1:0]                 waited;
  logic [FILLS-1:0]                 release_now;

  // Order of outstanding reads
  logic [1:0]                       order [FILLS];
  logic [1:0]                       order_head;
  logic [1:0]                       order_tail;
  logic [1:0]                       return_index;

  // Waiting LOOKUPs
  logic [N-1:0]                     waiting;
  logic [1:0]                       wait_index [N];
  logic [N-1:0]                     join_now;
  logic [N-1:0]                     line_pick;
  logic [1:0]                       line_index;

  // Read request
  logic                             ar_load;
  logic                             ar_found;
  logic [1:0]                       ar_index;
  logic [1:0]                       write_index;

  // ===========================================================================
  // Compare-stage queries
  // ===========================================================================

  // A buffer holds its line until every waiter has its LINE, so a LOOKUP of
  // a line still being answered joins rather than starting a second fill.
  always_comb begin
    query_match    = 1'b0;
    query_index    = '0;
    query_reserved = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (busy[f] & (line[f] == query_line)) begin
        query_match = 1'b1;
        query_index = 2'(f);
      end
      if (busy[f] & !written[f] & (line[f][7:0] == query_line[7:0])) begin
        query_reserved[way[f]] = 1'b1;
      end
    end
  end

  always_comb begin
    free_available = 1'b0;
    free_index     = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      if (!busy[f]) begin
        free_available = 1'b1;
        free_index     = 2'(f);
      end
    end
  end

  // ===========================================================================
  // Buffer state
  // ===========================================================================

  for (genvar f = 0; f < FILLS; f++) begin : g_buffer
    assign release_now[f] = busy[f] & written[f] & !waited[f]
                          & !(join_valid & (join_index == 2'(f)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[f]      <= 1'b0;
        requested[f] <= 1'b0;
        returned[f]  <= 1'b0;
        written[f]   <= 1'b0;
      end else if (alloc_valid & (free_index == 2'(f))) begin
        busy[f]      <= 1'b1;
        requested[f] <= 1'b0;
        returned[f]  <= 1'b0;
        written[f]   <= 1'b0;
      end else begin
        if (release_now[f]) begin
          busy[f] <= 1'b0;
        end
        if (ar_load & (ar_index == 2'(f))) begin
          requested[f] <= 1'b1;
        end
        if (mem_r_valid & (return_index == 2'(f))) begin
          returned[f] <= 1'b1;
        end
        if (write_take & (write_index == 2'(f))) begin
          written[f] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_valid & (free_index == 2'(f))) begin
        line[f] <= query_line;
        way[f]  <= alloc_way;
      end
    end

    zsa_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (mem_r_valid & (return_index == 2'(f))),
      .test_enable (scan_en),
      .gated_clk   (data_clk[f])
    );

    logic [DATA_BITS-1:0] buffer_data;

    always_ff @(posedge data_clk[f]) begin
      buffer_data <= mem_r_data;
    end

    assign data[f] = buffer_data;
  end

  // ===========================================================================
  // L2 reads
  // ===========================================================================

  // A fill of a line whose write-back still waits for B is held back
  always_comb begin
    ar_found = 1'b0;
    ar_index = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      if (busy[f] & !requested[f] & !(wb_busy & (wb_line == line[f]))) begin
        ar_found = 1'b1;
        ar_index = 2'(f);
      end
    end
  end

  assign ar_load = ar_found & (!mem_ar_valid | mem_ar_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ar_valid <= 1'b0;
    end else if (ar_load) begin
      mem_ar_valid <= 1'b1;
    end else if (mem_ar_ready) begin
      mem_ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      mem_ar_addr <= {line[ar_index], 5'd0};
    end
  end

  // R beats come back in AR order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_head <= '0;
      order_tail <= '0;
    end else begin
      if (ar_load) begin
        order_tail <= order_tail + 2'd1;
      end
      if (mem_r_valid) begin
        order_head <= order_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      order[order_tail] <= ar_index;
    end
  end

  assign return_index  = order[order_head];
  assign error_event   = mem_r_valid & (mem_r_resp != RESP_OKAY);
  assign error_address = {line[return_index], 5'd0};

  // ===========================================================================
  // SRAM write of a returned line
  // ===========================================================================

  always_comb begin
    write_valid = 1'b0;
    write_index = '0;
    for (int f = FILLS - 1; f >= 0; f--) begin
      if (returned[f] & !written[f]) begin
        write_valid = 1'b1;
        write_index = 2'(f);
      end
    end
  end

  assign write_line = line[write_index];
  assign write_set  = write_line[7:0];
  assign write_tag  = write_line[LINE_BITS-1:8];
  assign write_way  = way[write_index];
  assign write_data = data[write_index];

  // ===========================================================================
  // Waiting LOOKUPs
  // ===========================================================================

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < S; i++) begin
        join_now[k*S+i] = join_valid & (join_channel == 2'(k)) & (join_entry == ENTRY_BITS'(i));
      end
    end
  end

  for (genvar e = 0; e < N; e++) begin : g_waiter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[e] <= 1'b0;
      end else if (join_now[e]) begin
        waiting[e] <= 1'b1;
      end else if (line_pick[e] & line_ready) begin
        waiting[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (join_now[e]) begin
        wait_index[e] <= join_index;
      end
    end
  end

  always_comb begin
    waited = '0;
    for (int e = 0; e < N; e++) begin
      if (waiting[e]) begin
        waited[wait_index[e]] = 1'b1;
      end
    end
  end

  // LINE goes out once the line is in the SRAM, from the buffer's copy
  always_comb begin
    line_pick    = '0;
    line_valid   = 1'b0;
    line_channel = '0;
    line_entry   = '0;
    line_index   = '0;
    for (int e = N - 1; e >= 0; e--) begin
      if (waiting[e] & written[wait_index[e]]) begin
        line_pick    = '0;
        line_pick[e] = 1'b1;
        line_valid   = 1'b1;
        line_channel = 2'(e / S);
        line_entry   = ENTRY_BITS'(e % S);
        line_index   = wait_index[e];
      end
    end
  end

  assign line_data = data[line_index];

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid & !free_available))
    else $error("fill allocated with no free fill buffer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(mem_r_valid & !(busy[return_index] & requested[return_index] & !returned[return_index])))
    else $error("header read data with no read outstanding");

endmodule
