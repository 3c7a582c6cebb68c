// =============================================================================
// ime_lookup.sv: tag lookup, region match, pseudo-LRU and victim choice
// =============================================================================

module ime_lookup (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_enable,
  input  logic         lookup_hold,
  input  logic         rotate_active,
  input  logic [2:0]   rotate_slot,
  output logic         slot_quiet,

  // Request registers
  input  logic         issue_valid,
  input  logic [33:0]  issue_line,
  input  logic         issue_write,
  input  logic [2:0]   issue_region,
  input  logic [7:0]   issue_id,
  output logic         issue_take,
  output logic         commit,
  output logic         replay,
  output logic         replay_keep,

  // Tag store
  output logic         tag_read,
  output logic [8:0]   tag_read_set,
  input  logic [127:0] tag_rdata,
  input  logic         tag_busy,
  output logic         victim_write,
  output logic         victim_scheduled,
  output logic [8:0]   victim_set,
  output logic [1:0]   victim_way,

  // Region table
  input  logic         enable,
  input  logic [223:0] region_base,
  input  logic [223:0] region_limit,
  input  logic [23:0]  region_slot,
  input  logic [7:0]   region_en,

  // Miss table
  input  logic [7:0]   entry_valid,
  input  logic [271:0] entry_line,
  input  logic [23:0]  entry_slot,
  input  logic [15:0]  entry_way,
  input  logic         miss_full,
  input  logic [2:0]   miss_free_entry,
  input  logic         fill_tag_write,
  input  logic         fill_done,
  input  logic [2:0]   fill_done_entry,
  output logic         alloc_valid,
  output logic [2:0]   alloc_entry,
  output logic [33:0]  alloc_line,
  output logic [2:0]   alloc_slot,
  output logic [1:0]   alloc_way,

  // Pins held by queued writes
  output logic [8:0]   pin_set,
  input  logic [3:0]   write_pins,

  // Lookup result, one per request in accepted order
  input  logic         south_room,
  output logic         job_valid,
  output logic [33:0]  job_line,
  output logic         job_write,
  output logic [2:0]   job_region,
  output logic [7:0]   job_id,
  output logic         job_bypass,
  output logic [1:0]   job_way,
  output logic [2:0]   job_entry,
  output logic         job_resident,
  output logic         job_fast,
  output logic [1:0]   job_hit_way,

  // Line retirement
  input  logic         rd_line_done,
  input  logic         write_line_done,

  output logic         idle
);

  localparam int READS  = 32;
  localparam int LIMIT  = 29;
  localparam int GROUPS = 16;

  // ===========================================================================
  // Issue
  // ===========================================================================

  logic        l1_valid;
  logic [33:0] l1_line;
  logic        l1_write;
  logic [2:0]  l1_region;
  logic [7:0]  l1_id;
  logic [2:0]  l1_slot;
  logic        l1_bypass;
  logic [7:0]  l1_line_match;

  logic        l2_valid;
  logic [33:0] l2_line;
  logic        l2_write;
  logic [2:0]  l2_region;
  logic [7:0]  l2_id;
  logic        l2_bypass;
  logic [2:0]  l2_slot;
  logic        l2_hit;
  logic        l2_match;
  logic [1:0]  l2_way;
  logic [2:0]  l2_entry;
  logic [2:0]  l2_plru;
  logic [3:0]  pins;

  logic [5:0]  reads_outstanding;
  logic [5:0]  writes_outstanding;
  logic        needs_alloc;
  logic        update_valid;
  logic [8:0]  update_set;
  logic        rotate_hold;
  logic        l2_blocked;
  logic        l2_exit;
  logic        l2_redo;
  logic        room;

  // Tag writes are announced two cycles ahead and the request port refuses
  // the request that would issue in a write cycle, so only a request that
  // already waits meets one. Issue also pauses while stage 2 holds or sends
  // back a lookup, because the replay restarts it there.
  logic tag_write_now;

  assign needs_alloc   = l2_valid & ~l2_bypass & ~l2_hit & ~l2_match & ~l2_redo;
  assign room          = south_room &&
                         reads_outstanding <= 6'(LIMIT) &&
                         writes_outstanding <= 6'(LIMIT);
  assign tag_write_now = victim_write | fill_tag_write;
  assign issue_take    = issue_valid & ~lookup_hold & ~tag_busy & ~tag_write_now &
                         ~l2_blocked & ~l2_redo & room;

  assign tag_read     = issue_take;
  assign tag_read_set = issue_line[8:0];

  // ===========================================================================
  // Region and miss-table match
  // ===========================================================================

  logic [7:0] range_hit;
  logic [7:0] line_hit;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      range_hit[n] = region_en[n] &&
                     issue_line[33:6] >= region_base[28*n +: 28] &&
                     issue_line[33:6] <= region_limit[28*n +: 28];
      line_hit[n]  = issue_line == entry_line[34*n +: 34];
    end
  end

  // Lowest matching entry gives the slot. The choice is registered with the
  // range match, because a choice made in stage 1 would take SLOT from an ATTR
  // write that landed on the issue edge while EN came from the value before it.
  logic [7:0] range_first;
  logic       range_any;
  logic [2:0] issue_slot;
  logic       issue_bypass;

  always_comb begin
    range_any  = 1'b0;
    issue_slot = 3'd0;
    for (int n = 0; n < 8; n++) begin
      range_first[n] = range_hit[n] & ~range_any;
      range_any      = range_any | range_hit[n];
      issue_slot     = issue_slot | ({3{range_first[n]}} & region_slot[3*n +: 3]);
    end
  end

  assign issue_bypass = ~enable | ~range_any | (issue_slot > 3'd5);

  // ===========================================================================
  // Stage 1
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= issue_take & ~rotate_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      l1_line       <= issue_line;
      l1_write      <= issue_write;
      l1_region     <= issue_region;
      l1_id         <= issue_id;
      l1_slot       <= issue_slot;
      l1_bypass     <= issue_bypass;
      l1_line_match <= line_hit;
    end
  end

  // A request of a rotating slot is sent back to issue, and every younger one
  // with it, until the rotation ends.
  assign rotate_hold = rotate_active & l1_valid & ~l1_bypass & (l1_slot == rotate_slot);

  // Four-way compare
  logic [3:0] way_hit;
  logic [1:0] hit_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = tag_rdata[32*w + 25] &&
                   tag_rdata[32*w +: 25] == l1_line[33:9] &&
                   tag_rdata[32*w + 26 +: 3] == l1_slot;
    end
    hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};
  end

  // Allocations of the last two cycles
  logic [1:0] victim;
  logic       alloc_last_valid;
  logic [8:0] alloc_last_set;
  logic [1:0] alloc_last_way;
  logic [2:0] alloc_last_entry;
  logic       alloc_old_valid;
  logic [8:0] alloc_old_set;
  logic [1:0] alloc_old_way;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      alloc_last_valid <= 1'b0;
      alloc_old_valid  <= 1'b0;
    end else begin
      alloc_last_valid <= alloc_valid;
      alloc_old_valid  <= alloc_last_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_last_set   <= l2_line[8:0];
    alloc_last_way   <= victim;
    alloc_last_entry <= miss_free_entry;
    alloc_old_set    <= alloc_last_set;
    alloc_old_way    <= alloc_last_way;
  end

  // Miss-table match on line and slot, with fill completion forwarded. The
  // line compare of stage 1 was made before the last allocation wrote its
  // entry, so that entry is left out and the stale check sends such a
  // request back.
  logic [7:0] entry_fresh;
  logic [7:0] entry_match;
  logic [2:0] match_entry;
  logic       any_match;
  logic       forward1;
  logic [1:0] match_way;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      entry_fresh[n] = alloc_last_valid & (alloc_last_entry == 3'(n));
    end
  end

  always_comb begin
    match_entry = 3'd0;
    for (int n = 0; n < 8; n++) begin
      entry_match[n] = l1_line_match[n] & entry_valid[n] & ~entry_fresh[n] &
                       (entry_slot[3*n +: 3] == l1_slot);
      if (entry_match[n]) begin
        match_entry = 3'(n);
      end
    end
  end

  assign any_match = |entry_match & ~l1_bypass;
  assign forward1  = any_match & fill_done & (fill_done_entry == match_entry);
  assign match_way = entry_way[2*match_entry +: 2];

  // Against the allocations of this cycle and the two before
  logic       stale_now;
  logic       stale_last;
  logic       stale_old;
  logic       stale1;

  logic       join1;
  logic       keeps_now;
  logic       keeps_last;
  logic       keeps_old;

  // The request in stage 1 read the tags before the victim tag write of an
  // allocation of this cycle or the two before it, and the miss table before
  // the entry of one of this cycle or the last. In its set, only a join or a
  // hit outside the victim way still holds, and any other result is looked
  // up again from issue.
  assign join1      = any_match & ~forward1;
  assign keeps_now  = join1 | ((|way_hit) & ~way_hit[victim]) | (forward1 & (match_way != victim));
  assign keeps_last = join1 | ((|way_hit) & ~way_hit[alloc_last_way]) |
                      (forward1 & (match_way != alloc_last_way));
  assign keeps_old  = join1 | ((|way_hit) & ~way_hit[alloc_old_way]) |
                      (forward1 & (match_way != alloc_old_way));

  assign stale_now  = alloc_valid & (l1_line[8:0] == l2_line[8:0]) & ~keeps_now;
  assign stale_last = alloc_last_valid & (l1_line[8:0] == alloc_last_set) & ~keeps_last;
  assign stale_old  = alloc_old_valid & (l1_line[8:0] == alloc_old_set) & ~keeps_old;
  assign stale1     = ~l1_bypass & (stale_now | stale_last | stale_old);

  // ===========================================================================
  // Pseudo-LRU state
  // ===========================================================================

  logic [1535:0]     plru_state;
  logic [2:0]        plru_read;
  logic [2:0]        plru_next;
  logic [2:0]        plru_l1;
  logic [95:0]       plru_group;
  logic [2:0]        update_state;
  logic              update_late;
  logic [8:0]        update_late_set;
  logic [2:0]        update_late_state;
  logic [GROUPS-1:0] group_clk;

  // The group of 32 sets is read at issue and the set within it in stage 1
  always_ff @(posedge clk) begin
    if (issue_take) begin
      plru_group <= plru_state[96*issue_line[8:5] +: 96];
    end
  end

  assign plru_read = plru_group[3*l1_line[4:0] +: 3];

  // The group read misses the updates of requests that leave stage 2 from the
  // cycle before issue on, so stage 1 takes the newest of them to its set.
  // The tree then follows every hit exactly, and no victim comes from a stale one.
  always_comb begin
    plru_l1 = plru_read;
    if (update_late && update_late_set == l1_line[8:0]) begin
      plru_l1 = update_late_state;
    end
    if (update_valid && update_set == l1_line[8:0]) begin
      plru_l1 = update_state;
    end
    if (l2_exit && !l2_bypass && l2_line[8:0] == l1_line[8:0]) begin
      plru_l1 = plru_next;
    end
  end

  // Bits: [0] 1 picks ways 2,3 next, [1] 1 picks way 1 over 0, [2] 1 picks way 3 over 2
  always_comb begin
    plru_next = l2_plru;
    plru_next[0] = ~job_way[1];
    if (job_way[1]) begin
      plru_next[2] = ~job_way[0];
    end else begin
      plru_next[1] = ~job_way[0];
    end
  end

  // The update is written one cycle after the request leaves stage 2
  always_ff @(posedge clk) begin
    if (core_reset) begin
      update_valid <= 1'b0;
      update_late  <= 1'b0;
    end else begin
      update_valid <= l2_exit & ~l2_bypass;
      update_late  <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_set        <= l2_line[8:0];
    update_state      <= plru_next;
    update_late_set   <= update_set;
    update_late_state <= update_state;
  end

  // Gated in groups of 32 sets
  for (genvar g = 0; g < GROUPS; g++) begin : g_plru
    logic        enable_group;
    logic [95:0] group_state;

    assign enable_group = core_reset | (update_valid & (update_set[8:5] == 4'(g)));

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable_group),
      .test_enable (scan_enable),
      .gated_clk   (group_clk[g])
    );

    always_ff @(posedge group_clk[g]) begin
      for (int s = 0; s < 32; s++) begin
        if (core_reset) begin
          group_state[3*s +: 3] <= 3'd0;
        end else if (update_valid && update_set == 9'(32*g + s)) begin
          group_state[3*s +: 3] <= update_state;
        end
      end
    end

    assign plru_state[96*g +: 96] = group_state;
  end

  // ===========================================================================
  // Pins
  // ===========================================================================

  logic [READS-1:0] read_live;
  logic [READS-1:0] read_pinned;
  logic [8:0]       read_set [READS];
  logic [1:0]       read_way [READS];
  logic [4:0]       read_head;
  logic [4:0]       read_tail;
  logic [3:0]       pins_next;

  // Pins are gathered for the request in stage 1, with the pin of the request
  // leaving stage 2 in the same cycle added. While stage 2 holds an
  // allocation they are gathered for it instead.
  logic pins_early;
  logic pins_ok;

  assign pins_early = l1_valid & ~l2_blocked;
  assign pin_set    = pins_early ? l1_line[8:0] : l2_line[8:0];

  always_comb begin
    pins_next = write_pins;
    if (pins_early && l2_exit && !l2_bypass && l2_line[8:0] == l1_line[8:0]) begin
      pins_next[job_way] = 1'b1;
    end
    for (int i = 0; i < READS; i++) begin
      if (read_live[i] && read_pinned[i] && read_set[i] == pin_set) begin
        pins_next[read_way[i]] = 1'b1;
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (entry_valid[n] && entry_line[34*n +: 9] == pin_set) begin
        pins_next[entry_way[2*n +: 2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    pins <= pins_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pins_ok <= 1'b0;
    end else begin
      pins_ok <= l2_blocked | pins_early;
    end
  end

  // Outstanding lines, retired in order
  logic       read_push;
  logic       write_push;
  logic [3:0] read_class [READS];
  logic [3:0] write_class [READS];
  logic [4:0] write_head;
  logic [4:0] write_tail;
  logic [3:0] job_class;
  logic [3:0] read_retire;
  logic [3:0] write_retire;

  assign read_push    = l2_exit & ~l2_write;
  assign write_push   = l2_exit & l2_write;
  assign job_class    = {l2_bypass, l2_slot};
  assign read_retire  = read_class[read_head];
  assign write_retire = write_class[write_head];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_live  <= '0;
      read_head  <= '0;
      read_tail  <= '0;
      write_head <= '0;
      write_tail <= '0;
    end else begin
      if (read_push) begin
        read_live[read_tail] <= 1'b1;
        read_tail            <= read_tail + 5'd1;
      end
      if (rd_line_done) begin
        read_live[read_head] <= 1'b0;
        read_head            <= read_head + 5'd1;
      end
      write_tail <= write_tail + 5'(write_push);
      write_head <= write_head + 5'(write_line_done);
    end
  end

  always_ff @(posedge clk) begin
    if (read_push) begin
      read_pinned[read_tail] <= ~l2_bypass;
      read_set[read_tail]    <= l2_line[8:0];
      read_way[read_tail]    <= job_way;
      read_class[read_tail]  <= job_class;
    end
    if (write_push) begin
      write_class[write_tail] <= job_class;
    end
  end

  // Retirements are counted a cycle late, which only delays the counts
  // falling and keeps the retire decode off the counter adders.
  logic       read_retired;
  logic       write_retired;
  logic [3:0] read_retired_class;
  logic [3:0] write_retired_class;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_retired  <= 1'b0;
      write_retired <= 1'b0;
    end else begin
      read_retired  <= rd_line_done;
      write_retired <= write_line_done;
    end
  end

  always_ff @(posedge clk) begin
    read_retired_class  <= read_retire;
    write_retired_class <= write_retire;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reads_outstanding  <= '0;
      writes_outstanding <= '0;
    end else begin
      reads_outstanding  <= reads_outstanding + 6'(read_push) - 6'(read_retired);
      writes_outstanding <= writes_outstanding + 6'(write_push) - 6'(write_retired);
    end
  end

  // Lines in flight for each key slot
  logic [6:0] slot_lines [6];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int k = 0; k < 6; k++) begin
        slot_lines[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        slot_lines[k] <= slot_lines[k]
                         + 7'(l2_exit & (job_class == 4'(k)))
                         - 7'(read_retired & (read_retired_class == 4'(k)))
                         - 7'(write_retired & (write_retired_class == 4'(k)));
      end
    end
  end

  logic [6:0] rotate_lines;

  always_comb begin
    rotate_lines = '0;
    for (int k = 0; k < 6; k++) begin
      if (rotate_slot == 3'(k)) begin
        rotate_lines = slot_lines[k];
      end
    end
  end

  assign slot_quiet = (rotate_lines == 7'd0) &&
                      !(l2_valid && !l2_bypass && l2_slot == rotate_slot);

  // ===========================================================================
  // Stage 2
  // ===========================================================================

  logic       left_free;
  logic       right_free;
  logic       go_right;
  logic       forward2;

  assign left_free  = ~(pins[0] & pins[1]);
  assign right_free = ~(pins[2] & pins[3]);
  assign go_right   = right_free & (l2_plru[0] | ~left_free);
  assign victim     = go_right ? {1'b1, (l2_plru[2] & ~pins[3]) | pins[2]}
                               : {1'b0, (l2_plru[1] & ~pins[1]) | pins[0]};

  assign l2_blocked = needs_alloc & (~pins_ok | ~(left_free | right_free) | miss_full | tag_busy);
  assign l2_exit    = l2_valid & ~l2_blocked & ~l2_redo;
  assign commit     = l2_exit;
  assign replay      = (l2_blocked & l1_valid) | rotate_hold | l2_redo;
  assign replay_keep = l2_blocked;
  assign forward2   = l2_match & fill_done & (fill_done_entry == l2_entry);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2_valid <= 1'b0;
      l2_redo  <= 1'b0;
    end else if (!l2_blocked) begin
      l2_valid <= l1_valid & ~rotate_hold & ~l2_redo;
      l2_redo  <= l1_valid & ~rotate_hold & ~l2_redo & stale1;
    end
  end

  always_ff @(posedge clk) begin
    if (!l2_blocked) begin
      l2_line   <= l1_line;
      l2_write  <= l1_write;
      l2_region <= l1_region;
      l2_id     <= l1_id;
      l2_bypass <= l1_bypass;
      l2_slot   <= l1_slot;
      l2_plru   <= plru_l1;
      l2_hit    <= ~l1_bypass & ((|way_hit) | forward1) & ~stale1;
      l2_match  <= any_match & ~forward1 & ~stale1;
      l2_way    <= (|way_hit) ? hit_way : match_way;
      l2_entry  <= match_entry;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  assign job_valid    = l2_exit;
  assign job_line     = l2_line;
  assign job_write    = l2_write;
  assign job_region   = l2_region;
  assign job_id       = l2_id;
  assign job_bypass   = l2_bypass;
  assign job_way      = needs_alloc ? victim : l2_way;
  assign job_entry    = needs_alloc ? miss_free_entry : l2_entry;
  assign job_resident = l2_hit | forward2;

  // A write hit or plaintext write never waits in stage 2, so the write stream
  // can start it from these flops alone.
  assign job_fast     = l2_valid & l2_write & (l2_hit | l2_bypass);
  assign job_hit_way  = l2_way;

  assign alloc_valid  = l2_exit & needs_alloc;
  assign alloc_entry  = miss_free_entry;
  assign alloc_line   = l2_line;
  assign alloc_slot   = l2_slot;
  assign alloc_way    = victim;

  // The victim's tag is cleared two cycles after allocation, in the slot that
  // the request port kept free. Until then the stale check of stage 1 stands
  // in for it, so no lookup hits the old line while the new pads are written.
  assign victim_write     = alloc_old_valid;
  assign victim_scheduled = alloc_last_valid | alloc_old_valid;
  assign victim_set       = alloc_old_set;
  assign victim_way       = alloc_old_way;

  assign idle = ~l1_valid & ~l2_valid & ~alloc_last_valid & ~alloc_old_valid &
                (reads_outstanding == 6'd0) & (writes_outstanding == 6'd0);

endmodule
