// =============================================================================
// ime_aes_round.sv: one AES round stage of the pad ring
// =============================================================================

module ime_aes_round (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,

  // Ring input, from the registers of the previous unit
  input  logic         in_valid,
  input  logic         in_exit,
  input  logic [3:0]   in_round,
  input  logic [127:0] in_state,
  input  logic [127:0] in_key,
  input  logic [2:0]   in_entry,
  input  logic [1:0]   in_block,

  // New block, after the initial AddRoundKey and the first SubBytes
  input  logic         take_new,
  input  logic [127:0] new_substituted,
  input  logic [127:0] new_key,
  input  logic [31:0]  new_key_substituted,
  input  logic [2:0]   new_entry,
  input  logic [1:0]   new_block,

  // Unit registers
  output logic         valid,
  output logic [3:0]   round,
  output logic [127:0] state,
  output logic [127:0] key,
  output logic [2:0]   entry,
  output logic [1:0]   block,

  // Register inputs, for the ring control look-ahead
  output logic         next_valid,
  output logic         next_finished
);

  // ---------------------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] xtime(input logic [7:0] value);
    xtime = {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    mix_column[31:24] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
    mix_column[23:16] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
    mix_column[15:8]  = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
    mix_column[7:0]   = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
  endfunction

  // ---------------------------------------------------------------------------
  // S-boxes of the ring input
  // ---------------------------------------------------------------------------

  logic [127:0] ring_substituted;
  logic [31:0]  ring_key_substituted;

  ime_aes_sub_bytes u_sub_bytes (
    .state_in  (in_state),
    .state_out (ring_substituted)
  );

  ime_aes_sub_word u_sub_word (
    .word_in  (in_key[31:0]),
    .word_out (ring_key_substituted)
  );

  // ---------------------------------------------------------------------------
  // Entry multiplexer
  // ---------------------------------------------------------------------------

  // The multiplexer sits behind the S-boxes, and ime_pad_gen delivers the new
  // block already substituted. Its select then has the S-box delay to reach
  // all 300 bits, which would otherwise lie on the ring's critical path.
  logic [127:0] substituted;
  logic [127:0] entry_key;
  logic [31:0]  entry_key_substituted;
  logic [3:0]   entry_round;
  logic [2:0]   entry_tag;
  logic [1:0]   entry_block;
  logic         live;

  assign substituted           = take_new ? new_substituted     : ring_substituted;
  assign entry_key             = take_new ? new_key             : in_key;
  assign entry_key_substituted = take_new ? new_key_substituted : ring_key_substituted;
  assign entry_round           = take_new ? 4'd0                : in_round;
  assign entry_tag             = take_new ? new_entry           : in_entry;
  assign entry_block           = take_new ? new_block           : in_block;
  assign live                  = take_new | (in_valid & ~in_exit);

  // ---------------------------------------------------------------------------
  // Round selection
  // ---------------------------------------------------------------------------

  logic keep;
  logic last_round;
  logic finished;
  logic select_mix;
  logic select_last;
  logic select_pass;

  assign keep        = live & ~key_clear;
  assign last_round  = entry_round == 4'd9;
  assign finished    = entry_round == 4'd10;
  assign select_mix  = keep & ~last_round & ~finished;
  assign select_last = keep & last_round;
  assign select_pass = keep & finished;

  // ---------------------------------------------------------------------------
  // ShiftRows, MixColumns, AddRoundKey
  // ---------------------------------------------------------------------------

  logic [127:0] shifted;
  logic [127:0] mixed;

  // Byte r + 4c of the result is byte r + 4((c + r) mod 4) of the input
  for (genvar c = 0; c < 4; c++) begin : g_column
    for (genvar r = 0; r < 4; r++) begin : g_row
      assign shifted[127 - 8*(r + 4*c) -: 8] = substituted[127 - 8*(r + 4*((c + r) % 4)) -: 8];
    end
    assign mixed[127 - 32*c -: 32] = mix_column(shifted[127 - 32*c -: 32]);
  end

  // The round key joins each branch before the select, where it can enter
  // the MixColumns XOR tree early. The final round skips MixColumns. A
  // finished block that could not leave passes unchanged. With no select
  // the state clears to 0.
  logic [127:0] state_next;

  assign state_next = ({128{select_mix}}  & (mixed ^ entry_key))
                    | ({128{select_last}} & (shifted ^ entry_key))
                    | ({128{select_pass}} & in_state);

  // ---------------------------------------------------------------------------
  // Next round key
  // ---------------------------------------------------------------------------

  // The register holds the key of the round that the next unit performs.
  // Round r + 1 runs here, so the key step makes round key r + 2.
  logic [7:0]   rcon;
  logic [127:0] key_expanded;
  logic [127:0] key_next;

  always_comb begin
    unique case (entry_round)
      4'd0:    rcon = 8'h02;
      4'd1:    rcon = 8'h04;
      4'd2:    rcon = 8'h08;
      4'd3:    rcon = 8'h10;
      4'd4:    rcon = 8'h20;
      4'd5:    rcon = 8'h40;
      4'd6:    rcon = 8'h80;
      4'd7:    rcon = 8'h1b;
      4'd8:    rcon = 8'h36;
      default: rcon = 8'h00;
    endcase
  end

  ime_aes_key_step u_key_step (
    .key_in      (entry_key),
    .substituted (entry_key_substituted),
    .rcon        (rcon),
    .key_out     (key_expanded)
  );

  // Zero the key once the tenth round is done, since it is no longer needed
  assign key_next = key_expanded & {128{select_mix}};

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign next_valid    = keep;
  assign next_finished = keep & (last_round | finished);

  always_ff @(posedge clk) begin
    state <= state_next;
    key   <= key_next;
    entry <= entry_tag;
    block <= entry_block;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= 1'b0;
      round <= 4'd0;
    end else begin
      valid <= keep;
      round <= keep ? (finished ? 4'd10 : entry_round + 4'd1) : 4'd0;
    end
  end

  // A new block may only enter a free slot
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(take_new && in_valid && !in_exit));
    end
  end

endmodule
