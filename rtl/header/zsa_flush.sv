// -----------------------------------------------------------------------------
// zsa_flush.sv : header flush and invalidate sequencer
// -----------------------------------------------------------------------------

module zsa_flush (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       start,
  input  logic       invalidate,
  output logic       busy,
  output logic       done,

  output logic       mark,
  input  logic       entries_open,

  output logic       walk_valid,
  output logic [7:0] walk_set,
  output logic       walk_way,
  output logic       walk_invalidate,
  input  logic       walk_take,
  input  logic       walk_done,
  input  logic       walk_retry,

  input  logic       wb_busy
);

  typedef enum logic [2:0] {
    FLUSH_IDLE  = 3'd0,
    FLUSH_WAIT  = 3'd1,
    FLUSH_WALK  = 3'd2,
    FLUSH_STEP  = 3'd3,
    FLUSH_CHECK = 3'd4,
    FLUSH_DRAIN = 3'd5
  } flush_state_e;

  flush_state_e state;
  logic         advance;
  logic         last;

  // ===========================================================================
  // Walk over every way of every set
  // ===========================================================================

  // Every way is read through the lookup pipeline, whose compare stage
  // writes back a valid dirty line and leaves it valid and clean. Invalidate
  // then clears the way in the same pass, so a line dirtied behind the walk
  // by a later store is kept. The compare stage's outcome arrives registered,
  // in the cycle after the compare.
  assign walk_valid = (state == FLUSH_WALK);
  assign last       = (walk_set == 8'hFF) & walk_way;
  assign advance    = (state == FLUSH_CHECK) & walk_done;

  // Every entry allocated up to the request is marked, and the walk starts
  // once all of them are freed
  assign mark = start & (state == FLUSH_IDLE);
  assign busy = (state != FLUSH_IDLE);
  assign done = (state == FLUSH_DRAIN) & !wb_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= FLUSH_IDLE;
      walk_set        <= '0;
      walk_way        <= 1'b0;
      walk_invalidate <= 1'b0;
    end else begin
      case (state)
        FLUSH_IDLE: begin
          if (start) begin
            state           <= FLUSH_WAIT;
            walk_invalidate <= invalidate;
          end
        end

        FLUSH_WAIT: begin
          if (!entries_open) begin
            state    <= FLUSH_WALK;
            walk_set <= '0;
            walk_way <= 1'b0;
          end
        end

        FLUSH_WALK: begin
          if (walk_take) begin
            state <= FLUSH_STEP;
          end
        end

        FLUSH_STEP: begin
          state <= FLUSH_CHECK;
        end

        FLUSH_CHECK: begin
          if (walk_retry) begin
            state <= FLUSH_WALK;
          end
        end

        FLUSH_DRAIN: begin
          if (!wb_busy) begin
            state <= FLUSH_IDLE;
          end
        end

        default: begin
          state <= FLUSH_IDLE;
        end
      endcase

      // Next way, or the drain after the last one
      if (advance) begin
        {walk_set, walk_way} <= {walk_set, walk_way} + 9'd1;
        if (last) begin
          state <= FLUSH_DRAIN;
        end else begin
          state <= FLUSH_WALK;
        end
      end
    end
  end

endmodule
