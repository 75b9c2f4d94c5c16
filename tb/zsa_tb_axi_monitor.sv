// -----------------------------------------------------------------------------
// zsa_tb_axi_monitor.sv : L2 port monitor feeding the scoreboard
// -----------------------------------------------------------------------------

module zsa_tb_axi_monitor (
  input logic         clk,
  input logic         rst_n,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [39:0]  araddr,
  input logic [7:0]   arlen,
  input logic         rvalid,
  input logic         rready,
  input logic [3:0]   rid,
  input logic         rlast,
  input logic         awvalid,
  input logic         awready,
  input logic [3:0]   awid,
  input logic [39:0]  awaddr,
  input logic [7:0]   awlen,
  input logic         wvalid,
  input logic         wready,
  input logic [255:0] wdata,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic [3:0]   bid
);

  import zsa_tb_pkg::*;
  import zsa_tb_scoreboard_pkg::*;

  typedef struct {
    logic [3:0]  id;
    logic [39:0] address;
    int          length;
  } address_t;

  typedef struct {
    logic [3:0]    id;
    bit            write;
    word_address_t first;
    int            length;
  } open_burst_t;

  address_t    aw_queue [$];
  open_burst_t open_bursts [$];
  block_t   w_bursts [$];
  int       w_lengths [$];
  beat_t    w_beats [$];
  int       reads_open [16];
  int       writes_open [16];

  // R statistics for the workload figures
  longint   first_r_cycle = -1;
  longint   last_r_cycle;
  int       r_beats;
  int       r_stall_cycles;
  int       ar_count;
  int       aw_count;

  function automatic void clear_statistics();
    first_r_cycle  = -1;
    last_r_cycle   = 0;
    r_beats        = 0;
    r_stall_cycles = 0;
  endfunction

  // A write never overlaps another transaction in flight, so a header fill waits
  // for the write-back of its line and block slots of one tile stay ordered.
  function automatic void open_burst(logic [3:0] id, bit write, logic [39:0] address, int length);
    open_burst_t burst;
    foreach (open_bursts[index]) begin
      open_burst_t other;
      other = open_bursts[index];
      if ((write || other.write) && address[39:5] < other.first + 35'(other.length) &&
          other.first < address[39:5] + 35'(length))
        report_error($sformatf("%s ID %0d at %h overlaps a %s of ID %0d at %h still in flight",
                               write ? "write" : "read", id, address, other.write ? "write" : "read", other.id,
                               {other.first, 5'd0}));
    end
    burst.id     = id;
    burst.write  = write;
    burst.first  = address[39:5];
    burst.length = length;
    open_bursts.push_back(burst);
  endfunction

  function automatic void close_burst(logic [3:0] id, bit write);
    foreach (open_bursts[index]) begin
      if (open_bursts[index].id == id && open_bursts[index].write == write) begin
        open_bursts.delete(index);
        return;
      end
    end
  endfunction

  function automatic int r_idle_cycles();
    if (first_r_cycle < 0)
      return 0;
    return int'(last_r_cycle - first_r_cycle + 1) - r_beats;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_queue.delete();
      w_bursts.delete();
      w_lengths.delete();
      w_beats.delete();
      open_bursts.delete();
      for (int id = 0; id < 16; id++) begin
        reads_open[id]  = 0;
        writes_open[id] = 0;
      end
    end else begin

      if (arvalid && arready) begin
        progress();
        ar_count++;
        reads_open[arid]++;
        sb.check_read(int'(arid), araddr, int'(arlen) + 1);
        open_burst(arid, 1'b0, araddr, int'(arlen) + 1);
      end

      if (rvalid && rready) begin
        progress();
        if (first_r_cycle < 0)
          first_r_cycle = cycle;
        last_r_cycle = cycle;
        r_beats++;
        if (reads_open[rid] == 0)
          report_error($sformatf("R beat for ID %0d with no read outstanding", rid));
        else if (rlast) begin
          reads_open[rid]--;
          close_burst(rid, 1'b0);
        end
      end
      if (rvalid && !rready)
        r_stall_cycles++;

      if (awvalid && awready) begin
        address_t request;
        progress();
        aw_count++;
        request.id      = awid;
        request.address = awaddr;
        request.length  = int'(awlen) + 1;
        aw_queue.push_back(request);
        writes_open[awid]++;
        open_burst(awid, 1'b1, awaddr, int'(awlen) + 1);
      end

      if (wvalid && wready) begin
        progress();
        w_beats.push_back(wdata);
        if (wlast || w_beats.size() == 8) begin
          block_t burst;
          burst = '0;
          foreach (w_beats[index])
            burst[index] = w_beats[index];
          w_bursts.push_back(burst);
          w_lengths.push_back(w_beats.size());
          w_beats.delete();
        end
      end

      while (aw_queue.size() != 0 && w_bursts.size() != 0) begin
        address_t request;
        block_t   burst;
        int       length;
        request = aw_queue.pop_front();
        burst   = w_bursts.pop_front();
        length  = w_lengths.pop_front();
        sb.check_write(int'(request.id), request.address, length, burst);
      end

      if (bvalid && bready) begin
        progress();
        if (writes_open[bid] == 0)
          report_error($sformatf("B for ID %0d with no write outstanding", bid));
        else
          writes_open[bid]--;
        close_burst(bid, 1'b1);
        sb.write_response(int'(bid), cycle);
      end
    end
  end

endmodule
