// -----------------------------------------------------------------------------
// zsa_tb_probes.sv : internal covers and checks for the hazard runs
// -----------------------------------------------------------------------------

// Bound into the top outside sign-off's bench, whose runs must not reach
// inside the design. make bench-probes builds the bench with this file.
module zsa_tb_probes
  import zsa_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,

  // lookup pipeline
  input logic                        cmp_valid,
  input logic [2:0]                  cmp_kind,
  input logic [1:0]                  cmp_channel,
  input logic [LINE_BITS-1:0]        cmp_line,
  input logic                        fill_write_take,
  input logic                        is_lookup,
  input logic                        hit,
  input logic                        send_ok,
  input logic                        need_fill,
  input logic                        victim_found,
  input logic [1:0]                  replay_count,
  input logic                        replay_head,
  input logic [1:0]                  replay_store,
  input logic                        close_compare,
  input logic                        write_valid,
  input logic                        probe_valid,
  input logic                        fill_write_valid,
  input logic                        wb_busy,
  input logic                        request_valid,
  input logic                        read_open,

  // fill buffers
  input logic                        query_lookup,
  input logic                        query_match,
  input logic [1:0]                  query_index,
  input logic                        join_valid,
  input logic [3:0]                  written,
  input logic [3:0]                  waited,
  input logic                        join_late,
  input logic [TRACKER_ENTRIES-1:0]  join_target,
  input logic [TRACKER_ENTRIES-1:0]  waiting,
  input logic [1:0]                  wait_index [TRACKER_ENTRIES],

  // response path
  input logic                        rsp_valid,
  input logic                        rsp_ready,
  input logic [1:0]                  rsp_channel,
  input logic [1:0]                  rsp_kind,
  input logic                        hold_valid,
  input logic [1:0]                  hold_channel,
  input logic [2:0]                  bank_beat,

  // header request arbiter
  input logic [CHANNELS-1:0]         taken,
  input logic                        req_valid,
  input logic                        req_ready,
  input logic [1:0]                  req_channel,
  input logic [CHANNELS-1:0]         read_head_pop,
  input logic [CHANNELS-1:0]         write_head_pop,
  input logic [CHANNELS-1:0][1:0]    read_head_kind,
  input logic [CHANNELS-1:0][ENTRY_BITS-1:0] read_head_entry,
  input logic [CHANNELS-1:0][ENTRY_BITS-1:0] write_head_entry,
  input logic [ENTRY_BITS-1:0]       req_entry,
  input logic                        req_close,

  // uplink stages
  input logic [CHANNELS-1:0]         up_req_valid,
  input logic [CHANNELS-1:0]         up_req_write,
  input logic [CHANNELS-1:0]         write_in_ready,
  input logic [CHANNELS-1:0]         read_in_ready
);

  import zsa_tb_pkg::*;

  // ===========================================================================
  // Cover bookkeeping
  // ===========================================================================

  localparam int COVERS = 16;

  string  names [COVERS] = '{
    "lookup_holds_answered_buffer",
    "join_of_written_buffer",
    "join_of_answered_buffer",
    "late_join_mark_keeps_buffer",
    "hit_replayed_for_full_port",
    "hit_replayed_while_line_held",
    "replay_buffer_full",
    "request_waits_behind_two_replays",
    "replay_waits_on_writeback_in_decide_cycle",
    "probe_waits_in_decide_cycle",
    "two_lookups_replayed_with_fill_returned",
    "head_granted_while_register_taken",
    "east_line_held_by_r_beat",
    "west_line_waits_behind_east_hold",
    "read_request_offered_with_write_stage_full",
    "request_offered_with_write_stage_full"
  };
  int     counts [COVERS];
  longint firsts [COVERS];

  bit trace;

  initial
    trace = $test$plusargs("probe_trace");

  function automatic void hit_cover(int index);
    if (counts[index] == 0)
      firsts[index] = cycle;
    counts[index]++;
    if (trace)
      $display("PROBE at cycle %0d: %s", cycle, names[index]);
  endfunction

  // Compare stage and fill writes, with +probe_trace
  always @(posedge clk) begin
    if (rst_n && trace) begin
      if (cmp_valid)
        $display("TRACE %0d compare kind %0d channel %0d set %0d tag %h hit %0b match %0b buffer %0d written %0b waited %0b replays %0d",
                 cycle, cmp_kind, cmp_channel, cmp_line[7:0], cmp_line[LINE_BITS-1:8], hit, query_match, query_index,
                 written[query_index], waited[query_index], replay_count);
      if (fill_write_take)
        $display("TRACE %0d fill write", cycle);
      if (hold_valid)
        $display("TRACE %0d LINE for channel %0d held", cycle, hold_channel);
      if (rsp_valid & !rsp_ready)
        $display("TRACE %0d response port stopped, channel %0d kind %0d", cycle, rsp_channel, rsp_kind);
    end
  end

  final begin
    for (int index = 0; index < COVERS; index++)
      $display("PROBE %-44s %6d  first at cycle %0d", names[index], counts[index],
               counts[index] == 0 ? -1 : firsts[index]);
  end

  // ===========================================================================
  // Fill buffer release and joins
  // ===========================================================================

  logic [3:0] waited_without_join;
  logic [3:0] late_buffers;

  always_comb begin
    waited_without_join = '0;
    late_buffers        = '0;
    for (int e = 0; e < TRACKER_ENTRIES; e++) begin
      if (waiting[e])
        waited_without_join[wait_index[e]] = 1'b1;
      if (join_late & join_target[e])
        late_buffers[wait_index[e]] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (query_lookup & query_match & written[query_index] & !waited[query_index])
        hit_cover(0);
      if (join_valid & query_match & written[query_index])
        hit_cover(1);
      if (join_valid & query_match & written[query_index] & !waited[query_index])
        hit_cover(2);
      if (|(late_buffers & written & ~waited_without_join))
        hit_cover(3);
    end
  end

  // ===========================================================================
  // Replays
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if (is_lookup & hit & !send_ok)
        hit_cover(4);
      if (is_lookup & hit & !send_ok & hold_valid)
        hit_cover(5);
      if (replay_count == 2'd2)
        hit_cover(6);
      if ((replay_count == 2'd2) & request_valid & !read_open)
        hit_cover(7);
      if (close_compare & (replay_count != 2'd0) & !replay_store[replay_head] & wb_busy)
        hit_cover(8);
      if (close_compare & probe_valid)
        hit_cover(9);
      if ((replay_count == 2'd2) & (replay_store == 2'b00) & fill_write_valid)
        hit_cover(10);
    end
  end

  // ===========================================================================
  // Header request register, downlink banks and uplink stages
  // ===========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      if ((|taken) & req_valid & req_ready)
        hit_cover(11);
      if (hold_valid & hold_channel[1] & bank_beat[2])
        hit_cover(12);
      if (hold_valid & hold_channel[1] & rsp_valid & !rsp_ready & (rsp_channel == 2'd0) & (rsp_kind == MSG_LINE))
        hit_cover(13);
      if (|(up_req_valid & ~up_req_write & ~write_in_ready & read_in_ready))
        hit_cover(14);
      if (|(up_req_valid & ~write_in_ready))
        hit_cover(15);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Every head popped for the header must reach it exactly once and in
  // order: a head is popped in the cycle after its grant, while it still
  // stands at the head, and the header takes it from the request register
  // in that cycle or later. A head granted twice pops the next one instead.
  typedef struct {
    logic                  close;
    logic [ENTRY_BITS-1:0] entry;
  } head_t;

  head_t popped [CHANNELS][$];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++)
        popped[k].delete();
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (read_head_pop[k])
          popped[k].push_back('{close: read_head_kind[k] == UP_CLOSE, entry: read_head_entry[k]});
        if (write_head_pop[k])
          popped[k].push_back('{close: 1'b1, entry: write_head_entry[k]});
        if (req_valid & req_ready & (req_channel == 2'(k))) begin
          if (popped[k].size() == 0) begin
            report_error($sformatf("probe: header took a request of channel %0d that no head pop gave", k));
          end else begin
            head_t head;
            head = popped[k].pop_front();
            if (head.close != req_close || head.entry != req_entry)
              report_error($sformatf("probe: header took %s of channel %0d entry %0d, the popped head was %s of entry %0d",
                                     req_close ? "CLOSE" : "LOOKUP", k, req_entry, head.close ? "CLOSE" : "LOOKUP",
                                     head.entry));
          end
        end
        if (popped[k].size() > 1)
          report_error($sformatf("probe: channel %0d has %0d popped heads that the header has not taken", k,
                                 popped[k].size()));
      end
    end
  end

endmodule

bind chert_zsa zsa_tb_probes u_probes (
  .clk              (clk),
  .rst_n            (u_header.rst_n),
  .cmp_valid        (u_header.u_lookup.cmp_valid),
  .cmp_kind         (u_header.u_lookup.cmp_kind),
  .cmp_channel      (u_header.u_lookup.cmp_channel),
  .cmp_line         (u_header.u_lookup.cmp_line),
  .fill_write_take  (u_header.u_lookup.fill_write_take),
  .is_lookup        (u_header.u_lookup.is_lookup),
  .hit              (u_header.u_lookup.hit),
  .send_ok          (u_header.u_lookup.send_ok),
  .need_fill        (u_header.u_lookup.need_fill),
  .victim_found     (u_header.u_lookup.victim_found),
  .replay_count     (u_header.u_lookup.replay_count),
  .replay_head      (u_header.u_lookup.replay_head),
  .replay_store     (u_header.u_lookup.replay_store),
  .close_compare    (u_header.u_lookup.close_compare),
  .write_valid      (u_header.u_lookup.write_valid),
  .probe_valid      (u_header.u_lookup.probe_valid),
  .fill_write_valid (u_header.u_lookup.fill_write_valid),
  .wb_busy          (u_header.u_lookup.wb_busy),
  .request_valid    (u_header.u_request.request_valid),
  .read_open        (u_header.u_request.read_open),
  .query_lookup     (u_header.u_fill.query_lookup),
  .query_match      (u_header.u_fill.query_match),
  .query_index      (u_header.u_fill.query_index),
  .join_valid       (u_header.u_fill.join_valid),
  .written          (u_header.u_fill.written),
  .waited           (u_header.u_fill.waited),
  .join_late        (u_header.u_fill.join_late),
  .join_target      (u_header.u_fill.join_target),
  .waiting          (u_header.u_fill.waiting),
  .wait_index       (u_header.u_fill.wait_index),
  .rsp_valid        (u_response_router.rsp_valid),
  .rsp_ready        (u_response_router.rsp_ready),
  .rsp_channel      (u_response_router.rsp_channel),
  .rsp_kind         (u_response_router.rsp_kind),
  .hold_valid       (u_response_router.hold_valid),
  .hold_channel     (u_response_router.hold_channel),
  .bank_beat        (u_response_router.bank_beat),
  .taken            (u_request_arbiter.taken),
  .req_valid        (u_request_arbiter.req_valid),
  .req_ready        (u_request_arbiter.req_ready),
  .req_channel      (u_request_arbiter.req_channel),
  .read_head_pop    (u_request_arbiter.read_head_pop),
  .write_head_pop   (u_request_arbiter.write_head_pop),
  .read_head_kind   (u_request_arbiter.read_head_kind),
  .read_head_entry  (u_request_arbiter.read_head_entry),
  .write_head_entry (u_request_arbiter.write_head_entry),
  .req_entry        (u_request_arbiter.req_entry),
  .req_close        (u_request_arbiter.req_close),
  .up_req_valid     ({g_link[3].u_link_pipe.up_req_valid, g_link[2].u_link_pipe.up_req_valid,
                      g_link[1].u_link_pipe.up_req_valid, g_link[0].u_link_pipe.up_req_valid}),
  .up_req_write     ({g_link[3].u_link_pipe.up_req_write, g_link[2].u_link_pipe.up_req_write,
                      g_link[1].u_link_pipe.up_req_write, g_link[0].u_link_pipe.up_req_write}),
  .write_in_ready   ({g_link[3].u_link_pipe.write_in_ready, g_link[2].u_link_pipe.write_in_ready,
                      g_link[1].u_link_pipe.write_in_ready, g_link[0].u_link_pipe.write_in_ready}),
  .read_in_ready    ({g_link[3].u_link_pipe.read_in_ready, g_link[2].u_link_pipe.read_in_ready,
                      g_link[1].u_link_pipe.read_in_ready, g_link[0].u_link_pipe.read_in_ready})
);
