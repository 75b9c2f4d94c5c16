// -----------------------------------------------------------------------------
// zsa_tb_links.sv : shader-core link drivers and monitors
// -----------------------------------------------------------------------------

module zsa_tb_links (
  input  logic              clk,
  input  logic              rst_n,
  output logic [3:0]        cmd_valid,
  input  logic [3:0]        cmd_ready,
  output logic [3:0]        cmd_op,
  output logic [3:0][1:0]   cmd_surface,
  output logic [3:0][7:0]   cmd_tile_x,
  output logic [3:0][7:0]   cmd_tile_y,
  output logic [3:0]        st_valid,
  input  logic [3:0]        st_ready,
  output logic [3:0][255:0] st_data,
  output logic [3:0]        st_last,
  input  logic [3:0]        ld_valid,
  output logic [3:0]        ld_ready,
  input  logic [3:0][255:0] ld_data,
  input  logic [3:0]        ld_last
);

  import zsa_tb_pkg::*;
  import zsa_tb_scoreboard_pkg::*;

  // ===========================================================================
  // Queues and knobs
  // ===========================================================================

  zsa_command issue [4][$];
  zsa_command current [4];
  zsa_command stores [4][$];
  zsa_command loads [4][$];
  int         store_beat [4];

  int         cmd_gap_pct;
  bit         st_early;
  int         st_gap_pct;
  int         ld_gap_pct;

  int         accepted [4];
  int         ld_beats;
  longint     first_command_cycle = -1;
  int         reset_cycles;

  logic [3:0]        ld_stalled;
  logic [3:0][255:0] ld_held_data;
  logic [3:0]        ld_held_last;

  initial begin
    cmd_valid   = '0;
    cmd_op      = '0;
    cmd_surface = '0;
    cmd_tile_x  = '0;
    cmd_tile_y  = '0;
    st_valid    = '0;
    st_data     = '0;
    st_last     = '0;
    ld_ready    = '0;
    ld_stalled  = '0;
  end

  function automatic bit gap(int percent);
    return percent > 0 && $urandom_range(99, 0) < percent;
  endfunction

  function automatic bit idle();
    for (int core = 0; core < 4; core++)
      if (issue[core].size() != 0 || current[core] != null || stores[core].size() != 0 ||
          loads[core].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit commands_pending();
    for (int core = 0; core < 4; core++)
      if (current[core] != null)
        return 1;
    return 0;
  endfunction

  function automatic void abandon();
    for (int core = 0; core < 4; core++) begin
      issue[core].delete();
      current[core] = null;
      stores[core].delete();
      loads[core].delete();
      store_beat[core] = 0;
    end
  endfunction

  // ===========================================================================
  // Link protocol, one process for all cores so that ties go by core number
  // ===========================================================================

  always @(posedge clk) begin
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;

    if (reset_cycles == 1) begin
      for (int core = 0; core < 4; core++) begin
        current[core] = null;
        stores[core].delete();
        loads[core].delete();
        store_beat[core] = 0;
      end
    end

    for (int core = 0; core < 4; core++) begin

      // reset behaviour of the ports
      if (reset_checks && reset_cycles > RESET_GRACE) begin
        if (cmd_ready[core])
          report_error($sformatf("core %0d cmd_ready high during reset", core));
        if (st_ready[core])
          report_error($sformatf("core %0d st_ready high during reset", core));
        if (ld_valid[core])
          report_error($sformatf("core %0d ld_valid high during reset", core));
      end

      // command link
      if (cmd_valid[core] && cmd_ready[core]) begin
        progress();
        if (!rst_n) begin
          if (reset_cycles > RESET_GRACE)
            report_error($sformatf("core %0d command accepted during reset", core));
        end else if (current[core] != null) begin
          sb.accept(current[core], cycle);
          accepted[core]++;
          if (current[core].store)
            stores[core].push_back(current[core]);
          else
            loads[core].push_back(current[core]);
        end
        current[core] = null;
      end
      if (current[core] == null && issue[core].size() != 0 && !sb.hold_commands &&
          (rst_n || reset_cycles > RESET_GRACE) && !gap(cmd_gap_pct)) begin
        current[core] = issue[core].pop_front();
        current[core].offer_cycle = cycle;
        if (first_command_cycle < 0)
          first_command_cycle = cycle;
      end
      cmd_valid[core] <= (current[core] != null);
      if (current[core] != null) begin
        cmd_op[core]      <= current[core].store;
        cmd_surface[core] <= current[core].surface;
        cmd_tile_x[core]  <= current[core].tile_x;
        cmd_tile_y[core]  <= current[core].tile_y;
      end

      // store data link
      if (st_valid[core] && st_ready[core]) begin
        progress();
        if (!rst_n) begin
          if (reset_cycles > RESET_GRACE)
            report_error($sformatf("core %0d st beat accepted during reset", core));
        end else if (stores[core].size() == 0 || (stores[core].size() == 1 && store_beat[core] == 0 &&
                                                  stores[core][0].accept_cycle == cycle)) begin
          report_error($sformatf("core %0d st beat taken before its store command was accepted", core));
        end else begin
          store_beat[core]++;
          if (store_beat[core] == TILE_BEATS) begin
            void'(stores[core].pop_front());
            store_beat[core] = 0;
          end
        end
      end
      // a beat offered when reset arrives is withdrawn, as the core is reset too
      if (!rst_n) begin
        st_valid[core] <= 1'b0;
        st_last[core]  <= 1'b0;
      end else if (!(st_valid[core] && !st_ready[core])) begin
        if (rst_n && stores[core].size() != 0 && !gap(st_gap_pct)) begin
          st_valid[core] <= 1'b1;
          st_data[core]  <= stores[core][0].link_beat(store_beat[core]);
          st_last[core]  <= (store_beat[core] == stores[core][0].last_beat);
        end else if (rst_n && st_early && stores[core].size() == 0 && current[core] != null &&
                     current[core].store) begin
          st_valid[core] <= 1'b1;
          st_data[core]  <= current[core].link_beat(0);
          st_last[core]  <= 1'b0;
        end else begin
          st_valid[core] <= 1'b0;
          st_last[core]  <= 1'b0;
        end
      end

      // load data link
      if (rst_n && ld_stalled[core] && (!ld_valid[core] || ld_data[core] != ld_held_data[core] ||
                                        ld_last[core] != ld_held_last[core]))
        report_error($sformatf("core %0d ld beat changed or withdrawn before it was taken", core));
      ld_stalled[core]   <= rst_n && ld_valid[core] && !ld_ready[core];
      ld_held_data[core] <= ld_data[core];
      ld_held_last[core] <= ld_last[core];

      if (ld_valid[core] && ld_ready[core] && rst_n) begin
        progress();
        if (loads[core].size() == 0) begin
          report_error($sformatf("core %0d ld beat with no load outstanding", core));
        end else begin
          zsa_command load;
          int         beat;
          load = loads[core][0];
          beat = load.beats_done;
          if (!load.unchecked[beat / ROWS] && ld_data[core] != load.expected[beat / ROWS][beat % ROWS])
            report_error($sformatf("%s beat %0d (block %0d row %0d): %h, expected %h", load.name(), beat,
                                   beat / ROWS, beat % ROWS, ld_data[core],
                                   load.expected[beat / ROWS][beat % ROWS]));
          if (ld_last[core] != (beat == TILE_BEATS - 1))
            report_error($sformatf("%s beat %0d: ld_last %0b", load.name(), beat, ld_last[core]));
          load.beats_done++;
          ld_beats++;
          if (load.beats_done == TILE_BEATS) begin
            sb.complete(load, cycle);
            void'(loads[core].pop_front());
          end
        end
      end
      ld_ready[core] <= !gap(ld_gap_pct);
    end
  end

endmodule
