// =============================================================================
// ime_mbist.sv: memory BIST and zero fill for all macros
// =============================================================================

module ime_mbist (
  input  logic         clk,
  input  logic         core_reset,

  // Control
  input  logic         bist_start,
  output logic         bist_done,
  output logic [31:0]  bist_cycles,
  input  logic         zero_fill_start,
  output logic         zero_fill_done,

  // Wrapper bus
  output logic         bist_mode,
  output logic         bist_clear,
  output logic [31:0]  bist_pad_ce,
  output logic         bist_pad_we,
  output logic [7:0]   bist_pad_addr,
  output logic [31:0]  bist_pad_compare,
  output logic         bist_pad_data,
  output logic [7:0]   bist_tag_ce,
  output logic         bist_tag_we,
  output logic [7:0]   bist_tag_addr,
  output logic [7:0]   bist_tag_compare,
  output logic         bist_tag_data,
  output logic         bist_buf_wen,
  output logic         bist_buf_ren,
  output logic [6:0]   bist_buf_addr,
  output logic         bist_buf_compare,
  output logic         bist_buf_data
);

  logic       bist_start_seen;
  logic       march_start;
  logic       start;
  logic       march_running;
  logic       fill_running;
  logic       any_busy;

  logic       pads_busy;
  logic [7:0] pads_ce;
  logic [7:0] pads_compare;

  logic       tags_busy;
  logic       tags_ce;
  logic       tags_compare;

  logic       buffers_busy;

  // ===========================================================================
  // Run control
  // ===========================================================================

  // The core holds bist_start high from the end of the drain until
  // BIST_SELECT falls, so only its rising edge starts a run.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      bist_start_seen <= 1'b0;
    end else begin
      bist_start_seen <= bist_start;
    end
  end

  assign march_start = bist_start && !bist_start_seen;
  assign start       = march_start || zero_fill_start;
  assign any_busy    = pads_busy || tags_busy || buffers_busy;

  // The zero fill for test mode takes over from a March run
  always_ff @(posedge clk) begin
    if (core_reset) begin
      march_running  <= 1'b0;
      fill_running   <= 1'b0;
      bist_done      <= 1'b0;
      zero_fill_done <= 1'b0;
      bist_cycles    <= '0;
      bist_mode      <= 1'b0;
      bist_clear     <= 1'b1;
    end else begin
      bist_clear <= march_start && !zero_fill_start;
      if (zero_fill_start) begin
        march_running  <= 1'b0;
        fill_running   <= 1'b1;
        zero_fill_done <= 1'b0;
        bist_mode      <= 1'b1;
      end else if (march_start) begin
        march_running <= 1'b1;
        bist_done     <= 1'b0;
        bist_cycles   <= '0;
        bist_mode     <= 1'b1;
      end else if (march_running) begin
        bist_cycles <= bist_cycles + 32'd1;
        if (!any_busy) begin
          march_running <= 1'b0;
          bist_done     <= 1'b1;
          bist_mode     <= 1'b0;
        end
      end else if (fill_running && !any_busy) begin
        fill_running   <= 1'b0;
        zero_fill_done <= 1'b1;
        bist_mode      <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Pad macros: four at a time, pass p = {way, set[8]}, all four blocks
  // ===========================================================================

  ime_mbist_march #(
    .ADDR_WIDTH (8),
    .PASSES     (8)
  ) u_pads (
    .clk        (clk),
    .core_reset (core_reset),
    .start      (start),
    .fill       (zero_fill_start),
    .busy       (pads_busy),
    .op_ce      (pads_ce),
    .op_we      (bist_pad_we),
    .op_read    (),
    .op_write   (),
    .op_addr    (bist_pad_addr),
    .op_data    (bist_pad_data),
    .op_compare (pads_compare)
  );

  for (genvar m = 0; m < 32; m++) begin : g_pad
    assign bist_pad_ce[m]      = pads_ce[{m[4:3], m[0]}];
    assign bist_pad_compare[m] = pads_compare[{m[4:3], m[0]}];
  end

  // ===========================================================================
  // Tag macros: all eight together
  // ===========================================================================

  ime_mbist_march #(
    .ADDR_WIDTH (8),
    .PASSES     (1)
  ) u_tags (
    .clk        (clk),
    .core_reset (core_reset),
    .start      (start),
    .fill       (zero_fill_start),
    .busy       (tags_busy),
    .op_ce      (tags_ce),
    .op_we      (bist_tag_we),
    .op_read    (),
    .op_write   (),
    .op_addr    (bist_tag_addr),
    .op_data    (bist_tag_data),
    .op_compare (tags_compare)
  );

  assign bist_tag_ce      = {8{tags_ce}};
  assign bist_tag_compare = {8{tags_compare}};

  // ===========================================================================
  // Buffer macros: all four together, one port per step
  // ===========================================================================

  ime_mbist_march #(
    .ADDR_WIDTH (7),
    .PASSES     (1)
  ) u_buffers (
    .clk        (clk),
    .core_reset (core_reset),
    .start      (start),
    .fill       (zero_fill_start),
    .busy       (buffers_busy),
    .op_ce      (),
    .op_we      (),
    .op_read    (bist_buf_ren),
    .op_write   (bist_buf_wen),
    .op_addr    (bist_buf_addr),
    .op_data    (bist_buf_data),
    .op_compare (bist_buf_compare)
  );

endmodule
