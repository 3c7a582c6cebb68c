// =============================================================================
// ime_miss_ctrl.sv: miss table, pad jobs and fill completion
// =============================================================================

module ime_miss_ctrl (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,

  // Allocation from the lookup
  input  logic         alloc_valid,
  input  logic [2:0]   alloc_entry,
  input  logic [33:0]  alloc_line,
  input  logic [2:0]   alloc_slot,
  input  logic [1:0]   alloc_way,

  // Table state for the lookup
  output logic [7:0]   entry_valid,
  output logic [271:0] entry_line,
  output logic [23:0]  entry_slot,
  output logic [15:0]  entry_way,
  output logic         miss_full,
  output logic [2:0]   miss_free_entry,

  // Key slots
  input  logic [767:0] key_flat,
  input  logic [383:0] nonce_flat,

  // Pad generator
  output logic         job_valid,
  input  logic         job_ready,
  output logic [127:0] job_key,
  output logic [63:0]  job_nonce,
  output logic [33:0]  job_line,
  output logic [2:0]   job_entry,
  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [127:0] fill_pad,
  input  logic [2:0]   fill_entry,
  input  logic [1:0]   fill_block,

  // Pad store fill port
  output logic         f_valid,
  output logic [8:0]   f_set,
  output logic [1:0]   f_way,
  output logic [1:0]   f_block,
  output logic [127:0] f_pad,
  input  logic         f_grant,

  // Tag write and completion
  input  logic         tag_busy,
  output logic         fill_announce,
  output logic         fill_scheduled,
  output logic         fill_tag_write,
  output logic [8:0]   fill_tag_set,
  output logic [1:0]   fill_tag_way,
  output logic [31:0]  fill_tag_data,
  output logic         fill_done,
  output logic [2:0]   fill_done_entry,
  output logic [8:0]   fill_done_set,
  output logic [1:0]   fill_done_way,

  output logic         empty
);

  // ===========================================================================
  // Table
  // ===========================================================================

  logic [33:0] line   [8];
  logic [2:0]  slot   [8];
  logic [1:0]  way    [8];
  logic [3:0]  blocks [8];
  logic [7:0]  complete;
  logic        done_wait;
  logic        done_soon;
  logic        done_now;
  logic [2:0]  done_entry;
  logic        held;
  logic [2:0]  held_entry;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_valid <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (alloc_valid && alloc_entry == 3'(n)) begin
          entry_valid[n] <= 1'b1;
        end else if (fill_done && done_entry == 3'(n)) begin
          entry_valid[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      if (alloc_valid && alloc_entry == 3'(n)) begin
        line[n]   <= alloc_line;
        slot[n]   <= alloc_slot;
        way[n]    <= alloc_way;
        blocks[n] <= 4'd0;
      end else if (f_valid && f_grant && held_entry == 3'(n)) begin
        blocks[n][f_block] <= 1'b1;
      end
    end
  end

  always_comb begin
    miss_free_entry = 3'd0;
    for (int n = 7; n >= 0; n--) begin
      entry_line[34*n +: 34] = line[n];
      entry_slot[3*n +: 3]   = slot[n];
      entry_way[2*n +: 2]    = way[n];
      complete[n]            = entry_valid[n] & (&blocks[n]);
      if (!entry_valid[n]) begin
        miss_free_entry = 3'(n);
      end
    end
  end

  assign miss_full = &entry_valid;
  assign empty     = ~|entry_valid;

  // ===========================================================================
  // Pad jobs in allocation order
  // ===========================================================================

  logic [2:0] job_order [8];
  logic [2:0] job_slots [8];
  logic [3:0] job_head;
  logic [3:0] job_head_next;
  logic [3:0] job_tail;
  logic [2:0] job_slot;

  assign job_head_next = job_head + 4'(job_valid & job_ready);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      job_head <= '0;
      job_tail <= '0;
    end else begin
      job_tail <= job_tail + 4'(alloc_valid);
      job_head <= job_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      job_order[job_tail[2:0]] <= alloc_entry;
      job_slots[job_tail[2:0]] <= alloc_slot;
    end
  end

  // The oldest job's entry and slot are kept in registers, so the key and
  // nonce selects start from flops.
  always_ff @(posedge clk) begin
    if (alloc_valid && job_tail == job_head_next) begin
      job_entry <= alloc_entry;
      job_slot  <= alloc_slot;
    end else begin
      job_entry <= job_order[job_head_next[2:0]];
      job_slot  <= job_slots[job_head_next[2:0]];
    end
  end

  assign job_valid = job_head != job_tail;
  assign job_line  = line[job_entry];

  // Only slots 0 to 5 are ever allocated
  always_comb begin
    job_key   = '0;
    job_nonce = '0;
    for (int k = 0; k < 6; k++) begin
      if (job_slot == 3'(k)) begin
        job_key   = key_flat[128*k +: 128];
        job_nonce = nonce_flat[64*k +: 64];
      end
    end
  end

  // ===========================================================================
  // Fill into the pad store
  // ===========================================================================

  // Each block is held in a register with its macro index before it asks for
  // its macro, which keeps the ring's output logic out of the pad store grants.
  assign fill_ready = ~held | f_grant;
  assign f_valid    = held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= 1'b0;
    end else if (fill_ready) begin
      held <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_ready && fill_valid) begin
      held_entry <= fill_entry;
      f_block    <= fill_block;
      f_set      <= line[fill_entry][8:0];
      f_way      <= way[fill_entry];
    end
  end

  always_ff @(posedge clk) begin
    if (key_clear) begin
      f_pad <= '0;
    end else if (fill_ready && fill_valid) begin
      f_pad <= fill_pad;
    end
  end

  // ===========================================================================
  // Completion
  // ===========================================================================

  // A completed line is announced two cycles before its tag write, so the
  // request port can refuse the request whose lookup would meet that write.
  // An allocation leaving the lookup announces its victim write in the same
  // way and goes first, so one tag write at most is announced a cycle. The
  // entry is released and the completion forwarded in the write cycle.
  logic       announce;

  assign announce = done_wait & ~alloc_valid & ~tag_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_wait <= 1'b0;
      done_soon <= 1'b0;
      done_now  <= 1'b0;
    end else begin
      done_soon <= announce;
      done_now  <= done_soon;
      if (announce) begin
        done_wait <= 1'b0;
      end else if (!done_wait && !done_soon && !done_now && |complete) begin
        done_wait <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!done_wait && !done_soon && !done_now) begin
      for (int n = 7; n >= 0; n--) begin
        if (complete[n]) begin
          done_entry <= 3'(n);
        end
      end
    end
  end

  assign fill_announce   = announce;
  assign fill_scheduled  = done_soon | done_now;
  assign fill_tag_write  = done_now;
  assign fill_tag_set    = line[done_entry][8:0];
  assign fill_tag_way    = way[done_entry];
  assign fill_tag_data   = {3'b000, slot[done_entry], 1'b1, line[done_entry][33:9]};
  assign fill_done       = done_now;
  assign fill_done_entry = done_entry;
  assign fill_done_set   = fill_tag_set;
  assign fill_done_way   = fill_tag_way;

endmodule
