// =============================================================================
// ime_read_prefetch.sv: in-order pad prefetch into eight flop slots
// =============================================================================

module ime_read_prefetch (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,
  input  logic         scan_enable,

  input  logic [5:0]   tail,
  output logic [4:0]   line,
  input  logic         line_bypass,
  input  logic         line_resident,
  input  logic [8:0]   line_set,
  input  logic [1:0]   line_way,

  output logic         p_valid,
  output logic [8:0]   p_set,
  output logic [1:0]   p_way,
  output logic [1:0]   p_block,
  input  logic         p_grant,
  input  logic         p_rsp_valid,
  input  logic [127:0] p_rsp_pad,

  input  logic         consume,
  output logic         pad_ready,
  output logic [127:0] pad
);

  localparam int SLOTS = 8;

  // ---------------------------------------------------------------------------
  // Request generation
  // ---------------------------------------------------------------------------

  logic [5:0] next_line;
  logic [1:0] next_block;
  logic [3:0] alloc_ptr;
  logic [3:0] read_ptr;
  logic       pending;
  logic       skip;
  logic       room;
  logic       ready;
  logic       load;
  logic       take;
  logic [2:0] p_slot;

  assign line = next_line[4:0];

  // Requests stop at the first line whose pads are not resident, so the
  // slots never hold pads of younger lines while an older line waits.
  assign pending = next_line != tail;
  assign skip    = pending & line_bypass;
  assign room    = (alloc_ptr - read_ptr) != 4'd8;
  assign ready   = pending & ~line_bypass & line_resident & room;
  assign load    = ~p_valid | p_grant;
  assign take    = load & ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_line  <= 6'd0;
      next_block <= 2'd0;
    end else if (skip) begin
      next_line  <= next_line + 6'd1;
      next_block <= 2'd0;
    end else if (take) begin
      next_block <= next_block + 2'd1;
      if (next_block == 2'd3) begin
        next_line <= next_line + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p_valid   <= 1'b0;
      p_set     <= 9'd0;
      p_way     <= 2'd0;
      p_block   <= 2'd0;
      p_slot    <= 3'd0;
      alloc_ptr <= 4'd0;
    end else begin
      if (load) begin
        p_valid <= ready;
      end
      if (take) begin
        p_set     <= line_set;
        p_way     <= line_way;
        p_block   <= next_block;
        p_slot    <= alloc_ptr[2:0];
        alloc_ptr <= alloc_ptr + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response tracking
  // ---------------------------------------------------------------------------

  logic       granted_1;
  logic       granted_2;
  logic [2:0] slot_1;
  logic [2:0] slot_2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      granted_1 <= 1'b0;
      granted_2 <= 1'b0;
    end else begin
      granted_1 <= p_valid & p_grant;
      granted_2 <= granted_1;
    end
  end

  always_ff @(posedge clk) begin
    slot_1 <= p_slot;
    slot_2 <= slot_1;
  end

  // ---------------------------------------------------------------------------
  // Pad slots
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] slot_valid;
  logic [127:0]     slot_pad [SLOTS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_ptr   <= 4'd0;
      slot_valid <= '0;
    end else begin
      read_ptr <= read_ptr + {3'd0, consume};
      for (int i = 0; i < SLOTS; i++) begin
        if (granted_2 && slot_2 == i[2:0]) begin
          slot_valid[i] <= 1'b1;
        end else if (consume && read_ptr[2:0] == i[2:0]) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Each slot has its own clock gate, because a slot loads once per pad block.
  // Pads arriving during the key clear are dropped, so no pad is held after it.
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic         load_slot;
    logic         slot_clk;
    logic [127:0] value;

    assign load_slot = key_clear | (granted_2 & (slot_2 == 3'(i)));

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_slot),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= key_clear ? 128'd0 : p_rsp_pad;
    end

    assign slot_pad[i] = value;
  end

  assign pad_ready = slot_valid[read_ptr[2:0]];
  assign pad       = slot_pad[read_ptr[2:0]];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The clocked reset is unknown for its first two edges after power-up
  a_response : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) granted_2 == p_rsp_valid);
  a_consume  : assert property (@(posedge clk) disable iff (core_reset) consume |-> pad_ready);

endmodule
