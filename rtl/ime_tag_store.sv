// =============================================================================
// ime_tag_store.sv: tag macros and the invalidation walker
// =============================================================================

module ime_tag_store (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_enable,

  // Lookup read
  input  logic         tag_read,
  input  logic [8:0]   tag_read_set,
  output logic [127:0] tag_rdata,

  // Writes
  input  logic         victim_write,
  input  logic         victim_scheduled,
  input  logic [8:0]   victim_set,
  input  logic [1:0]   victim_way,
  input  logic         fill_tag_write,
  input  logic         fill_scheduled,
  input  logic         tag_write_soon,
  input  logic [8:0]   fill_tag_set,
  input  logic [1:0]   fill_tag_way,
  input  logic [31:0]  fill_tag_data,

  // Walker
  input  logic         walk_start,
  input  logic         walk_rotate,
  input  logic [2:0]   walk_slot,
  output logic         walk_busy,
  output logic         walk_done,

  // Memory BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic [7:0]   bist_tag_ce,
  input  logic         bist_tag_we,
  input  logic [7:0]   bist_tag_addr,
  input  logic [7:0]   bist_tag_compare,
  input  logic         bist_tag_data,
  output logic [7:0]   bist_fail,
  output logic [63:0]  bist_fail_addr
);

  // ===========================================================================
  // Walker
  // ===========================================================================

  // A full walk writes every entry invalid, one address of all eight macros a
  // cycle. A rotation walk reads, waits for the data and writes back invalid
  // only the entries of the rotated slot, three cycles an address.
  localparam logic [1:0] PHASE_READ  = 2'd0;
  localparam logic [1:0] PHASE_WAIT  = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  logic        rotate;
  logic [2:0]  slot;
  logic [1:0]  phase;
  logic [7:0]  walk_addr;
  logic [7:0]  walk_hit;
  logic [31:0] macro_rdata [8];
  logic        walk_last;
  logic        walk_waiting;
  logic        walk_active;
  logic        writes_clear;

  // A walk starts only once the announced tag writes are done. While it
  // waits, walk_busy already stops new allocations and announcements.
  assign walk_last    = walk_addr == 8'd255 && (!rotate || phase == PHASE_WRITE);
  assign writes_clear = ~victim_scheduled & ~fill_scheduled & ~tag_write_soon;
  assign walk_busy    = walk_waiting | walk_active;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      walk_waiting <= 1'b0;
      walk_active  <= 1'b0;
      walk_done    <= 1'b0;
      rotate       <= 1'b0;
      slot         <= 3'd0;
      phase        <= PHASE_READ;
      walk_addr    <= 8'd0;
    end else begin
      walk_done <= 1'b0;
      if (!walk_busy) begin
        if (walk_start) begin
          walk_waiting <= ~writes_clear;
          walk_active  <= writes_clear;
          rotate       <= walk_rotate;
          slot         <= walk_slot;
          phase        <= PHASE_READ;
          walk_addr    <= 8'd0;
        end
      end else if (walk_waiting) begin
        walk_waiting <= ~writes_clear;
        walk_active  <= writes_clear;
      end else if (walk_last) begin
        walk_active <= 1'b0;
        walk_done   <= 1'b1;
      end else if (!rotate || phase == PHASE_WRITE) begin
        phase     <= PHASE_READ;
        walk_addr <= walk_addr + 8'd1;
      end else begin
        phase     <= (phase == PHASE_READ) ? PHASE_WAIT : PHASE_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      walk_hit[t] <= macro_rdata[t][25] && macro_rdata[t][28:26] == slot;
    end
  end

  // ===========================================================================
  // Port selection
  // ===========================================================================

  logic [7:0]  ce;
  logic        we;
  logic [7:0]  addr;
  logic [31:0] wdata;
  logic [31:0] wdata_root;
  logic        read_half;

  // No lookup issues in a tag write cycle, and victim and fill writes never
  // share one, so the address follows the writers without a grant.
  always_comb begin
    if (walk_active) begin
      addr = walk_addr;
    end else if (fill_tag_write) begin
      addr = fill_tag_set[7:0];
    end else if (victim_write) begin
      addr = victim_set[7:0];
    end else begin
      addr = tag_read_set[7:0];
    end
  end

  // The three enables never meet, so they are simply ORed
  logic [7:0] fill_ce;
  logic [7:0] victim_ce;
  logic [7:0] read_ce;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      fill_ce[t]   = fill_tag_write && 3'(t) == {fill_tag_way, fill_tag_set[8]};
      victim_ce[t] = victim_write && 3'(t) == {victim_way, victim_set[8]};
      read_ce[t]   = tag_read && (t % 2) == 32'(tag_read_set[8]);
    end
  end

  always_comb begin
    if (walk_active) begin
      we    = rotate ? (phase == PHASE_WRITE) : 1'b1;
      ce    = !rotate ? 8'hff : (phase == PHASE_READ) ? 8'hff :
              (phase == PHASE_WRITE) ? walk_hit : 8'h00;
      wdata = 32'd0;
    end else begin
      we    = fill_tag_write | victim_write;
      ce    = fill_ce | victim_ce | read_ce;
      wdata = fill_tag_write ? fill_tag_data : 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_read) begin
      read_half <= tag_read_set[8];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_rdata[32*w +: 32] = read_half ? macro_rdata[2*w + 1] : macro_rdata[2*w];
    end
  end

  // BIST background at the bus root
  assign wdata_root = bist_mode ? {32{bist_tag_data}} : wdata;

  // ===========================================================================
  // Macros
  // ===========================================================================

  for (genvar t = 0; t < 8; t++) begin : g_macro
    ime_sram_tag u_sram (
      .clk            (clk),
      .scan_enable    (scan_enable),
      .ce             (ce[t]),
      .we             (we),
      .addr           (addr),
      .wdata          (wdata_root),
      .rdata          (macro_rdata[t]),
      .bist_mode      (bist_mode),
      .bist_ce        (bist_tag_ce[t]),
      .bist_we        (bist_tag_we),
      .bist_addr      (bist_tag_addr),
      .bist_compare   (bist_tag_compare[t]),
      .bist_expect    (bist_tag_data),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[t]),
      .bist_fail_addr (bist_fail_addr[8*t +: 8])
    );
  end

endmodule
