// =============================================================================
// ime_read_north.sv: north read output register and skid
// =============================================================================

module ime_read_north (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         key_clear,
  input  logic         scan_enable,

  input  logic         beat_valid,
  input  logic [127:0] beat,
  output logic [1:0]   occupancy,
  output logic         pop,

  output logic         n_rdata_valid,
  input  logic         n_rdata_ready,
  output logic [127:0] n_rdata
);

  // ---------------------------------------------------------------------------
  // Skid entries
  // ---------------------------------------------------------------------------

  logic [127:0] skid [2];
  logic [1:0]   skid_count;
  logic         skid_read;
  logic         skid_write;
  logic         skid_empty;
  logic         load;
  logic         skid_push;
  logic         skid_pop;

  // Only the load of the output register waits on n_rdata_ready. The skid
  // entry is written whenever a beat arrives and kept only if the output
  // register did not take it.
  assign load       = ~n_rdata_valid | n_rdata_ready;
  assign skid_empty = skid_count == 2'd0;
  assign skid_push  = beat_valid & ~(load & skid_empty);
  assign skid_pop   = load & ~skid_empty;
  assign pop        = n_rdata_valid & n_rdata_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_read  <= skid_read ^ skid_pop;
      skid_write <= skid_write ^ skid_push;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic         load_entry;
    logic         entry_clk;
    logic [127:0] value;

    assign load_entry = key_clear | (beat_valid & (skid_write == 1'(i)));

    ime_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_entry),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= key_clear ? 128'd0 : beat;
    end

    assign skid[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      n_rdata_valid <= 1'b0;
    end else if (load) begin
      n_rdata_valid <= beat_valid | ~skid_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (key_clear) begin
      n_rdata <= 128'd0;
    end else if (load) begin
      n_rdata <= skid_empty ? beat : skid[skid_read];
    end
  end

  assign occupancy = {1'b0, n_rdata_valid} + skid_count;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_overflow : assert property (@(posedge clk) disable iff (core_reset) beat_valid |-> occupancy != 2'd3);

endmodule
