// -----------------------------------------------------------------------------
// zsa_tb_l2.sv : GPU L2 model with AXI4 protocol checks
// -----------------------------------------------------------------------------

module zsa_tb_l2 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  import zsa_tb_pkg::*;

  // ===========================================================================
  // Memory and knobs
  // ===========================================================================

  logic [255:0] memory [word_address_t];

  int read_latency      = 32;
  int response_latency  = 8;
  int header_read_extra = 0;
  bit interleave        = 0;
  int wready_gap_pct    = 0;
  int arready_gap_pct   = 0;

  longint hold_start [$];
  longint hold_end [$];
  bit     read_error [logic [39:0]];
  bit     write_error [logic [39:0]];

  function automatic logic [255:0] read_word(word_address_t address);
    if (memory.exists(address))
      return memory[address];
    return '0;
  endfunction

  function automatic void write_word(word_address_t address, logic [255:0] data);
    memory[address] = data;
  endfunction

  // AWREADY is held low from cycle start for length cycles
  function automatic void hold_awready(longint start, longint length);
    hold_start.push_back(start);
    hold_end.push_back(start + length);
  endfunction

  function automatic bit aw_held(longint when);
    foreach (hold_start[index])
      if (when >= hold_start[index] && when < hold_end[index])
        return 1;
    return 0;
  endfunction

  // ===========================================================================
  // Port state, dropped by rst_n
  // ===========================================================================

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
    longint      due;
    logic [1:0]  resp;
  } request_t;

  request_t     read_queue [16][$];
  request_t     aw_queue [$];
  beat_t        w_beats [$];
  block_t       w_bursts [$];
  int           w_lengths [$];
  longint       w_done [$];
  request_t     b_queue [$];

  int           read_beat [16];
  int           read_id = -1;
  int           last_read_id;

  int           outstanding_reads;
  int           outstanding_writes;
  int           reset_cycles;
  int           release_cycles;

  logic         ar_stalled;
  logic         aw_stalled;
  logic         w_stalled;
  logic [3:0]   held_arid;
  logic [39:0]  held_araddr;
  logic [7:0]   held_arlen;
  logic [3:0]   held_awid;
  logic [39:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic [255:0] held_wdata;
  logic         held_wlast;

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready  = 1'b0;
    rvalid  = 1'b0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    bvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
  end

  function automatic void drop_port_state();
    for (int id = 0; id < 16; id++)
      read_queue[id].delete();
    aw_queue.delete();
    w_beats.delete();
    w_bursts.delete();
    w_lengths.delete();
    w_done.delete();
    b_queue.delete();
    read_id            = -1;
    for (int id = 0; id < 16; id++)
      read_beat[id] = 0;
    outstanding_reads  = 0;
    outstanding_writes = 0;
  endfunction

  function automatic bit busy();
    return outstanding_reads != 0 || outstanding_writes != 0 || w_beats.size() != 0 || w_bursts.size() != 0;
  endfunction

  // ===========================================================================
  // Protocol checks on the master side
  // ===========================================================================

  function automatic void check_address(string channel, logic [3:0] id, logic [39:0] address,
                                        logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    if (id > 4'd4)
      report_error($sformatf("%s ID %0d outside 0..4", channel, id));
    if (size != 3'b101 || burst != 2'b01)
      report_error($sformatf("%s at %h: size %0d burst %0d, expected 32-byte INCR", channel, address, size, burst));
    if (length > 8'd7)
      report_error($sformatf("%s at %h: %0d beats", channel, address, length + 1));
    if (address[4:0] != 5'd0)
      report_error($sformatf("%s at %h not 32-byte aligned", channel, address));
    if (32'(address[7:5]) + 32'(length) > 7)
      report_error($sformatf("%s at %h, %0d beats, crosses a 256-byte block slot", channel, address, length + 1));
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;

    if (rst_n)
      release_cycles++;
    else
      release_cycles = 0;

    // The handshake outputs leave registers, so they are low from the first
    // edge of a core reset on, and this process sees that from the second
    if (reset_checks && reset_cycles > 1 && (arvalid || awvalid || wvalid || rready || bready))
      report_error($sformatf("AXI handshake output high in reset: arvalid %0b awvalid %0b wvalid %0b rready %0b bready %0b",
                             arvalid, awvalid, wvalid, rready, bready));
    if (reset_checks && release_cycles > RELEASE_LIMIT && !rready)
      report_error("RREADY low with the core domain out of reset");

    if (rst_n) begin
      if (ar_stalled && (!arvalid || arid != held_arid || araddr != held_araddr || arlen != held_arlen))
        report_error("AR withdrawn or changed while ARREADY was low");
      if (aw_stalled && (!awvalid || awid != held_awid || awaddr != held_awaddr || awlen != held_awlen))
        report_error("AW withdrawn or changed while AWREADY was low");
      if (w_stalled && (!wvalid || wdata != held_wdata || wlast != held_wlast))
        report_error("W withdrawn or changed while WREADY was low");
      if (arvalid && arready)
        check_address("AR", arid, araddr, arlen, arsize, arburst);
      if (awvalid && awready)
        check_address("AW", awid, awaddr, awlen, awsize, awburst);
      if (wvalid && wready && wstrb != '1)
        report_error($sformatf("W strobes %h", wstrb));
    end

    ar_stalled  <= rst_n && arvalid && !arready;
    aw_stalled  <= rst_n && awvalid && !awready;
    w_stalled   <= rst_n && wvalid && !wready;
    held_arid   <= arid;
    held_araddr <= araddr;
    held_arlen  <= arlen;
    held_awid   <= awid;
    held_awaddr <= awaddr;
    held_awlen  <= awlen;
    held_wdata  <= wdata;
    held_wlast  <= wlast;
  end

  // ===========================================================================
  // Slave behaviour
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_port_state();
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      rlast   <= 1'b0;
      bvalid  <= 1'b0;
    end else begin

      // read requests
      if (arvalid && arready) begin
        request_t request;
        request.id      = arid;
        request.address = araddr;
        request.length  = int'(arlen) + 1;
        request.due     = cycle + read_latency + ((arid == 4'(HEADER_ID)) ? header_read_extra : 0);
        request.resp    = read_error.exists(araddr) ? RESP_SLVERR : RESP_OKAY;
        read_queue[arid].push_back(request);
        outstanding_reads++;
      end

      // read data, oldest due burst first; with interleave set, IDs alternate at every beat
      if (rvalid && rready) begin
        read_beat[read_id]++;
        if (read_beat[read_id] == read_queue[read_id][0].length) begin
          void'(read_queue[read_id].pop_front());
          read_beat[read_id] = 0;
          outstanding_reads--;
          read_id = -1;
        end else if (interleave) begin
          read_id = -1;
        end
      end
      if (read_id < 0 || !rvalid) begin
        longint earliest;
        int     chosen;
        chosen   = -1;
        earliest = 0;
        for (int step = 1; step <= 16; step++) begin
          int id;
          id = interleave ? (last_read_id + step) % 16 : step - 1;
          if (read_queue[id].size() != 0 && read_queue[id][0].due <= cycle + 1 &&
              (chosen < 0 || (!interleave && read_queue[id][0].due < earliest))) begin
            chosen   = id;
            earliest = read_queue[id][0].due;
          end
        end
        if (read_id < 0 || (chosen >= 0 && interleave))
          read_id = chosen;
        if (read_id >= 0)
          last_read_id = read_id;
      end
      rvalid <= (read_id >= 0);
      if (read_id >= 0) begin
        request_t burst;
        burst = read_queue[read_id][0];
        rid   <= burst.id;
        rdata <= read_word(burst.address[39:5] + 35'(read_beat[read_id]));
        rresp <= burst.resp;
        rlast <= (read_beat[read_id] == burst.length - 1);
      end else begin
        rlast <= 1'b0;
      end

      // write requests and data, W may run ahead of its AW
      if (awvalid && awready) begin
        request_t request;
        request.id      = awid;
        request.address = awaddr;
        request.length  = int'(awlen) + 1;
        request.resp    = write_error.exists(awaddr) ? RESP_SLVERR : RESP_OKAY;
        request.due     = cycle;
        aw_queue.push_back(request);
        outstanding_writes++;
      end
      if (wvalid && wready) begin
        w_beats.push_back(wdata);
        if (wlast || w_beats.size() == 8) begin
          block_t burst;
          burst = '0;
          foreach (w_beats[index])
            burst[index] = w_beats[index];
          if (!wlast)
            report_error("W burst runs past 8 beats without WLAST");
          w_bursts.push_back(burst);
          w_lengths.push_back(w_beats.size());
          w_done.push_back(cycle);
          w_beats.delete();
        end
      end
      while (aw_queue.size() != 0 && w_bursts.size() != 0) begin
        request_t request;
        block_t   burst;
        int       length;
        longint   done;
        request = aw_queue.pop_front();
        burst   = w_bursts.pop_front();
        length  = w_lengths.pop_front();
        done    = w_done.pop_front();
        if (length != request.length)
          report_error($sformatf("AW at %h ID %0d has AWLEN+1 = %0d but its W burst had %0d beats",
                                 request.address, request.id, request.length, length));
        for (int beat = 0; beat < length; beat++)
          write_word(request.address[39:5] + 35'(beat), burst[beat]);
        request.due = ((done > request.due) ? done : request.due) + response_latency;
        b_queue.push_back(request);
      end

      // write responses, in AW order
      if (bvalid && bready) begin
        void'(b_queue.pop_front());
        outstanding_writes--;
      end
      if (b_queue.size() != 0 && b_queue[0].due <= cycle + 1) begin
        bvalid <= 1'b1;
        bid    <= b_queue[0].id;
        bresp  <= b_queue[0].resp;
      end else begin
        bvalid <= 1'b0;
      end

      arready <= !(arready_gap_pct > 0 && $urandom_range(99, 0) < arready_gap_pct);
      wready  <= !(wready_gap_pct > 0 && $urandom_range(99, 0) < wready_gap_pct);
      awready <= !aw_held(cycle + 1);
    end
  end

endmodule
