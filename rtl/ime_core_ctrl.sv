// =============================================================================
// ime_core_ctrl.sv: tag walks, key rotation and BIST drain sequencing
// =============================================================================

module ime_core_ctrl (
  input  logic       clk,
  input  logic       core_reset,

  // Register block
  input  logic       rotate_start,
  input  logic [2:0] rotate_slot,
  output logic       rotate_done,
  output logic       key_swap,
  input  logic       bist_select,
  output logic       bist_start,
  output logic       walker_busy,
  output logic       idle,

  // Tag walker
  output logic       walk_start,
  output logic       walk_rotate,
  output logic [2:0] walk_slot,
  input  logic       walk_done,

  // Port control
  output logic       req_open,
  output logic       wdata_open,
  output logic       wdata_drain,
  output logic       rdata_open,
  output logic       lookup_hold,
  output logic       rotate_active,
  input  logic       slot_quiet,
  input  logic       no_data_ahead,

  // Activity
  input  logic       requests_empty,
  input  logic       lookup_idle,
  input  logic       miss_empty,
  input  logic       pad_gen_busy,
  input  logic       south_empty,
  input  logic       write_empty,
  input  logic       read_idle
);

  typedef enum logic [2:0] {
    WALK,
    RUN,
    ROTATE_WAIT,
    ROTATE_WALK,
    BIST_DRAIN,
    BIST_CLOSING,
    BIST_CLOSED,
    BIST_RUN
  } state_t;

  state_t     state;
  logic       walk_issued;
  logic       rotate_pending;
  logic [2:0] pending_slot;

  logic       idle_now;
  logic       drain_settled;

  assign idle_now = lookup_idle & miss_empty & ~pad_gen_busy & south_empty &
                    requests_empty & write_empty & read_idle;

  // Idle terms from every unit
  // The terms come from across the centre band, so idle is registered.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now;
    end
  end

  // Drain settle flag
  // Each port ready is a flop loaded from the previous state, so a port can
  // still take one transfer on the edge after the state that closes it. The
  // flag holds the no_data_ahead and idle decisions off until that transfer
  // shows in the registered status. It is 1 from the second cycle of
  // BIST_DRAIN and of BIST_CLOSED, because each is entered from one state only.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain_settled <= 1'b0;
    end else begin
      drain_settled <= state == BIST_DRAIN || state == BIST_CLOSED;
    end
  end

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  // A rotation written during a walk or BIST is held until the engine runs.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rotate_pending <= 1'b0;
      pending_slot   <= 3'd0;
    end else if (rotate_start) begin
      rotate_pending <= 1'b1;
      pending_slot   <= rotate_slot;
    end else if (state == ROTATE_WAIT) begin
      rotate_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state       <= WALK;
      walk_issued <= 1'b0;
      walk_start  <= 1'b0;
      walk_rotate <= 1'b0;
      walk_slot   <= 3'd0;
      key_swap    <= 1'b0;
      rotate_done <= 1'b0;
    end else begin
      walk_start  <= 1'b0;
      key_swap    <= 1'b0;
      rotate_done <= 1'b0;

      case (state)
        WALK: begin
          if (!walk_issued) begin
            walk_issued <= 1'b1;
            walk_start  <= 1'b1;
            walk_rotate <= 1'b0;
          end else if (walk_done) begin
            walk_issued <= 1'b0;
            state       <= RUN;
          end
        end

        RUN: begin
          if (rotate_pending) begin
            walk_slot <= pending_slot;
            state     <= ROTATE_WAIT;
          end else if (bist_select) begin
            state     <= BIST_DRAIN;
          end
        end

        ROTATE_WAIT: begin
          if (slot_quiet && !walk_issued) begin
            key_swap    <= 1'b1;
            walk_start  <= 1'b1;
            walk_rotate <= 1'b1;
            walk_issued <= 1'b1;
            state       <= ROTATE_WALK;
          end
        end

        ROTATE_WALK: begin
          if (walk_done) begin
            walk_issued <= 1'b0;
            rotate_done <= 1'b1;
            state       <= RUN;
          end
        end

        BIST_DRAIN: begin
          if (!bist_select) begin
            state <= RUN;
          end else if (no_data_ahead && drain_settled) begin
            state <= BIST_CLOSING;
          end
        end

        BIST_CLOSING: begin
          if (!bist_select) begin
            state <= RUN;
          end else begin
            state <= BIST_CLOSED;
          end
        end

        BIST_CLOSED: begin
          if (!bist_select) begin
            state <= RUN;
          end else if (idle && drain_settled) begin
            state <= BIST_RUN;
          end
        end

        BIST_RUN: begin
          if (!bist_select) begin
            state <= WALK;
          end
        end

        default: begin
          state <= WALK;
        end
      endcase
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================

  assign req_open    = state == RUN || state == ROTATE_WAIT || state == ROTATE_WALK ||
                       state == BIST_DRAIN;
  assign wdata_open  = state == RUN || state == ROTATE_WAIT || state == ROTATE_WALK;
  assign wdata_drain = state == BIST_DRAIN || state == BIST_CLOSING || state == BIST_CLOSED;
  assign rdata_open  = state != WALK && state != BIST_RUN;
  assign lookup_hold   = state == WALK || state == BIST_RUN;
  assign rotate_active = state == ROTATE_WAIT || state == ROTATE_WALK;
  assign bist_start  = state == BIST_RUN;
  assign walker_busy = state == WALK;

endmodule
