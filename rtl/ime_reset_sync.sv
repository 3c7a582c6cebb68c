// =============================================================================
// ime_reset_sync.sv: reset synchronizer, asynchronous assert
// =============================================================================

module ime_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out
);

  logic meta;
  logic released;

  // These two flops are the only ones with an asynchronous reset, so the
  // synchronized reset asserts without a clock and releases on the second edge.
  // Its rise can land anywhere in a cycle, so it may feed only the port gates
  // and the first stage of a clocked copy.
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  assign reset_out = ~released;

endmodule
