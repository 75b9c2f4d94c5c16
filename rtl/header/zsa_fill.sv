// -----------------------------------------------------------------------------
// zsa_fill.sv : header fill buffers, L2 reads and waiting LOOKUPs
// -----------------------------------------------------------------------------

module zsa_fill
  import zsa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  query_valid,
  input  logic                  query_lookup,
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
  output logic                  write_wait_next,

  output logic                  line_valid,
  output logic                  line_offer,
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
  logic [FILLS-1:0]                 data_enable;
  logic [FILLS-1:0]                 data_clk;
  logic [FILLS-1:0]                 waited;
  logic [FILLS-1:0]                 release_now;

  // Order of outstanding reads
  logic [1:0]                       order [FILLS];
  logic [1:0]                       order_head;
  logic [1:0]                       order_tail;
  logic [1:0]                       return_index;

  // Read data port register
  logic                             return_valid;
  logic [1:0]                       return_buffer;
  logic [1:0]                       return_resp;
  logic [FILLS-1:0]                 returned_next;
  logic [FILLS-1:0]                 written_next;

  // Waiting LOOKUPs
  logic [N-1:0]                     waiting;
  logic [N-1:0]                     answer;
  logic [N-1:0]                     answer_next;
  logic [FILLS-1:0]                 answered;
  logic [FILLS-1:0]                 answer_buffer;
  logic [N-1:0]                     answer_here;
  logic [1:0]                       wait_index [N];
  logic [N-1:0]                     join_offer;
  logic [N-1:0]                     join_target;
  logic                             join_late;
  logic [N-1:0]                     join_now;
  logic [N-1:0]                     line_pick;

  // Lowest set bit, as a one-hot vector. The OR of the bits below each one
  // is a parallel prefix, so the depth grows with the log of the width.
  function automatic logic [N-1:0] first_one(input logic [N-1:0] bits);
    logic [N-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < N; step = step * 2) begin
      for (int e = N - 1; e >= step; e--) begin
        prefix[e] = prefix[e] | prefix[e - step];
      end
    end
    first_one = bits & ~(prefix << 1);
  endfunction

  // Read request
  logic                             ar_load;
  logic                             ar_found;
  logic [1:0]                       ar_index;
  logic                             ar_pending;
  logic [1:0]                       ar_buffer;
  logic [LINE_BITS-1:0]             ar_line;
  logic [FILLS-1:0]                 write_ready;
  logic [FILLS-1:0]                 write_pick;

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
    // A buffer is kept while a LOOKUP of its line is in the compare stage,
    // since that LOOKUP may join it
    assign release_now[f] = busy[f] & written[f] & !waited[f]
                          & !(query_lookup & query_match & (query_index == 2'(f)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[f] <= 1'b0;
      end else if (alloc_valid & (free_index == 2'(f))) begin
        busy[f] <= 1'b1;
      end else if (release_now[f]) begin
        busy[f] <= 1'b0;
      end
    end

    // The flags of a free buffer are cleared, so an allocation sets busy alone
    always_ff @(posedge clk) begin
      if (!rst_n | !busy[f]) begin
        requested[f] <= 1'b0;
        returned[f]  <= 1'b0;
        written[f]   <= 1'b0;
      end else begin
        if (ar_load & (ar_buffer == 2'(f))) begin
          requested[f] <= 1'b1;
        end
        if (return_valid & (return_buffer == 2'(f))) begin
          returned[f] <= 1'b1;
        end
        if (write_take & write_pick[f]) begin
          written[f] <= 1'b1;
        end
      end
    end

    // A free buffer takes the line of every query, so that only busy waits
    // for the compare stage's decision
    always_ff @(posedge clk) begin
      if (query_valid & !busy[f] & (free_index == 2'(f))) begin
        line[f] <= query_line;
        way[f]  <= alloc_way;
      end
    end

    // A buffer with a read outstanding is clocked in every cycle up to its R
    // beat, so that mem_r_valid stays off the gate's enable. What it takes
    // from the R bus before the beat is never read, because the data is used
    // only once the buffer has returned.
    assign data_enable[f] = requested[f] & !returned[f] & !(return_valid & (return_buffer == 2'(f)));

    zsa_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable[f]),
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

  // A fill of a line whose write-back still waits for B is held back. The
  // buffer to read is picked a cycle ahead. The pick stays good, because a
  // write-back of a line that is being filled cannot start, and a buffer is
  // not picked again in the cycle after its read is loaded, since the AR
  // register is then full.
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_pending <= 1'b0;
    end else begin
      ar_pending <= ar_found;
    end
  end

  always_ff @(posedge clk) begin
    ar_buffer <= ar_index;
  end

  // A new read is loaded only into an empty AR register, so mem_ar_ready
  // reaches nothing but the valid flop
  assign ar_load = ar_pending & !mem_ar_valid;
  assign ar_line = line[ar_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ar_valid <= 1'b0;
    end else begin
      mem_ar_valid <= ar_load | (mem_ar_valid & !mem_ar_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      mem_ar_addr <= {ar_line, 5'd0};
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
      order[order_tail] <= ar_buffer;
    end
  end

  assign return_index = order[order_head];

  // The beat's data goes straight into its buffer. Its flags, response and
  // the write request follow from these registers a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= mem_r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_r_valid) begin
      return_buffer <= return_index;
      return_resp   <= mem_r_resp;
    end
  end

  assign error_event   = return_valid & (return_resp != RESP_OKAY);
  assign error_address = {line[return_buffer], 5'd0};

  // ===========================================================================
  // SRAM write of a returned line
  // ===========================================================================

  // Returned data still to be written in the next cycle closes the request
  // port for that cycle. The buffer to write is chosen a cycle ahead, so the
  // write request and its address come from registers.
  for (genvar f = 0; f < FILLS; f++) begin : g_wait
    assign returned_next[f] = returned[f] | (return_valid & (return_buffer == 2'(f)));
    assign written_next[f]  = written[f] | (write_take & write_pick[f]);
  end

  assign write_ready     = returned_next & ~written_next;
  assign write_wait_next = |write_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pick <= '0;
    end else begin
      write_pick <= write_ready & ~(write_ready << 1) & ~(write_ready << 2) & ~(write_ready << 3);
    end
  end

  assign write_valid = |write_pick;

  always_comb begin
    write_line = '0;
    write_way  = 1'b0;
    write_data = '0;
    for (int f = 0; f < FILLS; f++) begin
      if (write_pick[f]) begin
        write_line = write_line | line[f];
        write_way  = write_way | way[f];
        write_data = write_data | data[f];
      end
    end
  end

  assign write_set = write_line[7:0];
  assign write_tag = write_line[LINE_BITS-1:8];

  // ===========================================================================
  // Waiting LOOKUPs
  // ===========================================================================

  always_comb begin
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < S; i++) begin
        join_offer[k*S+i] = query_lookup & (join_channel == 2'(k)) & (join_entry == ENTRY_BITS'(i));
      end
    end
  end

  // A join marks its entry waiting one cycle later, from registers, so the
  // compare stage's decision reaches a single flop. Its buffer counts as
  // waited on from the join, since the entry's buffer index is already set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_late <= 1'b0;
    end else begin
      join_late <= join_valid;
    end
  end

  always_ff @(posedge clk) begin
    join_target <= join_offer;
  end

  assign join_now = join_target & {N{join_late}};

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

    // Waiters whose line is written, registered for the response arbiter
    assign answer_next[e] = waiting[e] & written[wait_index[e]] & !(line_pick[e] & line_ready);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer[e] <= 1'b0;
      end else begin
        answer[e] <= answer_next[e];
      end
    end

    assign answer_here[e] = answer[e] & answer_buffer[wait_index[e]];

    // Set for every LOOKUP of the entry, and used once the entry waits
    always_ff @(posedge clk) begin
      if (join_offer[e] & !waiting[e]) begin
        wait_index[e] <= join_index;
      end
    end
  end

  always_comb begin
    waited = '0;
    for (int e = 0; e < N; e++) begin
      if (waiting[e] | join_now[e]) begin
        waited[wait_index[e]] = 1'b1;
      end
    end
  end

  // LINE goes out once the line is in the SRAM, from the buffer's copy. The
  // buffer answered next is chosen a cycle ahead and registered, so the
  // 256-bit data select comes straight from a register. The choice ignores
  // the LINE sent in the same cycle, which costs one idle cycle when a
  // buffer's last waiter has just been answered.
  always_comb begin
    answered = '0;
    for (int e = 0; e < N; e++) begin
      if (waiting[e]) begin
        answered[wait_index[e]] = 1'b1;
      end
    end
    answered = answered & written;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_buffer <= '0;
      line_offer    <= 1'b0;
    end else begin
      answer_buffer <= answered & ~(answered << 1) & ~(answered << 2) & ~(answered << 3);
      line_offer    <= |answered;
    end
  end

  assign line_pick  = first_one(answer_here);
  assign line_valid = |answer_here;

  always_comb begin
    line_channel = '0;
    line_entry   = '0;
    line_data    = '0;
    for (int e = 0; e < N; e++) begin
      if (line_pick[e]) begin
        line_channel = line_channel | 2'(e / S);
        line_entry   = line_entry | ENTRY_BITS'(e % S);
      end
    end
    for (int f = 0; f < FILLS; f++) begin
      if (answer_buffer[f]) begin
        line_data = line_data | data[f];
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid & !query_valid))
    else $error("fill allocated outside a LOOKUP or probe");
  assert property (@(posedge clk) disable iff (!rst_n) !(join_valid & !query_lookup))
    else $error("fill joined outside a LOOKUP");
  assert property (@(posedge clk) disable iff (!rst_n) !(|(join_now & waiting)))
    else $error("LOOKUP joined a fill while its entry already waits");
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid & !free_available))
    else $error("fill allocated with no free fill buffer");
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(mem_r_valid & !(busy[return_index] & requested[return_index] & !returned[return_index])))
    else $error("header read data with no read outstanding");
  assert property (@(posedge clk) disable iff (!rst_n) !(ar_load & !(busy[ar_buffer] & !requested[ar_buffer])))
    else $error("header read requested for a buffer without a pending fill");
  assert property (@(posedge clk) disable iff (!rst_n) !(ar_load & wb_busy & (wb_line == ar_line)))
    else $error("header read requested while the write-back of its line waits for B");
  assert property (@(posedge clk) disable iff (!rst_n) !(|(answer & ~waiting)))
    else $error("LINE offered for an entry that is not waiting");
  assert property (@(posedge clk) disable iff (!rst_n) !(write_pick != (returned & ~written & ~((returned & ~written) << 1) & ~((returned & ~written) << 2) & ~((returned & ~written) << 3))))
    else $error("registered fill write choice differs from the returned buffers");
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc_valid & busy[free_index]))
    else $error("fill allocated into a busy fill buffer");
  assert property (@(posedge clk) disable iff (!rst_n) !(mem_r_valid & !data_enable[return_index]))
    else $error("header read data for a fill buffer whose clock gate is shut");
  assert property (@(posedge clk) disable iff (!rst_n) !(line_valid & !line_offer))
    else $error("LINE offered from a fill buffer without its registered offer");

endmodule
