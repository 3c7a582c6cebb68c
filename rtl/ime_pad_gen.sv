// =============================================================================
// ime_pad_gen.sv: pad generator with a ring of AES round units
// =============================================================================

module ime_pad_gen #(
  parameter int ROUND_UNITS = 5
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,

  // Line jobs from the miss controller
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [127:0] job_key,
  input  logic [63:0]  job_nonce,
  input  logic [33:0]  job_line,
  input  logic [2:0]   job_entry,

  // Finished pad blocks, in any order
  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [127:0] fill_pad,
  output logic [2:0]   fill_entry,
  output logic [1:0]   fill_block,

  output logic         busy
);

  localparam int UNITS = ROUND_UNITS;
  localparam int QUEUE = 2;

  // ===========================================================================
  // Job queue
  // ===========================================================================

  typedef struct packed {
    logic [127:0] key;
    logic [63:0]  nonce;
    logic [33:0]  line;
    logic [2:0]   entry;
  } job_t;

  job_t       queue_words [QUEUE];
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic       queue_head;
  logic       queue_tail;
  job_t       queue_out;

  // No job is taken while key_clear empties the queue
  assign job_ready   = (queue_count != 2'(QUEUE)) & ~key_clear;
  assign queue_write = job_valid & job_ready;
  assign queue_out   = queue_words[queue_head];

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (key_clear) begin
        queue_words[i] <= '0;
      end else if (queue_write && queue_tail == 1'(i)) begin
        queue_words[i] <= '{key: job_key, nonce: job_nonce, line: job_line, entry: job_entry};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
      queue_head  <= queue_head ^ queue_read;
      queue_tail  <= queue_tail ^ queue_write;
    end
  end

  // ===========================================================================
  // Current job
  // ===========================================================================

  // The first round key is made here once per job, so the ring registers
  // always hold the key of the round that comes next.
  logic [31:0]  first_key_substituted;
  logic [127:0] first_round_key;

  ime_aes_sub_word u_first_sub_word (
    .word_in  (queue_out.key[31:0]),
    .word_out (first_key_substituted)
  );

  ime_aes_key_step u_first_key (
    .key_in      (queue_out.key),
    .substituted (first_key_substituted),
    .rcon        (8'h01),
    .key_out     (first_round_key)
  );

  logic         current_valid;
  logic [127:0] current_key;
  logic [127:0] current_round_key;
  logic [63:0]  current_nonce;
  logic [33:0]  current_line;
  logic [2:0]   current_entry;
  logic [1:0]   current_block;
  logic         block_issue;
  logic         current_done;

  assign current_done = block_issue & (current_block == 2'd3);
  assign queue_read   = (queue_count != 2'd0) & (~current_valid | current_done);

  always_ff @(posedge clk) begin
    if (key_clear) begin
      current_key       <= '0;
      current_round_key <= '0;
      current_nonce     <= '0;
      current_line      <= '0;
      current_entry     <= '0;
    end else if (queue_read) begin
      current_key       <= queue_out.key;
      current_round_key <= first_round_key;
      current_nonce     <= queue_out.nonce;
      current_line      <= queue_out.line;
      current_entry     <= queue_out.entry;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      current_valid <= 1'b0;
      current_block <= 2'd0;
    end else begin
      current_valid <= queue_read | (current_valid & ~current_done);
      current_block <= current_block + 2'(block_issue);
    end
  end

  // ===========================================================================
  // New block register
  // ===========================================================================

  // The new block is held after its first SubBytes, and with SubWord of its
  // round key, because the ring's entry multiplexer sits behind the S-boxes.
  logic [UNITS-1:0] take;
  logic             new_valid;
  logic             new_taken;
  logic             new_valid_next;
  logic [127:0]     new_substituted;
  logic [127:0]     new_key;
  logic [31:0]      new_key_substituted;
  logic [2:0]       new_entry;
  logic [1:0]       new_block;
  logic [127:0]     counter_block;
  logic [127:0]     block_substituted;
  logic [31:0]      key_substituted;

  assign new_taken      = |take;
  assign block_issue    = current_valid & (~new_valid | new_taken);
  assign new_valid_next = block_issue | (new_valid & ~new_taken);
  assign counter_block  = {current_nonce, 28'h0, current_line, current_block};

  ime_aes_sub_bytes u_sub_bytes (
    .state_in  (counter_block ^ current_key),
    .state_out (block_substituted)
  );

  ime_aes_sub_word u_sub_word (
    .word_in  (current_round_key[31:0]),
    .word_out (key_substituted)
  );

  always_ff @(posedge clk) begin
    if (key_clear) begin
      new_substituted     <= '0;
      new_key             <= '0;
      new_key_substituted <= '0;
      new_entry           <= '0;
      new_block           <= '0;
    end else if (block_issue) begin
      new_substituted     <= block_substituted;
      new_key             <= current_round_key;
      new_key_substituted <= key_substituted;
      new_entry           <= current_entry;
      new_block           <= current_block;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= new_valid_next;
    end
  end

  // ===========================================================================
  // Round unit ring
  // ===========================================================================

  logic [UNITS-1:0] exits;
  logic [UNITS-1:0] unit_valid;
  logic [3:0]       unit_round [UNITS];
  logic [127:0]     unit_state [UNITS];
  logic [127:0]     unit_key   [UNITS];
  logic [2:0]       unit_entry [UNITS];
  logic [1:0]       unit_block [UNITS];
  logic [UNITS-1:0] unit_next_valid;
  logic [UNITS-1:0] unit_next_finished;

  for (genvar i = 0; i < UNITS; i++) begin : g_unit
    localparam int PREVIOUS = (i + UNITS - 1) % UNITS;

    ime_aes_round u_round (
      .clk                 (clk),
      .core_reset          (core_reset),
      .key_clear           (key_clear),
      .in_valid            (unit_valid[PREVIOUS]),
      .in_exit             (exits[PREVIOUS]),
      .in_round            (unit_round[PREVIOUS]),
      .in_state            (unit_state[PREVIOUS]),
      .in_key              (unit_key[PREVIOUS]),
      .in_entry            (unit_entry[PREVIOUS]),
      .in_block            (unit_block[PREVIOUS]),
      .take_new            (take[i]),
      .new_substituted     (new_substituted),
      .new_key             (new_key),
      .new_key_substituted (new_key_substituted),
      .new_entry           (new_entry),
      .new_block           (new_block),
      .valid               (unit_valid[i]),
      .round               (unit_round[i]),
      .state               (unit_state[i]),
      .key                 (unit_key[i]),
      .entry               (unit_entry[i]),
      .block               (unit_block[i]),
      .next_valid          (unit_next_valid[i]),
      .next_finished       (unit_next_finished[i])
    );
  end

  // ===========================================================================
  // Ring control
  // ===========================================================================

  // Entry and exit are decided one cycle ahead from the register inputs of the
  // units and the FIFO, and held in flops, so the entry mux select never waits
  // for control logic.
  //
  // A finished block leaves only in a cycle in which the FIFO has a free entry
  // for it. Otherwise it goes round again unchanged and keeps its slot, and a
  // new block enters only a slot that is empty or whose block leaves in that
  // cycle. Every block therefore stays in its slot until the FIFO has taken it,
  // whatever fill_ready does, so none can be lost. Admission by credits was not
  // used because the four FIFO entries would hold the ring below five blocks
  // in flight and cut its rate.
  logic [2:0]       fifo_count;
  logic [2:0]       fifo_count_next;
  logic             fifo_push;
  logic             fifo_pop;
  logic             fifo_room_next;
  logic [UNITS-1:0] free_next;
  logic [UNITS-1:0] exits_next;
  logic [UNITS-1:0] take_next;

  assign fifo_push       = |exits;
  assign fifo_pop        = fill_valid & fill_ready;
  assign fifo_count_next = fifo_count + 3'(fifo_push) - 3'(fifo_pop);
  assign fifo_room_next  = fifo_count_next != 3'd4;

  always_comb begin
    exits_next = '0;
    for (int i = UNITS - 1; i >= 0; i--) begin
      if (fifo_room_next && unit_next_finished[i]) begin
        exits_next    = '0;
        exits_next[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < UNITS; i++) begin
      free_next[i] = ~unit_next_valid[(i + UNITS - 1) % UNITS] | exits_next[(i + UNITS - 1) % UNITS];
    end
  end

  always_comb begin
    take_next = '0;
    for (int i = UNITS - 1; i >= 0; i--) begin
      if (new_valid_next && free_next[i]) begin
        take_next    = '0;
        take_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || key_clear) begin
      take  <= '0;
      exits <= '0;
    end else begin
      take  <= take_next;
      exits <= exits_next;
    end
  end

  // ===========================================================================
  // Exit collection and fill FIFO
  // ===========================================================================

  logic [132:0] exit_word;

  always_comb begin
    exit_word = '0;
    for (int i = 0; i < UNITS; i++) begin
      exit_word = exit_word | ({133{exits[i]}} & {unit_state[i], unit_entry[i], unit_block[i]});
    end
  end

  ime_fill_fifo #(
    .WIDTH (133)
  ) u_fill_fifo (
    .clk        (clk),
    .core_reset (core_reset),
    .key_clear  (key_clear),
    .push       (fifo_push),
    .push_data  (exit_word),
    .pop_valid  (fill_valid),
    .pop_ready  (fill_ready),
    .pop_data   ({fill_pad, fill_entry, fill_block}),
    .count      (fifo_count)
  );

  assign busy = (queue_count != 2'd0) | current_valid | new_valid | (|unit_valid) | fill_valid;

endmodule
