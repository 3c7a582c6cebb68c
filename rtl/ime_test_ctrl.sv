// =============================================================================
// ime_test_ctrl.sv: test-mode entry clear and scan enable
// =============================================================================

module ime_test_ctrl (
  input  logic clk,
  input  logic core_reset,
  input  logic test_mode,
  input  logic scan_en,
  output logic key_clear,
  output logic clear_start,
  input  logic zero_fill_done,
  output logic clear_done,
  output logic scan_enable
);

  logic [1:0] clear_count;

  // ===========================================================================
  // Entry sequence
  // ===========================================================================

  // clear_count and clear_done are kept off the scan chains, so a shift can
  // neither end the clear early nor drop the scan enable. test_mode is static
  // and used here without a synchronizer. On its rise only clear_count bit 0
  // can change, so a late edge only delays the count by a cycle.
  always_ff @(posedge clk) begin
    if (!test_mode || (core_reset && !clear_done)) begin
      clear_count <= 2'd0;
    end else if (clear_count != 2'd3) begin
      clear_count <= clear_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!test_mode) begin
      clear_done <= 1'b0;
    end else if (clear_count == 2'd3 && zero_fill_done) begin
      clear_done <= 1'b1;
    end
  end

  assign key_clear   = clear_count != 2'd0 && !clear_done;
  assign clear_start = clear_count == 2'd1;

  // ===========================================================================
  // Scan enable
  // ===========================================================================

  assign scan_enable = scan_en & test_mode & clear_done;

endmodule
