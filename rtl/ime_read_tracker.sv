// =============================================================================
// ime_read_tracker.sv: outstanding read lines in request order
// =============================================================================

module ime_read_tracker (
  input  logic       clk,
  input  logic       core_reset,

  input  logic       push,
  input  logic       push_bypass,
  input  logic [8:0] push_set,
  input  logic [1:0] push_way,
  input  logic       push_resident,
  input  logic [2:0] push_entry,
  output logic       space,
  output logic       idle,
  output logic [5:0] tail,
  output logic [5:0] head,

  input  logic       fill_done,
  input  logic [2:0] fill_done_entry,
  input  logic [8:0] fill_done_set,
  input  logic [1:0] fill_done_way,

  input  logic [4:0] prefetch_line,
  output logic       prefetch_bypass,
  output logic       prefetch_resident,
  output logic [8:0] prefetch_set,
  output logic [1:0] prefetch_way,

  input  logic [4:0] issue_line,
  output logic       issue_bypass,

  input  logic       release_line,
  output logic       line_done,
  output logic [8:0] line_done_set,
  output logic [1:0] line_done_way,
  output logic       line_done_bypass
);

  localparam int LINES = 32;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  logic [LINES-1:0] bypass;
  logic [LINES-1:0] resident;
  logic [8:0]       set   [LINES];
  logic [1:0]       way   [LINES];
  logic [2:0]       entry [LINES];

  logic [5:0] count;
  logic [5:0] count_pushed;
  logic [5:0] count_released;
  logic [5:0] head_advanced;

  assign count_pushed   = count + {5'd0, push};
  assign count_released = count_pushed - 6'd1;
  assign head_advanced  = head + 6'd1;

  // A waiting read's miss entry names its line until that fill completes,
  // so the entry number alone is matched.
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (push && tail[4:0] == i[4:0]) begin
        bypass[i]   <= push_bypass;
        resident[i] <= push_resident;
        set[i]      <= push_set;
        way[i]      <= push_way;
        entry[i]    <= push_entry;
      end else if (fill_done && entry[i] == fill_done_entry) begin
        resident[i] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and status
  // ---------------------------------------------------------------------------

  // release_line follows n_rdata_ready in the same cycle, so it only selects
  // between values prepared from flops.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tail  <= 6'd0;
      head  <= 6'd0;
      count <= 6'd0;
      space <= 1'b0;
      idle  <= 1'b1;
    end else begin
      tail  <= tail + {5'd0, push};
      head  <= release_line ? head_advanced : head;
      count <= release_line ? count_released : count_pushed;
      space <= release_line | (count_pushed != 6'd32);
      idle  <= release_line ? (count_pushed == 6'd1) : (count_pushed == 6'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  assign prefetch_bypass   = bypass[prefetch_line];
  assign prefetch_resident = resident[prefetch_line];
  assign prefetch_set      = set[prefetch_line];
  assign prefetch_way      = way[prefetch_line];

  assign issue_bypass = bypass[issue_line];

  // ---------------------------------------------------------------------------
  // Line done
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_done        <= 1'b0;
      line_done_set    <= 9'd0;
      line_done_way    <= 2'd0;
      line_done_bypass <= 1'b0;
    end else begin
      line_done <= release_line;
      if (release_line) begin
        line_done_set    <= set[head[4:0]];
        line_done_way    <= way[head[4:0]];
        line_done_bypass <= bypass[head[4:0]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_push_space : assert property (@(posedge clk) disable iff (core_reset) push |-> space);
  a_release_held : assert property (@(posedge clk) disable iff (core_reset) release_line |-> !idle);

  // The core never pushes a waiting read in the cycle of its own fill completion.
  a_push_fill : assert property (@(posedge clk) disable iff (core_reset)
                  push && !push_bypass && !push_resident && fill_done |->
                  {fill_done_entry, fill_done_set, fill_done_way} != {push_entry, push_set, push_way});

endmodule
