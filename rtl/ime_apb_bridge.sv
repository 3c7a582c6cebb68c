// =============================================================================
// ime_apb_bridge.sv: APB to core register crossing
// =============================================================================

module ime_apb_bridge (
  // APB side
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Core side
  input  logic         clk,
  input  logic         bridge_reset,
  input  logic         core_reset,
  output logic         reg_request,
  output logic         reg_write,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         reg_error,
  input  logic         reg_ack
);

  // APB side
  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  apb_state_t  apb_state;
  logic        start_transfer;
  logic        request;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_sync;
  logic        response_ready;
  logic        response_error;

  // Core side
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_WAIT,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_sync;
  logic        ack;
  logic [31:0] core_rdata;
  logic        core_error;

  // ===========================================================================
  // APB side (pclk)
  // ===========================================================================

  // A transfer is taken in its access phase, so one whose setup phase fell in
  // the reset release is still served. A new one waits until the previous
  // acknowledge has dropped.
  assign start_transfer = apb_psel && apb_penable && !ack_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_state      <= APB_IDLE;
      request        <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start_transfer) begin
            request   <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end

        APB_WAIT: begin
          if (ack_sync) begin
            request        <= 1'b0;
            response_ready <= 1'b1;
            response_error <= core_error;
            apb_state      <= APB_RESPOND;
          end
        end

        default: begin
          response_ready <= 1'b0;
          response_error <= 1'b0;
          apb_state      <= APB_IDLE;
        end
      endcase
    end
  end

  // Held until the acknowledge. The write data is zeroed after each transfer
  // and in reset, so no key word stays in the bridge for a scan unload.
  always_ff @(posedge pclk) begin
    if (apb_reset || apb_state == APB_RESPOND) begin
      held_wdata <= 32'd0;
    end else if (apb_state == APB_IDLE && start_transfer) begin
      held_wdata <= apb_pwrite ? apb_pwdata : 32'd0;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE && start_transfer) begin
      held_write <= apb_pwrite;
      held_addr  <= apb_paddr;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= 32'd0;
    end else if (apb_state == APB_WAIT && ack_sync) begin
      apb_prdata <= core_rdata;
    end
  end

  ime_sync u_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (ack),
    .q     (ack_sync)
  );

  // The top level gates both with the asynchronous APB reset
  assign apb_pready  = response_ready;
  assign apb_pslverr = response_error;

  // ===========================================================================
  // Core side (clk)
  // ===========================================================================

  ime_sync u_request_sync (
    .clk   (clk),
    .reset (bridge_reset),
    .d     (request),
    .q     (request_sync)
  );

  // A transfer whose access edge finds the core in reset gets an error and
  // no access, so it takes effect exactly once or not at all.
  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      core_state  <= CORE_IDLE;
      reg_request <= 1'b0;
      ack         <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_sync) begin
            reg_request <= 1'b1;
            core_state  <= CORE_ACCESS;
          end
        end

        // core_reset must be the clocked copy that also clears reg_ack, so
        // this state and the register block decide at the same edge.
        CORE_ACCESS: begin
          reg_request <= 1'b0;
          if (core_reset) begin
            ack        <= 1'b1;
            core_state <= CORE_DONE;
          end else begin
            core_state <= CORE_WAIT;
          end
        end

        // The register block answers at the edge after the request, so this
        // state lasts one cycle.
        CORE_WAIT: begin
          if (reg_ack) begin
            ack        <= 1'b1;
            core_state <= CORE_DONE;
          end
        end

        default: begin
          if (!request_sync) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // APB signals are stable here, because request_sync rose only after they
  // were held.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && request_sync) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (bridge_reset || core_state == CORE_DONE) begin
      reg_wdata <= 32'd0;
    end else if (core_state == CORE_IDLE && request_sync) begin
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (core_state == CORE_ACCESS && core_reset) begin
      core_rdata <= 32'd0;
      core_error <= 1'b1;
    end else if (core_state == CORE_WAIT && reg_ack) begin
      core_rdata <= reg_rdata;
      core_error <= reg_error;
    end
  end

  wait_answered: assert property (
    @(posedge clk) disable iff (bridge_reset) core_state == CORE_WAIT |-> reg_ack
  );

endmodule
