// =============================================================================
// ime_write_path.sv: write-data buffer, write stream and pad XOR
// =============================================================================

module ime_write_path (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,
  input  logic         scan_enable,

  // North write data
  input  logic         n_wdata_valid,
  output logic         n_wdata_ready,
  input  logic [127:0] n_wdata,
  input  logic         wdata_open,
  input  logic         wdata_drain,
  input  logic         write_accepted,
  output logic         no_data_ahead,

  // Write lines from the lookup, in accepted order
  input  logic         job_valid,
  input  logic         job_write,
  input  logic [8:0]   job_set,
  input  logic [1:0]   job_way,
  input  logic         job_bypass,
  input  logic [2:0]   job_entry,
  input  logic         job_resident,
  input  logic         job_fast,
  input  logic [1:0]   job_hit_way,
  input  logic         fill_done,
  input  logic [2:0]   fill_done_entry,

  // Pad store write stream
  output logic         w_valid,
  output logic         w_reserve,
  output logic [8:0]   w_set,
  output logic [1:0]   w_way,
  output logic [1:0]   w_block,
  input  logic [127:0] w_rsp_pad,

  // South write data
  output logic         s_wdata_valid,
  input  logic         s_wdata_ready,
  output logic [127:0] s_wdata,

  // Pins and retirement
  input  logic [8:0]   pin_set,
  output logic [3:0]   write_pins,
  output logic         write_line_done,
  output logic         empty,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_buf_wen,
  input  logic         bist_buf_ren,
  input  logic [6:0]   bist_buf_addr,
  input  logic         bist_buf_compare,
  input  logic         bist_buf_data,
  output logic [1:0]   bist_fail,
  output logic [15:0]  bist_fail_addr
);

  localparam int LINES   = 32;
  localparam int CREDITS = 4;

  // ===========================================================================
  // North input register
  // ===========================================================================

  logic         accept;
  logic         staged;
  logic [127:0] staged_data;
  logic [7:0]   occupancy;
  logic [7:0]   occupancy_next;
  logic [9:0]   ahead;
  logic [9:0]   ahead_next;
  logic [1:0]   line_beat;
  logic [1:0]   line_beat_next;
  logic         issue;
  logic         space;

  assign accept = n_wdata_valid & n_wdata_ready;

  always_ff @(posedge clk) begin
    if (key_clear) begin
      staged_data <= '0;
    end else if (accept) begin
      staged_data <= n_wdata;
    end
  end

  // Beats held count from accept until the write stream reads them. The
  // signed count of beats ahead of their request drives the BIST drain, and
  // its sign is registered from the next count, because the core control
  // sits across the band.
  assign occupancy_next = occupancy + 8'(accept) - 8'(issue);
  assign ahead_next     = ahead + 10'(accept) - (write_accepted ? 10'd4 : 10'd0);
  assign line_beat_next = line_beat + 2'(accept);
  assign space          = occupancy_next < 8'd128;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      staged        <= 1'b0;
      occupancy     <= '0;
      ahead         <= '0;
      no_data_ahead <= 1'b1;
      line_beat     <= '0;
      n_wdata_ready <= 1'b0;
    end else begin
      staged        <= accept;
      occupancy     <= occupancy_next;
      ahead         <= ahead_next;
      no_data_ahead <= ($signed(ahead_next) <= 0);
      line_beat     <= line_beat_next;
      n_wdata_ready <= space && (wdata_open ||
                                 (wdata_drain && ($signed(ahead_next) < 0 || line_beat_next != 2'd0)));
    end
  end

  // ===========================================================================
  // Write-data buffer
  // ===========================================================================

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   available;
  logic [7:0]   available_next;
  logic         beat_ready;
  logic [127:0] buffer_rdata;

  // Flags for a buffered beat and a free output slot are kept as flops, so
  // the issue decision needs no count compare.
  assign available_next = available + 8'(staged) - 8'(issue);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      available     <= '0;
      beat_ready    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(staged);
      read_pointer  <= read_pointer + 7'(issue);
      available     <= available_next;
      beat_ready    <= available_next != 8'd0;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_buffer
    logic [63:0] wdata_root;
    logic [6:0]  fail_addr;

    // BIST background at the bus root
    assign wdata_root = bist_mode ? {64{bist_buf_data}} : staged_data[64*h +: 64];

    ime_sram_buf u_sram (
      .clk            (clk),
      .scan_enable    (scan_enable),
      .wen            (staged),
      .waddr          (write_pointer),
      .wdata          (wdata_root),
      .ren            (issue),
      .raddr          (read_pointer),
      .rdata          (buffer_rdata[64*h +: 64]),
      .bist_mode      (bist_mode),
      .bist_wen       (bist_buf_wen),
      .bist_ren       (bist_buf_ren),
      .bist_addr      (bist_buf_addr),
      .bist_compare   (bist_buf_compare),
      .bist_expect    (bist_buf_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[h]),
      .bist_fail_addr (fail_addr)
    );

    assign bist_fail_addr[8*h +: 8] = {1'b0, fail_addr};
  end

  // ===========================================================================
  // Write queue
  // ===========================================================================

  typedef struct packed {
    logic [8:0] set;
    logic [1:0] way;
    logic       bypass;
    logic [2:0] entry;
    logic       resident;
  } line_t;

  line_t            queue [LINES];
  logic [LINES-1:0] queue_live;
  logic [4:0]       queue_head;
  logic [4:0]       queue_tail;
  logic             queue_empty;
  logic             incoming;
  logic             push;
  logic             pop;
  line_t            incoming_line;

  line_t            current;
  logic             current_valid;
  logic [1:0]       current_beat;

  logic [8:0]       front_set;
  logic [1:0]       front_way;
  logic             front_bypass;
  logic             front_ready;
  logic [1:0]       front_beat;
  logic             last_issue;
  logic             take_incoming;

  assign incoming      = job_valid & job_write;
  assign incoming_line = '{set: job_set, way: job_way, bypass: job_bypass,
                           entry: job_entry, resident: job_resident};
  assign queue_empty   = ~|queue_live;

  // The current line is refilled from the queue at its last beat, so the
  // queue head never feeds the stream directly. With no current line a write
  // hit leaving the lookup is the front, which lets it read its first pad
  // block in the cycle after its tag compare.
  assign front_set    = current_valid ? current.set : job_set;
  assign front_way    = current_valid ? current.way : job_hit_way;
  assign front_bypass = current_valid ? current.bypass : job_bypass;
  assign front_ready  = current_valid ? (current.resident | current.bypass) : job_fast;
  assign front_beat   = current_valid ? current_beat : 2'd0;
  assign last_issue   = issue & (front_beat == 2'd3);

  assign take_incoming = incoming & (~current_valid | (last_issue & queue_empty));
  assign push          = incoming & ~take_incoming;
  assign pop           = current_valid & last_issue & ~queue_empty;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_live <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (push) begin
        queue_live[queue_tail] <= 1'b1;
        queue_tail             <= queue_tail + 5'd1;
      end
      if (pop) begin
        queue_live[queue_head] <= 1'b0;
        queue_head             <= queue_head + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (push && queue_tail == 5'(i)) begin
        queue[i] <= incoming_line;
      end else if (fill_done && queue[i].entry == fill_done_entry) begin
        queue[i].resident <= 1'b1;
      end
    end
  end

  // Current line
  line_t current_next;

  always_comb begin
    current_next = current;
    if (pop) begin
      current_next = queue[queue_head];
    end else if (take_incoming) begin
      current_next = incoming_line;
    end
    if (fill_done && current_next.entry == fill_done_entry) begin
      current_next.resident = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    current <= current_next;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      current_valid <= 1'b0;
      current_beat  <= 2'd0;
    end else if (current_valid && !last_issue) begin
      current_beat  <= current_beat + 2'(issue);
    end else begin
      current_valid <= pop | take_incoming;
      current_beat  <= {1'b0, take_incoming & ~current_valid & issue};
    end
  end

  // ===========================================================================
  // Write stream
  // ===========================================================================

  logic [2:0]   credits;
  logic [2:0]   credits_next;
  logic         credit_ready;
  logic         stage1;
  logic         stage1_bypass;
  logic         stage2;
  logic         stage2_bypass;
  logic [127:0] beat_data;
  logic [127:0] cipher;
  logic         out_take;

  assign issue     = front_ready & beat_ready & credit_ready;
  assign w_valid   = issue & ~front_bypass;
  // A write hit whose beat has not arrived, or that has no south write
  // credit, must not hold its macro, because a fill for an older read miss
  // may need that macro first. Only a write that issues reserves it.
  assign w_reserve = front_ready & beat_ready & credit_ready & ~front_bypass;
  assign w_set     = front_set;
  assign w_way     = front_way;
  assign w_block   = front_beat;

  assign credits_next = credits - 3'(issue) + 3'(out_take);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1       <= 1'b0;
      stage2       <= 1'b0;
      credits      <= 3'(CREDITS);
      credit_ready <= 1'b1;
    end else begin
      stage1       <= issue;
      stage2       <= stage1;
      credits      <= credits_next;
      credit_ready <= credits_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bypass <= front_bypass;
    stage2_bypass <= stage1_bypass;
  end

  always_ff @(posedge clk) begin
    if (key_clear) begin
      beat_data <= '0;
    end else if (stage1) begin
      beat_data <= buffer_rdata;
    end
  end

  assign cipher = beat_data ^ (stage2_bypass ? 128'd0 : w_rsp_pad);

  // ===========================================================================
  // South output register and skid
  // ===========================================================================

  logic [127:0] skid [3];
  logic [127:0] skid_out;
  logic [1:0]   skid_head;
  logic [1:0]   skid_tail;
  logic [1:0]   skid_count;
  logic         load;
  logic         from_skid;
  logic         skid_push;
  logic [1:0]   south_beat;

  always_comb begin
    skid_out = skid[0];
    for (int i = 1; i < 3; i++) begin
      if (skid_head == 2'(i)) begin
        skid_out = skid[i];
      end
    end
  end

  assign out_take  = s_wdata_valid & s_wdata_ready;
  assign load      = ~s_wdata_valid | s_wdata_ready;
  assign from_skid = load & (skid_count != 2'd0);
  assign skid_push = stage2 & ~(load & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s_wdata_valid <= 1'b0;
      skid_head     <= '0;
      skid_tail     <= '0;
      skid_count    <= '0;
      south_beat    <= '0;
    end else begin
      if (load) begin
        s_wdata_valid <= from_skid | stage2;
      end
      skid_head  <= (skid_head == 2'd2 && from_skid) ? 2'd0 : skid_head + 2'(from_skid);
      skid_tail  <= (skid_tail == 2'd2 && skid_push) ? 2'd0 : skid_tail + 2'(skid_push);
      skid_count <= skid_count + 2'(skid_push) - 2'(from_skid);
      south_beat <= south_beat + 2'(out_take);
    end
  end

  always_ff @(posedge clk) begin
    if (key_clear) begin
      s_wdata <= '0;
      for (int i = 0; i < 3; i++) begin
        skid[i] <= '0;
      end
    end else begin
      if (from_skid) begin
        s_wdata <= skid_out;
      end else if (load && stage2) begin
        s_wdata <= cipher;
      end
      if (skid_push) begin
        skid[skid_tail] <= cipher;
      end
    end
  end

  assign write_line_done = out_take & (south_beat == 2'd3);

  // ===========================================================================
  // Pins
  // ===========================================================================

  // A line stays pinned until its last beat leaves south, so lines whose last
  // beat has been issued are tracked until then.
  logic [1:0] sent_live;
  logic [1:0] sent_pinned;
  logic [8:0] sent_set [2];
  logic [1:0] sent_way [2];
  logic       sent_head;
  logic       sent_tail;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_live <= '0;
      sent_head <= 1'b0;
      sent_tail <= 1'b0;
    end else begin
      if (last_issue) begin
        sent_live[sent_tail] <= 1'b1;
        sent_tail            <= ~sent_tail;
      end
      if (write_line_done) begin
        sent_live[sent_head] <= 1'b0;
        sent_head            <= ~sent_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_issue) begin
      sent_pinned[sent_tail] <= ~front_bypass;
      sent_set[sent_tail]    <= front_set;
      sent_way[sent_tail]    <= front_way;
    end
  end

  always_comb begin
    write_pins = '0;
    for (int i = 0; i < LINES; i++) begin
      if (queue_live[i] && !queue[i].bypass && queue[i].set == pin_set) begin
        write_pins[queue[i].way] = 1'b1;
      end
    end
    if (current_valid && !current.bypass && current.set == pin_set) begin
      write_pins[current.way] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      if (sent_live[i] && sent_pinned[i] && sent_set[i] == pin_set) begin
        write_pins[sent_way[i]] = 1'b1;
      end
    end
  end

  assign empty = (occupancy == 8'd0) & ~stage1 & ~stage2 & ~s_wdata_valid & (skid_count == 2'd0);

endmodule
