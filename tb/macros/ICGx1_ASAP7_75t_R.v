// =============================================================================
// ICGx1_ASAP7_75t_R.v: simulation model of the kit clock gate
// =============================================================================
// For RTL simulation only. A netlist simulation takes the kit's cell instead.

module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while CLK is low
  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
